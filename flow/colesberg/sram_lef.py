#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^(  PIN (\S+)\n)(.*?)(^  END \2\n)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the kit's LEF")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()

    # Gate area of a pin without one: the smallest that the kit gives any
    # input of the same macro, so that repair sees at least that much gate.
    areas = [float(value) for value in re.findall(r"ANTENNAGATEAREA (\S+)", text)]
    if not areas:
        sys.exit(f"{args.source}: no ANTENNAGATEAREA at all, so no value to copy")
    smallest = min(areas)

    inputs = kept = added = 0

    def pin(match):
        nonlocal inputs, kept, added
        head, name, body, tail = match.groups()
        if not re.search(r"^\s*DIRECTION INPUT ;", body, re.M):
            return match.group(0)
        inputs += 1
        if "ANTENNAGATEAREA" in body:
            kept += 1
            return match.group(0)
        added += 1
        before, after = body.split("    PORT", 1)
        model = "" if "ANTENNAMODEL" in before else "    ANTENNAMODEL OXIDE1 ;\n"
        return f"{head}{before}{model}      ANTENNAGATEAREA {smallest} ;\n    PORT{after}{tail}"

    copy = PIN.sub(pin, text)
    if inputs == 0:
        sys.exit(f"{args.source}: no input pin found")
    missing = [name for name, body in
               ((m.group(2), m.group(3)) for m in PIN.finditer(copy))
               if re.search(r"^\s*DIRECTION INPUT ;", body, re.M) and "ANTENNAGATEAREA" not in body]
    if missing:
        sys.exit(f"{args.source}: input pins without gate area: {' '.join(missing[:10])}")

    with open(args.output, "w") as stream:
        stream.write(copy)
    print(f"{args.output}: {inputs} input pins, {kept} with the kit's gate area, "
          f"{added} given {smallest} um2")


if __name__ == "__main__":
    main()
