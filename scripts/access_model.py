#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW_CYCLES = 1440
SLOTS = 480
TRIBS = 336
PORTS = 4
SWITCH_START = 32          # S, ICM sample of slot 0
EGRESS_START = 4           # E, ECM sample of egress column 0
BLOCK_BASES = (48, 396, 744)
WORD_WRITE_DELAY = 0       # release 1.3 writes a word in the cycle in which 1.2 wrote its fourth byte
PERIOD_NS = 9.645

KINDS = ("ib", "eb", "icm", "ecm")
KIND_PORTS = {"ib": ("wr", "rd"), "eb": ("wr", "rd"), "icm": ("rw",), "ecm": ("rw",)}
KIND_CELLS = {
    "ib": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "eb": "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "icm": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ecm": "RM_IHPSG13_1P_512x64_c2_bm_bist",
}
MACROS = [f"{kind}{index}" for kind, count in (("ib", 4), ("eb", 4), ("icm", 2), ("ecm", 2)) for index in range(count)]


class ModelError(Exception):
    pass


def kind_of(macro):
    return re.sub(r"\d+$", "", macro)


# SEC-DED (64,57)
DATA_CODES = [code for code in range(1, 64) if code & (code - 1)][:57]


def check_bits(data):
    check = 0
    for index, code in enumerate(DATA_CODES):
        if data >> index & 1:
            check ^= code
    return check


def decode(word):
    data = word & ((1 << 57) - 1)
    syndrome = (word >> 57 & 0x3F) ^ check_bits(data)
    parity = bin(word).count("1") & 1
    if parity == 0 and syndrome == 0:
        return data, "clean"
    if parity == 0:
        return data, "uncorrectable"
    if syndrome and syndrome & (syndrome - 1):
        data ^= 1 << DATA_CODES.index(syndrome)
    return data, "corrected"


def read_image(path):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if text.startswith("@"):
            raise ModelError(f"{path}:{number}: address records are not expected")
        if not re.fullmatch(r"[0-9a-fA-F]{1,16}", text):
            raise ModelError(f"{path}:{number}: unparsed word '{text}'")
        words.append(int(text, 16))
    if len(words) != 512:
        raise ModelError(f"{path}: {len(words)} words, 512 expected")
    return words


# MAP PAGES
class Page:
    def __init__(self, icm_words, ecm_words):
        self.status = {"corrected": 0, "uncorrectable": 0}
        self.slot_good = []
        self.slot_enable = []
        self.slot_source = []
        for word in icm_words[:SLOTS]:
            data, status = decode(word)
            self.count(status)
            self.slot_good.append(status != "uncorrectable")
            self.slot_enable.append([data >> (38 + 3 * port) & 1 for port in range(PORTS)])
            self.slot_source.append([data >> (36 + 3 * port) & 3 for port in range(PORTS)])
        self.trib_enable = []
        for word in ecm_words[:TRIBS]:
            data, status = decode(word)
            self.count(status)
            self.trib_enable.append([data >> (10 * port + 9) & 1 for port in range(PORTS)])

    def count(self, status):
        if status in self.status:
            self.status[status] += 1

    def bank_taken(self, slot, bank):
        return any(self.slot_enable[slot][port] and self.slot_source[slot][port] == bank for port in range(PORTS))


def payload_columns():
    for block, base in enumerate(BLOCK_BASES):
        for trib in range(TRIBS):
            yield block, trib, base + trib


# EVENTS OF ONE ROW'S PIPELINES
# Times are the specification's core cycles, counted from cycle 0 of the row in which the pipeline starts. The
# edge at the start of cycle t ends cycle t - 1, which is the cycle the monitor gives it, so an event at t lands
# in row (t - 1) // 1440 after the pipeline's own row.
def pipeline_events(release, state, pages):
    events = {}

    def add(macro, port, time):
        key = (macro, port, (time - 1) // ROW_CYCLES)
        events[key] = events.get(key, 0) + 1

    # Ingress write, independent of the map and of lock.
    if release == "1.2":
        for _, _, column in payload_columns():
            for bank in range(4):
                add(f"ib{bank}", "wr", column + column // 3 + 3)
    else:
        for word in range(3 * TRIBS // 4):
            last = 4 * word + 3
            column = BLOCK_BASES[last // TRIBS] + last % TRIBS
            for bank in range(4):
                add(f"ib{bank}", "wr", column + column // 3 + 3 + WORD_WRITE_DELAY)

    # Switch: ICM read at edge 0 of byte 0, ingress read at edge 3, egress write at edge 7.
    if state["switch_valid"]:
        page = pages[state["icm_page"]]
        active = state["icm_active"]
        for slot in range(SLOTS):
            if active:
                add(f"icm{state['icm_page']}", "rw", SWITCH_START + 3 * slot)
            for byte in range(3):
                cycle = SWITCH_START + 3 * slot + byte
                for bank in range(4):
                    if active and (release == "1.2" or page.bank_taken(slot, bank)):
                        add(f"ib{bank}", "rd", cycle + 3)
                for bank in range(4):
                    taken = active and page.slot_good[slot] and page.slot_enable[slot][bank]
                    if release == "1.2" or taken or byte == 0:
                        add(f"eb{bank}", "wr", cycle + 7)

    # Egress read: ECM read at edge 0 and egress bank read at edge 3 of every payload column.
    if state["egress_valid"] and state["ecm_active"]:
        page = pages[state["ecm_page"]]
        for _, trib, column in payload_columns():
            cycle = EGRESS_START + column + column // 3
            add(f"ecm{state['ecm_page']}", "rw", cycle)
            for bank in range(4):
                if page.trib_enable[trib][bank]:
                    add(f"eb{bank}", "rd", cycle + 3)
    return events


# MEASURED TABLES
def read_tsv(path, columns):
    if not path.is_file():
        raise ModelError(f"{path} is missing")
    lines = [(number, line) for number, line in enumerate(path.read_text().splitlines(), 1) if not line.startswith("#")]
    if not lines:
        raise ModelError(f"{path} is empty")
    header = lines[0][1].split("\t")
    for column in columns:
        if column not in header:
            raise ModelError(f"{path}: no column {column}")
    table = []
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ModelError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        table.append(dict(zip(header, fields)))
    return table


def integer(row, column, where):
    try:
        return int(row[column])
    except ValueError:
        raise ModelError(f"{where}: {column} '{row[column]}' is not an integer")


def compare(release, folder, case, pins_path=None):
    pages = [Page(read_image(case / f"icm{page}.hex"), read_image(case / f"ecm{page}.hex")) for page in range(2)]
    rows = read_tsv(folder / "rows.tsv", ["row", "frame_row", "cycles", "start", "end", "locked", "icm_active", "ecm_active",
                                          "icm_page", "ecm_page", "map_on", "steady"])
    row_counts = read_tsv(folder / "row_counts.tsv", ["row", "macro", "port", "count", "reads", "writes"])
    counts = read_tsv(folder / "counts.tsv", ["macro", "port", "total", "reads", "writes", "rows", "off_rows",
                                              "off_sum", "off_mean", "on_rows", "on_sum", "on_mean"])
    faults = []
    for number, page in enumerate(pages):
        if page.status["uncorrectable"] or page.status["corrected"]:
            print(f"page {number}: {page.status['corrected']} corrected and {page.status['uncorrectable']} "
                  "uncorrectable words")

    # Row states. A pipeline runs only if the timing was locked when it started. The egress read starts at cycle 1
    # of its row, which a row begun by a timing load has already passed.
    states = {}
    for row in rows:
        index = integer(row, "row", "rows.tsv")
        locked = row["locked"] == "1" and row["end"] == "row"
        states[index] = {
            "row": row,
            "switch_valid": locked and row["start"] in ("zero", "load"),
            "egress_valid": locked and row["start"] == "zero",
            "icm_active": row["icm_active"] == "1",
            "ecm_active": row["ecm_active"] == "1",
            "icm_page": int(row["icm_page"]),
            "ecm_page": int(row["ecm_page"]),
        }
    # The map half and page of each row follow the switch points: the ICM half changes only in frame row 1, and
    # the ECM half takes the ICM half's state of the row before in frame row 2 and changes nowhere else.
    for index, state in sorted(states.items()):
        previous = states.get(index - 1)
        if not previous or state["row"]["locked"] != "1" or previous["row"]["locked"] != "1":
            continue
        frame_row = state["row"]["frame_row"]
        for half in ("icm_active", "icm_page"):
            if state[half] != previous[half] and frame_row != "1":
                faults.append(f"row {index}: {half} changed in frame row {frame_row}")
        for half, source in (("ecm_active", "icm_active"), ("ecm_page", "icm_page")):
            expected = previous[source] if frame_row == "2" else previous[half]
            if state[half] != expected:
                faults.append(f"row {index}: {half} is {int(state[half])}, {int(expected)} expected in frame row "
                              f"{frame_row}")

    measured = {}
    for line in row_counts:
        key = (line["macro"], line["port"], integer(line, "row", "row_counts.tsv"))
        if key in measured:
            raise ModelError(f"row_counts.tsv: {key} appears twice")
        measured[key] = integer(line, "count", "row_counts.tsv")
        if line["port"] == "rw" and integer(line, "writes", "row_counts.tsv"):
            faults.append(f"{line['macro']} row {key[2]}: {line['writes']} writes, and the workload writes no "
                          "connection memory")

    # Predictions for every row that was full and locked after a full row. A row begun by a timing load is not
    # full: its writer carries word and lane counts from before the lock, so the word that it writes into the next
    # row depends on them.
    cache = {}
    predicted = {}
    for index, state in sorted(states.items()):
        row = state["row"]
        previous = states.get(index - 1)
        if not (row["start"] == "zero" and row["end"] == "row" and row["cycles"] == str(ROW_CYCLES)
                and row["locked"] == "1" and previous and previous["row"]["locked"] == "1"
                and previous["row"]["start"] == "zero" and previous["row"]["end"] == "row"):
            continue
        totals = {}
        for offset, source in ((1, previous), (0, state)):
            key = tuple(source[name] for name in ("switch_valid", "egress_valid", "icm_active", "ecm_active",
                                                  "icm_page", "ecm_page"))
            if key not in cache:
                cache[key] = pipeline_events(release, source, pages)
            for (macro, port, lands), count in cache[key].items():
                if lands == offset:
                    totals[(macro, port)] = totals.get((macro, port), 0) + count
        for macro in MACROS:
            for port in KIND_PORTS[kind_of(macro)]:
                predicted[(macro, port, index)] = totals.get((macro, port), 0)

    # Row by row
    # The comparison is exact. Every access of a whole locked row is fixed by the cycle positions, the map state
    # and the page contents, so a difference of one is a behaviour that the model does not describe.
    for (macro, port, index), count in sorted(predicted.items(), key=lambda item: (item[0][2], item[0][0])):
        seen = measured.get((macro, port, index))
        if seen is None:
            faults.append(f"{macro} {port} row {index}: no measured count")
        elif seen != count:
            faults.append(f"{macro} {port} row {index}: measured {seen}, model {count}")

    # Summary table against the measured one
    classes = {}
    for index, state in states.items():
        row = state["row"]
        if row["steady"] == "1":
            classes[index] = "on" if row["map_on"] == "1" else "off"
    summary = {}
    for line in counts:
        macro, port = line["macro"], line["port"]
        where = f"counts.tsv {macro} {port}"
        rows_of = [key[2] for key in measured if key[:2] == (macro, port)]
        total = sum(measured[(macro, port, index)] for index in rows_of)
        if integer(line, "total", where) != total:
            faults.append(f"{where}: total {line['total']}, rows add up to {total}")
        entry = {"total": total}
        for name in ("off", "on"):
            members = [index for index in rows_of if classes.get(index) == name]
            model = sum(predicted.get((macro, port, index), -10 ** 9) for index in members)
            mean = model / len(members) if members else 0.0
            entry[name] = (integer(line, f"{name}_rows", where), integer(line, f"{name}_sum", where), model,
                           len(members))
            if integer(line, f"{name}_rows", where) != len(members):
                faults.append(f"{where}: {line[name + '_rows']} {name} rows, rows.tsv has {len(members)}")
            if integer(line, f"{name}_sum", where) != model:
                faults.append(f"{where}: {name} rows add up to {line[name + '_sum']}, model {model}")
            if abs(float(line[f"{name}_mean"]) - mean) > 0.0005:
                faults.append(f"{where}: {name} mean {line[name + '_mean']}, model {mean:.3f}")
        summary[(macro, port)] = entry
    for macro in MACROS:
        for port in KIND_PORTS[kind_of(macro)]:
            if (macro, port) not in summary:
                faults.append(f"counts.tsv has no line for {macro} {port}")

    # Table by kind: per bank and row for the banks, per page pair and row for the connection memories
    off_rows = sum(1 for name in classes.values() if name == "off")
    on_rows = sum(1 for name in classes.values() if name == "on")
    others = sorted(index for index in states if index not in classes)
    print(f"release {release} model against {folder}: {len(states)} rows, {off_rows} map-off and {on_rows} "
          f"full-load rows, others {others}")
    header = ("kind", "port", "per", "off measured", "off model", "on measured", "on model", "total measured")
    print("%-5s %-4s %-5s %13s %10s %12s %9s %15s" % header)
    for kind in KINDS:
        for port in KIND_PORTS[kind]:
            entries = [summary[(macro, port)] for macro in MACROS if kind_of(macro) == kind and (macro, port) in summary]
            if not entries:
                continue
            pair = kind in ("icm", "ecm")
            cells = []
            for name in ("off", "on"):
                rows_total = sum(entry[name][3] for entry in entries) / (len(entries) if pair else 1)
                cells.append(sum(entry[name][1] for entry in entries) / rows_total if rows_total else 0.0)
                cells.append(sum(entry[name][2] for entry in entries) / rows_total if rows_total else 0.0)
            print("%-5s %-4s %-5s %13.2f %10.2f %12.2f %9.2f %15d" % (kind, port, "pair" if pair else "bank", *cells,
                                                                     sum(entry["total"] for entry in entries)))

    if pins_path:
        write_pins(pins_path, release, states, classes, measured, predicted)
    print(f"{len(predicted)} row counts predicted, tolerance 0")
    for fault in faults[:20]:
        print("FAIL " + fault)
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    print("ACCESS MODEL " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# PREDICTED PIN DUTIES
# The enable pins of a port follow its count, since the wrappers tie MEN to WEN on the write port and MEN to REN on
# the read port, and the connection memories only read in this run. Rows without a prediction (start-up and the
# last, cut row) take their measured count scaled by the model's ratio for rows of the same map state.
def write_pins(path, release, states, classes, measured, predicted):
    edges = sum(int(state["row"]["cycles"]) for state in states.values())
    window_ns = edges * PERIOD_NS
    lines = ["# made by scripts/access_model.py --release %s --write-pins, an estimate" % release,
             "macro\tpin\tduty\tdensity\thigh_edges\tedges\twindow_ns"]
    for macro in MACROS:
        for port in KIND_PORTS[kind_of(macro)]:
            ratio = {}
            for name in ("off", "on"):
                seen = sum(measured.get((macro, port, index), 0) for index, kind in classes.items() if kind == name)
                model = sum(predicted.get((macro, port, index), 0) for index, kind in classes.items() if kind == name)
                ratio[name] = model / seen if seen else 0.0
            high = 0.0
            for index, state in states.items():
                if (macro, port, index) in predicted:
                    high += predicted[(macro, port, index)]
                else:
                    high += measured.get((macro, port, index), 0) * ratio["on" if state["row"]["map_on"] == "1" else "off"]
            side = "B" if port == "rd" else "A"
            pins = {"MEN": high, "WEN": high if port == "wr" else 0.0, "REN": high if port != "wr" else 0.0}
            for pin, value in pins.items():
                lines.append(f"{macro}\t{side}_{pin}\t{value / edges:.6f}\t0\t{round(value)}\t{edges}\t{window_ns:.3f}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"predicted pin duties written to {path}")


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){};:,"\[]+(?:\[[0-9:]+\])?|[(){};:,]', text)


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text())
    root = {"kind": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in (";", "}"):
            if token == "}":
                stack.pop()
                if not stack:
                    raise ModelError(f"{path}: unbalanced braces")
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1]["attrs"][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                position = end + 1
        else:
            raise ModelError(f"{path}: cannot parse near '{token} {following}'")
    return root


def expand_bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return [f"{match.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def liberty_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(Path(path))
        for group in library["groups"]:
            for cell in group["groups"]:
                if cell["kind"] != "cell":
                    continue
                powers = []
                pins = [pin for pin in cell["groups"] if pin["kind"] == "pin"]
                for bus in (group for group in cell["groups"] if group["kind"] == "bus"):
                    pins += [pin for pin in bus["groups"] if pin["kind"] == "pin"]
                for pin in pins:
                    for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
                        energies = []
                        for table in power["groups"]:
                            if table["kind"] in ("rise_power", "fall_power"):
                                values = table["attrs"].get("values", [])
                                if len(values) != 1 or "," in values[0]:
                                    raise ModelError(f"{path}: {pin['args'][0]} has a power table, only scalars "
                                                     "are handled")
                                energies.append(float(values[0]))
                        if energies:
                            for bit in expand_bits(pin["args"][0]):
                                powers.append((bit, power["attrs"].get("when"), sum(energies) / len(energies)))
                leakage = float(cell["attrs"].get("cell_leakage_power", 0.0))
                cells[cell["args"][0]] = {"powers": powers, "leakage_nw": leakage}
    return cells


def probability(expression, value):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        result = both()
        while peek() == "|":
            take()
            other = both()
            result = result + other - result * other
        return result

    def both():
        result = single()
        while peek() == "&":
            take()
            result *= single()
        return result

    def single():
        token = take()
        if token == "!":
            return 1.0 - single()
        if token == "(":
            result = either()
            take()
            return result
        return value(token)

    return either()


# ACTIVITY
def read_activity(path):
    pins = {}
    window = None
    if path.suffix == ".tcl":
        pattern = re.compile(r'set "::so::activity\(u_core\.(\w+)\.u_macro\.(.+)\)" \{(\S+) (\S+)\}')
        for line in path.open():
            if ".u_macro." not in line:
                continue
            match = pattern.match(line)
            if not match:
                raise ModelError(f"{path}: unparsed line {line.strip()}")
            pins[(match.group(1), match.group(2).replace("\\", ""))] = (float(match.group(3)), float(match.group(4)))
    else:
        for line in read_tsv(path, ["macro", "pin", "duty", "density", "high_edges", "edges", "window_ns"]):
            pins[(line["macro"], line["pin"])] = (float(line["density"]), float(line["duty"]),
                                                  int(line["high_edges"]), int(line["edges"]))
            window = float(line["window_ns"]) * 1e-9
    if not pins:
        raise ModelError(f"{path}: no macro pin activity")
    return pins, window


def milliwatts(watts):
    return "-" if watts != watts else "%.4f" % (watts * 1e3)


def signoff_estimate(activity_path, liberty_paths, instances_path, extra_path, period_ns):
    cells = liberty_cells(liberty_paths)
    pins, window = read_activity(Path(activity_path))
    extra = read_activity(Path(extra_path))[0] if extra_path else {}
    from_counts = window is not None
    clock_density = 2.0 / (period_ns * 1e-9)
    signoff = {}
    if instances_path:
        for line in read_tsv(Path(instances_path), ["instance", "internal_w", "total_w"]):
            match = re.fullmatch(r"u_core\.(\w+)\.u_macro", line["instance"])
            if match:
                signoff[match.group(1)] = (float(line["internal_w"]), float(line["total_w"]))
    missing = set()

    def activity_of(macro, pin):
        if (macro, pin) in pins:
            return pins[(macro, pin)]
        if re.fullmatch(r"[AB]_CLK", pin) and from_counts:
            return (clock_density, 0.5)
        if (macro, pin) in extra:
            return extra[(macro, pin)]
        missing.add(pin)
        return (0.0, 0.0)

    # The wrappers tie MEN and WEN of the two-port write port and MEN and REN of its read port, and give the
    # single-port macro WEN = en & wr and REN = en & ~wr, so WEN and REN each imply MEN and never meet.
    def port_states(macro, port):
        def rate(pin):
            entry = activity_of(macro, f"{port}_{pin}")
            return entry[2] / entry[3] if from_counts and len(entry) == 4 else entry[1]
        enable, write, read = rate("MEN"), rate("WEN"), rate("REN")
        return [({"MEN": 1, "WEN": 1, "REN": 0}, write), ({"MEN": 1, "WEN": 0, "REN": 1}, read),
                ({"MEN": 1, "WEN": 0, "REN": 0}, max(0.0, enable - write - read)),
                ({"MEN": 0, "WEN": 0, "REN": 0}, 1.0 - enable)]

    print(f"sign-off estimate from {activity_path}" + (" (counts)" if from_counts else ""))
    print("%-5s %11s %11s %11s %9s %12s %9s" % ("macro", "signoff mW", "indep. mW", "counts mW", "clock pin",
                                                "accesses/s", "ratio"))
    sums = {}
    for macro in MACROS:
        cell = cells.get(KIND_CELLS[kind_of(macro)])
        if cell is None:
            raise ModelError(f"no Liberty cell {KIND_CELLS[kind_of(macro)]} for {macro}")
        if not any(key[0] == macro for key in pins):
            continue
        independent = 0.0
        joint = 0.0
        clock_pin = 0.0
        accesses = 0.0
        for pin, when, energy in cell["powers"]:
            density = activity_of(macro, pin)[0]
            if when:
                independent_p = probability(when, lambda name: activity_of(macro, name)[1])
                port = pin[0] if pin[1] == "_" else None
                joint_p = 0.0
                for states, weight in (port_states(macro, port) if port and "BIST" not in pin else [({}, 1.0)]):
                    joint_p += weight * probability(
                        when, lambda name: states[name[2:]] if name[2:] in states and name[:2] == port + "_"
                        else activity_of(macro, name)[1])
            else:
                independent_p = joint_p = 1.0
            independent += energy * 1e-12 * independent_p * density
            joint += energy * 1e-12 * joint_p * density
            if re.fullmatch(r"[AB]_CLK", pin):
                clock_pin += energy * 1e-12 * independent_p * density
                if energy > 1.0:
                    accesses += joint_p * density / 2.0
        leakage = cell["leakage_nw"] * 1e-9
        reference = signoff.get(macro, (float("nan"),))[0]
        ratio = independent / joint if joint else float("nan")
        print("%-5s %11s %11.4f %11.4f %9.4f %12.4g %9.3f" % (macro, milliwatts(reference), independent * 1e3,
                                                              joint * 1e3, clock_pin * 1e3, accesses, ratio))
        for key in (kind_of(macro), "all"):
            total = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0])
            total[0] += reference
            total[1] += independent
            total[2] += joint
            total[3] += leakage
    for key in (*KINDS, "all"):
        if key in sums:
            reference, independent, joint, leakage = sums[key]
            print("%-5s %11s %11.4f %11.4f   internal power, leakage %.4f mW" % (key, milliwatts(reference),
                                                                                 independent * 1e3, joint * 1e3,
                                                                                 leakage * 1e3))
    if missing:
        families = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in missing})
        print("left out, no activity: " + " ".join(families))
    return 0


def main():
    parser = argparse.ArgumentParser(description="SRAM access model of the workload run")
    parser.add_argument("--release", choices=("1.2", "1.3"), default="1.2")
    parser.add_argument("--counts", default="build/access", help="folder of scripts/access_counts.sh")
    parser.add_argument("--case", default="tests/cases/workload", help="connection-memory images of the run")
    parser.add_argument("--signoff-estimate", nargs="+", metavar=("ACTIVITY", "LIB"),
                        help="macro power from activity.tcl or pins.tsv and the macros' Liberty files")
    parser.add_argument("--instances", help="sign-off power/instances.tsv to compare the estimate with")
    parser.add_argument("--pin-activity", help="activity.tcl for the pins that pins.tsv does not cover")
    parser.add_argument("--write-pins", help="write the model's enable pin duties of the run (pins.tsv format)")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS)
    args = parser.parse_args()
    try:
        if args.signoff_estimate:
            if len(args.signoff_estimate) < 2:
                raise ModelError("--signoff-estimate needs an activity file and at least one Liberty file")
            return signoff_estimate(args.signoff_estimate[0], args.signoff_estimate[1:], args.instances,
                                    args.pin_activity, args.period_ns)
        return compare(args.release, Path(args.counts), Path(args.case), args.write_pins)
    except (ModelError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        print("ACCESS MODEL FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
