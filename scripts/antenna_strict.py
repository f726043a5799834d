#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

# Largest antenna ratio that may stand, against the deck's limit of 200.
STAND = 220.0


def main():
    path = sys.argv[1]
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL antenna_strict: cannot read {path}: {error}")
    items = root.find("items")
    if items is None:
        sys.exit(f"FAIL antenna_strict: {path} has no items section")

    # MARKERS
    # Each marker is a gate polygon with the ratios of its net.
    rows = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        box = None
        ratios = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"polygon: \((.*)\)", text) or re.match(r"box: \((.*)\)", text)
            if shape:
                points = [tuple(map(float, point.split(","))) for point in re.split(r"[;]", shape.group(1))]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
                continue
            ratio = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
                continue
            raise SystemExit(f"FAIL antenna_strict: unparsed value '{text}' in {path}")
        if box is None:
            raise SystemExit(f"FAIL antenna_strict: a {rule} marker without a shape in {path}")
        worst = max(ratios, key=ratios.get) if ratios else ""
        rows.append((rule, box, worst, ratios.get(worst, 0.0)))

    # GATES
    # One line for each marked gate, with every rule that marks it and the
    # largest ratio among them.
    gates = {}
    for rule, box, worst, ratio in rows:
        centre = (round((box[0] + box[2]) / 2, 2), round((box[1] + box[3]) / 2, 2))
        rules, largest = gates.get(centre, (set(), ("", 0.0)))
        rules.add(rule)
        gates[centre] = (rules, max(largest, (worst, ratio), key=lambda pair: pair[1]))
    print(f"{len(rows)} markers on {len(gates)} gates in {path}")
    for centre in sorted(gates):
        rules, (worst, ratio) = gates[centre]
        print(f"gate at ({centre[0]:8.2f}, {centre[1]:8.2f}) um  {worst} {ratio:6.1f}  {' '.join(sorted(rules))}")

    # VERDICT
    # The deck marks every ratio from its limit of 200 up; a ratio up to
    # STAND may stand, and any gate above it fails the probe.
    over = [(centre, worst, ratio) for centre, (_, (worst, ratio)) in gates.items() if ratio > STAND]
    if over:
        for centre, worst, ratio in sorted(over, key=lambda entry: -entry[2]):
            print(f"over {STAND:g}: gate at ({centre[0]:8.2f}, {centre[1]:8.2f}) um  {worst} {ratio:6.1f}")
        sys.exit(f"FAIL antenna_strict: {len(over)} gates above a ratio of {STAND:g}")
    print(f"PASS antenna_strict: no gate above a ratio of {STAND:g} ({len(gates)} gates marked from 200 up)")


if __name__ == "__main__":
    main()
