#!/usr/bin/env python3
# Usage: perturb_spef.py PARASITICS_DIR OUT_DIR
# Each case folder holds a broken slow-corner SPEF and a link to the good
# fast-corner one.

import os
import re
import sys

REGISTER = "u_core.u_ingress_capture.data_q[0]$_DFF_P_"
EXTRA_PF = 5.0
SLOW = "slow_1p08V_125C.spef"
FAST = "fast_1p32V_m40C.spef"


def main():
    parasitics, out_dir = sys.argv[1:3]
    with open(os.path.join(parasitics, SLOW)) as stream:
        lines = stream.read().split("\n")

    # NAME MAP AND UNIT
    index = None
    unit_pf = None
    for line in lines:
        match = re.match(r"\*C_UNIT\s+(\S+)\s+PF\s*$", line)
        if match:
            unit_pf = float(match.group(1))
        fields = line.split()
        if len(fields) == 2 and fields[1].replace("\\", "") == REGISTER:
            index = fields[0]
            break
    if unit_pf is None or index is None:
        sys.exit(f"no C_UNIT in PF or no {REGISTER} in the name map of {SLOW}")

    # LEAF NET
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = number
        elif line.startswith(f"*I {index}:CLK "):
            break
    else:
        sys.exit(f"no net reaches {REGISTER}/CLK in {SLOW}")
    end = lines.index("*END", start)
    net = lines[start].split()[1]
    driver = next(line.split()[1] for line in lines[start:end] if re.match(r"\*I \S+ O ", line))

    # EXTRA LOAD
    # The driver pin of the leaf net carries 5 pF more, in leaf_loaded/.
    loaded = list(lines)
    extra = EXTRA_PF / unit_pf
    for number in range(start, end):
        fields = loaded[number].split()
        if len(fields) == 3 and fields[1] == driver:
            loaded[number] = f"{fields[0]} {driver} {float(fields[2]) + extra:g}"
            break
    else:
        sys.exit(f"no ground capacitance on {driver} in net {net}")
    fields = loaded[start].split()
    loaded[start] = f"*D_NET {net} {float(fields[2]) + extra:g}"

    # NET LEFT OUT
    # The leaf net has no D_NET, in leaf_missing/.
    missing = lines[:start] + lines[end + 2:]

    for case, text in (("leaf_loaded", loaded), ("leaf_missing", missing)):
        folder = os.path.join(out_dir, case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, SLOW), "w") as stream:
            stream.write("\n".join(text))
        link = os.path.join(folder, FAST)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(parasitics, FAST)), link)
    print(f"net {net} of {REGISTER}/CLK, driven by {driver}: {EXTRA_PF:g} pF added in leaf_loaded, left out in leaf_missing")


if __name__ == "__main__":
    main()
