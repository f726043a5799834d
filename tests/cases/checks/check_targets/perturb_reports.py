#!/usr/bin/env python3
# Usage: perturb_reports.py REPORT_JSON WORKLOAD_LOG OUT_DIR

import json
import re
import sys


def main():
    report_path, log_path, out_dir = sys.argv[1:4]
    with open(report_path) as stream:
        report = json.load(stream)
    with open(log_path) as stream:
        log = stream.read()

    # REPORT
    # Cell area 10% up, die 10 um wider, macro area removed.
    over = json.loads(json.dumps(report))
    if "cell_area_um2" not in over.get("figures", {}):
        sys.exit(f"no cell_area_um2 in {report_path}")
    over["figures"]["cell_area_um2"] *= 1.10
    for check in over.get("checks", {}).values():
        figure = check.get("figures", {}).get("cell_area_um2")
        if isinstance(figure, dict):
            figure["value"] *= 1.10
    with open(f"{out_dir}/utilization_over.json", "w") as stream:
        json.dump(over, stream)

    wider = json.loads(json.dumps(report))
    if "die_width_um" not in wider.get("figures", {}):
        sys.exit(f"no die_width_um in {report_path}")
    wider["figures"]["die_width_um"] += 10.0
    for check in wider.get("checks", {}).values():
        figure = check.get("figures", {}).get("die_width_um")
        if isinstance(figure, dict):
            figure["value"] += 10.0
    with open(f"{out_dir}/die_wider.json", "w") as stream:
        json.dump(wider, stream)

    missing = json.loads(json.dumps(report))
    missing.get("figures", {}).pop("macro_area_um2", None)
    for check in missing.get("checks", {}).values():
        check.get("figures", {}).pop("macro_area_um2", None)
    with open(f"{out_dir}/macro_area_missing.json", "w") as stream:
        json.dump(missing, stream)

    # WORKLOAD LOG
    # Bank 2 at 8 cycles, a second pad-to-pad figure one cycle longer, no
    # pad-to-pad figure.
    latency, count = re.subn(r"^FIGURE cm_to_eb_cycles_bank2 7$", "FIGURE cm_to_eb_cycles_bank2 8", log, flags=re.M)
    if count == 0:
        sys.exit(f"no 'FIGURE cm_to_eb_cycles_bank2 7' in {log_path}")
    with open(f"{out_dir}/bank_latency_8.log", "w") as stream:
        stream.write(latency)

    match = re.search(r"^FIGURE fp_to_fp_lclk (\d+)$", log, flags=re.M)
    if not match:
        sys.exit(f"no fp_to_fp_lclk figure in {log_path}")
    varies = log[:match.end()] + f"\nFIGURE fp_to_fp_lclk {int(match.group(1)) + 1}" + log[match.end():]
    with open(f"{out_dir}/fp_to_fp_varies.log", "w") as stream:
        stream.write(varies)

    no_delay, count = re.subn(r"^FIGURE fp_to_fp_lclk .*\n", "", log, flags=re.M)
    if count == 0:
        sys.exit(f"no fp_to_fp_lclk figure in {log_path}")
    with open(f"{out_dir}/fp_to_fp_missing.log", "w") as stream:
        stream.write(no_delay)


if __name__ == "__main__":
    main()
