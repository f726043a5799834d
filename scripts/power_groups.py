#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_KINDS = [
    ("ib", "ib (2P 512x32)", re.compile(r"RM_IHPSG13_2P_512x32")),
    ("eb", "eb (2P 1024x32)", re.compile(r"RM_IHPSG13_2P_1024x32")),
    ("icm", "icm (1P 512x64)", re.compile(r"RM_IHPSG13_1P_512x64")),
    ("ecm", "ecm (1P 512x64)", re.compile(r"RM_IHPSG13_1P_512x64")),
]
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_clock_)|^(lclk|spi_sclk)_\w*buffer$")
CLOCK_CELL = re.compile(r"^sg13g2_slgcp")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
GROUP_ORDER = ["pads", "ib", "eb", "icm", "ecm", "clock", "registers", "logic"]
LABELS = {"pads": "pads", "clock": "clock", "registers": "registers", "logic": "logic"}
LABELS.update({key: label for key, label, _ in SRAM_KINDS})
REPORT_FIGURES = {"pads": "pad_power_mw", "clock": "clock_power_mw", "registers": "sequential_power_mw",
                  "logic": "combinational_power_mw"}


class GroupError(Exception):
    pass


def read_netlist_groups(path):
    clock, registers = set(), set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            (clock if fields[1] == "clock" else registers).add(fields[2])
    if not clock:
        raise GroupError(f"{path}: no GROUP clock lines")
    return clock, registers


def macro_of(instance):
    match = re.search(r"\b([ie]b\d|[ie]cm\d)\b", instance)
    return match.group(1) if match else instance


def classify(instance, cell, clock, registers):
    for key, _, pattern in SRAM_KINDS:
        if pattern.search(cell):
            if key in ("icm", "ecm") and not re.search(rf"\b{key}\d", instance):
                continue
            return key
    if cell.startswith("RM_"):
        raise GroupError(f"SRAM {instance} ({cell}) matches no kind")
    if PAD_CELL.search(cell):
        return "pads"
    if clock is not None:
        if instance in clock:
            return "clock"
    elif CLOCK_NAME.search(instance) or CLOCK_CELL.search(cell):
        return "clock"
    if registers is not None:
        if instance in registers:
            return "registers"
    elif REGISTER_CELL.search(cell):
        return "registers"
    return "logic"


def group_power(path, groups_path, by_name=False):
    path = Path(path)
    if groups_path is None and not by_name and (path.parent / "clocks.log").is_file():
        groups_path = path.parent / "clocks.log"
    clock, registers = read_netlist_groups(Path(groups_path)) if groups_path else (None, None)
    rule = f"clock and registers from {groups_path}" if groups_path else "clock and registers by cell and name"
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1) if not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != COLUMNS:
        raise GroupError(f"{path}: header is not {' '.join(COLUMNS)}")
    dynamic = {}
    signoff = {}
    macros = {}
    counts = {}
    leakage = 0.0
    total = 0.0
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise GroupError(f"{path}:{number}: unparsed line '{line[:80]}'")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leak, whole = (float(value) for value in fields[2:])
        except ValueError:
            raise GroupError(f"{path}:{number}: unparsed power values '{line[:80]}'")
        if not all(math.isfinite(value) for value in (internal, switching, leak, whole)) or not instance or not cell:
            raise GroupError(f"{path}:{number}: unparsed line '{line[:80]}'")
        # Sign-off works in single precision, so the parts may miss the total by about one part in 10^7.
        if abs(internal + switching + leak - whole) > 1e-6 * abs(whole) + 1e-15:
            raise GroupError(f"{path}:{number}: {instance} parts add up to {internal + switching + leak:.6g} W, "
                             f"total_w is {whole:.6g} W")
        key = classify(instance, cell, clock, registers)
        dynamic[key] = dynamic.get(key, 0.0) + internal + switching
        signoff[key] = signoff.get(key, 0.0) + whole
        counts[key] = counts.get(key, 0) + 1
        if cell.startswith("RM_"):
            macros[macro_of(instance)] = macros.get(macro_of(instance), 0.0) + internal + switching
        leakage += leak
        total += whole
    if len(lines) < 2:
        raise GroupError(f"{path}: no instances")
    grouped = sum(dynamic.values()) + leakage
    if abs(grouped - total) > 1e-6 * total:
        raise GroupError(f"{path}: groups add up to {grouped * 1e3:.6f} mW, the file to {total * 1e3:.6f} mW")
    return {"dynamic": dynamic, "signoff": signoff, "macros": macros, "counts": counts, "leakage": leakage,
            "total": total, "rule": rule}


def check_report(result, report_path):
    figures = json.loads(Path(report_path).read_text()).get("figures", {})
    checks = dict(REPORT_FIGURES)
    faults = []
    expected = {name: result["signoff"].get(key, 0.0) * 1e3 for key, name in checks.items()}
    expected["macro_power_mw"] = sum(result["signoff"].get(key, 0.0) for key, _, _ in SRAM_KINDS) * 1e3
    expected["power_mw"] = result["total"] * 1e3
    for name, value in expected.items():
        if name not in figures:
            faults.append(f"{report_path}: no figure {name}")
        elif abs(figures[name] - value) > 0.001:
            faults.append(f"{name}: sign-off {figures[name]:.3f} mW, groups {value:.3f} mW")
        else:
            print(f"{name}: sign-off {figures[name]:.3f} mW, groups {value:.3f} mW")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Power by group from sign-off's power/instances.tsv")
    parser.add_argument("instances", nargs="+", help="instances.tsv, or two of them (before, after)")
    parser.add_argument("--groups", action="append", default=[],
                        help="sign-off's power/clocks.log for each file (found beside it by default)")
    parser.add_argument("--by-name", action="store_true", help="clock and registers by cell and name only")
    parser.add_argument("--report", action="append", default=[], help="sign-off's report.json for each file")
    parser.add_argument("--out", help="table to write (tab separated)")
    args = parser.parse_args()
    try:
        if len(args.instances) > 2:
            raise GroupError("one or two instances.tsv files")
        results = []
        for index, path in enumerate(args.instances):
            groups = args.groups[index] if index < len(args.groups) else None
            results.append(group_power(path, groups, args.by_name))
            print(f"{path}: {results[-1]['rule']}")
        faults = []
        for index, report in enumerate(args.report):
            faults += check_report(results[index], report)
    except (GroupError, OSError, json.JSONDecodeError) as error:
        print(f"FAIL {error}")
        print("POWER GROUPS FAIL")
        return 1

    # TABLE
    names = ["before", "after"] if len(results) == 2 else ["mW"]
    rows = []
    for key in GROUP_ORDER:
        rows.append((LABELS[key], [result["dynamic"].get(key, 0.0) for result in results]))
        if key in ("ib", "eb", "icm", "ecm"):
            members = sorted({macro for result in results for macro in result["macros"] if macro.startswith(key)})
            for macro in members:
                rows.append(("  " + macro, [result["macros"].get(macro, 0.0) for result in results]))
    rows.append(("leakage", [result["leakage"] for result in results]))
    rows.append(("total", [result["total"] for result in results]))
    header = ["group"] + names + (["change"] if len(results) == 2 else [])
    table = []
    for label, values in rows:
        cells = [f"{value * 1e3:.3f}" for value in values]
        if len(values) == 2:
            cells.append(f"{(values[1] - values[0]) * 1e3:+.3f}")
        table.append([label] + cells)
    width = max(len(row[0]) for row in table)
    print("  ".join([header[0].ljust(width)] + [name.rjust(9) for name in header[1:]]))
    for row in table:
        print("  ".join([row[0].ljust(width)] + [cell.rjust(9) for cell in row[1:]]))
    print("Groups are internal plus switching power, and leakage is the whole file's leakage column.")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as out:
            out.write("# made by scripts/power_groups.py\n")
            out.write("\t".join(header) + "\n")
            for row in table:
                out.write("\t".join([row[0].strip()] + row[1:]) + "\n")
    for fault in faults:
        print("FAIL " + fault)
    print("POWER GROUPS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
