#!/usr/bin/env python3

import argparse
import mmap
import os
import re
import sys

TOP = "colesberg_chip"
SRAM_INSTANCES = 12
PAD_INSTANCES = 96
LIBERTY_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SPEF_CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "capture"]


class ViewFault(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewFault("missing")
    if os.path.getsize(path) == 0:
        raise ViewFault("empty")
    with open(path, errors="replace") as stream:
        return stream.read()


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


def rtl_ports(path):
    """Signal port bits of the top module, from its ANSI header."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    header = re.search(r"\bmodule\s+" + TOP + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewFault(f"no port list of {TOP}")
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                             header.group(1)):
        ports += expand(match.group(4), match.group(2), match.group(3))
    if not ports:
        raise ViewFault(f"no ports in the header of {TOP}")
    return ports


def net_name(text):
    """The plain name of a net, as the SPEF's is once its backslashes go: \\a.b[3] gives a.b[3]."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    text = read_text(path)
    module = re.search(r"\bmodule\s+" + TOP + r"\s*\([^;]*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewFault(f"no module {TOP}")
    ports = set()
    cells = {}
    nets = {}
    for statement in module.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declared = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            ports.update(expand(net_name(declared.group(3)), declared.group(1), declared.group(2)))
            continue
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        cells[words[0]] = cells.get(words[0], 0) + 1
        for connection in re.finditer(r"\.(?:\\\S+\s+|\w+)\s*\(((?:\\\S+\s|[^()])*)\)", statement):
            value = connection.group(1).strip()
            members = value[1:-1].split(",") if value.startswith("{") else [value]
            for member in members:
                name = net_name(member) if member.strip() else ""
                if name and not re.match(r"\d+'[bhd]", name):
                    nets[name] = nets.get(name, 0) + 1
    return ports, cells, nets


def count(cells, pattern):
    return sum(number for cell, number in cells.items() if re.match(pattern, cell))


def check_netlist(path, ports, power):
    netlist_ports, cells, _ = read_netlist(path)
    missing = [port for port in ports if port not in netlist_ports]
    if missing:
        raise ViewFault(f"{len(missing)} ports missing, first {missing[0]}")
    srams = count(cells, r"RM_IHPSG13_")
    if srams != SRAM_INSTANCES:
        raise ViewFault(f"{srams} SRAM instances (RM_IHPSG13_*), {SRAM_INSTANCES} expected")
    pads = count(cells, r"sg13g2_IOPad")
    if pads != PAD_INSTANCES:
        raise ViewFault(f"{pads} pad instances (sg13g2_IOPad*), {PAD_INSTANCES} expected")
    supplies = sorted(set(netlist_ports) - set(ports))
    if power and not supplies:
        raise ViewFault("no supply ports")
    if not power and supplies:
        raise ViewFault(f"ports beyond the RTL's: {' '.join(supplies)}")
    extra = f", supply ports {' '.join(supplies)}" if supplies else ""
    return f"{sum(cells.values())} instances, {srams} SRAMs, {pads} pads{extra}"


def check_lef(path, ports):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+" + TOP + r"\s*$(.*?)^\s*END\s+" + TOP + r"\s*$", text, re.S | re.M)
    if not macro:
        raise ViewFault(f"no MACRO {TOP}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        raise ViewFault("no SIZE")
    pins = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"^\s*RECT\b", pin.group(2), re.M):
            pins.add(pin.group(1))
    missing = [port for port in ports if port not in pins]
    if missing:
        raise ViewFault(f"{len(missing)} signal ports without a pin shape, first {missing[0]}")
    if not re.search(r"^\s*OBS\b", macro.group(1), re.M):
        raise ViewFault("no OBS")
    return f"{size.group(1)} x {size.group(2)} um, {len(pins)} pins"


def check_liberty(path, ports):
    text = read_text(path)
    cell = re.search(r"\bcell\s*\(\s*\"?" + TOP + r"\"?\s*\)", text)
    if not cell:
        raise ViewFault(f"no cell {TOP}")
    widths = {}
    for bus_type in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text[:cell.start()]):
        bits = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)", bus_type.group(2)))
        if "bit_from" in bits and "bit_to" in bits:
            widths[bus_type.group(1)] = (bits["bit_from"], bits["bit_to"])
    body = text[cell.end():]
    named = set()
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", body):
        named.add(pin.group(1))
    for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?", body):
        if bus.group(2) not in widths:
            raise ViewFault(f"bus {bus.group(1)} of unknown type {bus.group(2)}")
        named.update(expand(bus.group(1), *widths[bus.group(2)]))
    missing = [port for port in ports if port not in named]
    if missing:
        raise ViewFault(f"{len(missing)} signal ports not named, first {missing[0]}")
    arcs = len(re.findall(r"\btiming\s*\(", body))
    if arcs == 0:
        raise ViewFault("no timing arcs")
    return f"{len(ports)} ports, {arcs} timing groups"


def spef_nets(path):
    if not os.path.isfile(path):
        raise ViewFault("missing")
    if os.path.getsize(path) == 0:
        raise ViewFault("empty")
    names = {}
    annotated = set()
    design = None
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                annotated.add(names.get(net, net).replace("\\", ""))
            elif line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line[1:2].isdigit():
                entry = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if entry:
                    names[entry.group(1)] = entry.group(2)
    if design != TOP:
        raise ViewFault(f"*DESIGN is {design}, not {TOP}")
    return annotated


# A net on one instance pin has no wire, so the extract has no *D_NET for it:
# a driver without load, or a port on the outside pin of its pad, which the
# bond pad covers. Those are counted, and every other net must be annotated.
def check_spef(path, nets):
    annotated = spef_nets(path)
    joined = [net for net, pins in nets.items() if pins > 1]
    missing = sorted(net for net in joined if net not in annotated)
    if missing:
        raise ViewFault(f"{len(missing)} of {len(joined)} nets on two or more pins have no *D_NET, first {missing[0]}")
    single = sum(1 for net, pins in nets.items() if pins == 1 and net not in annotated)
    return f"{len(annotated)} nets, all {len(joined)} on two or more pins; {single} on one pin without *D_NET"


def check_gds(path):
    if not os.path.isfile(path):
        raise ViewFault("missing")
    size = os.path.getsize(path)
    if size == 0:
        raise ViewFault("empty")
    with open(path, "rb") as stream:
        if stream.read(4)[2:4] != b"\x00\x02":
            raise ViewFault("does not begin with a GDSII HEADER record")
        with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            if data.find(TOP.encode()) < 0:
                raise ViewFault(f"no structure named {TOP}")
    return f"{size / 1e6:.1f} MB"


def check_sdc(path):
    text = read_text(path)
    clocks = re.findall(r"^\s*create_(?:generated_)?clock\b", text, re.M)
    if not clocks:
        raise ViewFault("no create_clock")
    return f"{len(clocks)} clocks"


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", default=os.path.join(root, "build", "views"))
    parser.add_argument("--rtl", default=os.path.join(root, "rtl", f"{TOP}.sv"))
    arguments = parser.parse_args()
    folder = arguments.views

    failures = 0

    def item(view, file, check, *values):
        nonlocal failures
        try:
            result = check(os.path.join(folder, file), *values)
        except ViewFault as fault:
            print(f"FAIL {view} {file}: {fault}")
            failures += 1
            return
        except (OSError, ValueError, UnicodeError) as error:
            print(f"FAIL {view} {file}: cannot be read ({error})")
            failures += 1
            return
        print(f"ok   {view} {file}: {result}")

    try:
        ports = rtl_ports(arguments.rtl)
    except (ViewFault, OSError) as fault:
        print(f"FAIL ports {arguments.rtl}: {fault}")
        return 1
    print(f"ports: {len(ports)} signal ports of {TOP} in {os.path.relpath(arguments.rtl, root)}")

    item("gds", f"{TOP}.gds", check_gds)
    item("lef", f"{TOP}.lef", check_lef, ports)
    for corner in LIBERTY_CORNERS:
        item("liberty", f"{TOP}_{corner}.lib", check_liberty, ports)
    item("netlist", f"{TOP}.v", check_netlist, ports, False)
    item("netlist", f"{TOP}.pg.v", check_netlist, ports, True)
    try:
        nets = read_netlist(os.path.join(folder, f"{TOP}.v"))[2]
    except (ViewFault, OSError, ValueError, UnicodeError):
        nets = None
    for corner in SPEF_CORNERS:
        if nets is None:
            print(f"FAIL spef {TOP}_{corner}.spef: no netlist to compare with")
            failures += 1
        else:
            item("spef", f"{TOP}_{corner}.spef", check_spef, nets)
    for mode in MODES:
        item("sdc", f"{TOP}_{mode}.sdc", check_sdc)

    total = 2 + len(LIBERTY_CORNERS) + 2 + len(SPEF_CORNERS) + len(MODES)
    if failures:
        print(f"FAIL views: {failures} of {total} files in {folder}")
        return 1
    print(f"PASS views: {total} files in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
