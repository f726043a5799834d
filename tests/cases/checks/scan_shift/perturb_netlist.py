#!/usr/bin/env python3
# Usage: perturb_netlist.py NETLIST CHAIN_MAP OUT_DIR

import re
import sys


def chain_ends(chain_map):
    ends = {}
    with open(chain_map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 5 and fields[0].isdigit():
                ends[int(fields[0])] = [name.replace("\\", "") for name in fields[3:5]]
    return ends


def cell_block(text, name):
    match = re.search(r"\\" + re.escape(name) + r" +\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"cell {name} not found in the netlist")
    return match


def scan_input(block):
    match = re.search(r"\.SCD\(([^()]*)\)", block.group(0))
    if not match:
        sys.exit(f"no SCD pin in {block.group(0)[:80]}")
    return match


def set_scan_input(text, name, net):
    block = cell_block(text, name)
    scd = scan_input(block)
    start = block.start() + scd.start(1)
    end = block.start() + scd.end(1)
    return text[:start] + net + text[end:]


def main():
    netlist, chain_map, out_dir = sys.argv[1:4]
    with open(netlist) as stream:
        text = stream.read()
    ends = chain_ends(chain_map)
    for chain in (0, 1, 3):
        if chain not in ends:
            sys.exit(f"chain {chain} missing from {chain_map}")

    # SCD OF TWO CELLS SWAPPED
    # The first flops of chains 0 and 1 take each other's scan input.
    first_0 = ends[0][0]
    first_1 = ends[1][0]
    net_0 = scan_input(cell_block(text, first_0)).group(1)
    net_1 = scan_input(cell_block(text, first_1)).group(1)
    swapped = set_scan_input(text, first_0, net_1)
    swapped = set_scan_input(swapped, first_1, net_0)
    with open(f"{out_dir}/scd_swapped.v", "w") as stream:
        stream.write(swapped)
    print(f"scd_swapped.v: SCD of {first_0} and {first_1} swapped ({net_0.strip()}, {net_1.strip()})")

    # CHAIN BROKEN
    # The last flop of chain 3 has its scan input tied low.
    last_3 = ends[3][1]
    broken = set_scan_input(text, last_3, "1'b0")
    with open(f"{out_dir}/chain_broken.v", "w") as stream:
        stream.write(broken)
    print(f"chain_broken.v: SCD of {last_3} tied low")


if __name__ == "__main__":
    main()
