#!/usr/bin/env python3

import argparse
import json
import re
import sys

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
CM_TO_EB_CYCLES = 7
BANKS = 4
ROW_CYCLES = 1080
FIXED_CYCLES = 20


class CannotRun(Exception):
    pass


def figure(report, name):
    """A figure from the top of report.json, else from the check that gave it."""
    if name in report.get("figures", {}):
        return float(report["figures"][name])
    for check in report.get("checks", {}).values():
        if name in check.get("figures", {}):
            return float(check["figures"][name])
    raise CannotRun(f"figure {name} missing from the signoff report")


def flow_outline(config):
    """Die and core boxes as the flow settings give them (export NAME = x0 y0 x1 y1)."""
    boxes = {}
    with open(config) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*\??=\s*(.*?)\s*$", line)
            if match:
                numbers = [float(value) for value in match.group(2).split()]
                if len(numbers) != 4:
                    raise CannotRun(f"{match.group(1)} in {config} is not four numbers")
                boxes[match.group(1)] = numbers
    if "DIE_AREA" not in boxes:
        raise CannotRun(f"DIE_AREA missing from {config}")
    return boxes


def align_depth(chip):
    with open(chip) as stream:
        match = re.search(r"parameter\s+int\s+ALIGN_DEPTH\s*=\s*(\d+)", stream.read())
    if not match:
        raise CannotRun(f"no ALIGN_DEPTH default in {chip}")
    return int(match.group(1))


def bench_figures(log):
    found = {}
    with open(log) as stream:
        for line in stream:
            match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
            if match:
                found.setdefault(match.group(1), []).append(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="signoff report.json of the final layout")
    parser.add_argument("workload_log", help="log of the bench's workload run")
    parser.add_argument("--flow-config", default="flow/config.mk")
    parser.add_argument("--chip", default="rtl/colesberg_chip.sv", help="RTL that sets the ALIGN_DEPTH default")
    parser.add_argument("--align-depth", type=int, help="depth the bench ran at, if not the RTL default")
    options = parser.parse_args()

    failures = []
    try:
        with open(options.report) as stream:
            try:
                report = json.load(stream)
            except ValueError as error:
                raise CannotRun(f"{options.report} is not JSON ({error})")

        # UTILIZATION
        # Placed standard cells without fill or decap, plus macros, over the core.
        cells = figure(report, "cell_area_um2")
        macros = figure(report, "macro_area_um2")
        core = figure(report, "core_area_um2")
        utilization = 100.0 * (cells + macros) / core
        print(f"FIGURE routed_utilization_pct {utilization:.2f}")
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE:
            failures.append(f"routed utilization {utilization:.2f}% is outside {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g}%")

        # DIE
        # The outline is fixed in the flow settings at RTL freeze and never grows.
        width = figure(report, "die_width_um")
        height = figure(report, "die_height_um")
        print(f"FIGURE die_area_mm2 {width * height / 1e6:.3f}")
        print(f"FIGURE die_width_um {width:.2f}")
        print(f"FIGURE die_height_um {height:.2f}")
        x0, y0, x1, y1 = flow_outline(options.flow_config)["DIE_AREA"]
        if abs(width - (x1 - x0)) > 0.01 or abs(height - (y1 - y0)) > 0.01:
            failures.append(f"die {width:.2f} x {height:.2f} um differs from {x1 - x0:.2f} x {y1 - y0:.2f} um in {options.flow_config}")

        # BENCH FIGURES
        figures = bench_figures(options.workload_log)
        for bank in range(BANKS):
            name = f"cm_to_eb_cycles_bank{bank}"
            values = figures.get(name)
            if not values:
                raise CannotRun(f"figure missing: {name} in {options.workload_log}")
            for value in sorted(set(values)):
                print(f"FIGURE {name} {value}")
            if set(values) != {str(CM_TO_EB_CYCLES)}:
                failures.append(f"{name} is {', '.join(sorted(set(values)))}, not {CM_TO_EB_CYCLES}")

        depth = options.align_depth or align_depth(options.chip)
        expected = 2 * ROW_CYCLES + depth // 2 + FIXED_CYCLES
        values = figures.get("fp_to_fp_lclk")
        if not values:
            raise CannotRun(f"figure missing: fp_to_fp_lclk in {options.workload_log}")
        for value in sorted(set(values)):
            print(f"FIGURE fp_to_fp_lclk {value}")
        if len(set(values)) != 1:
            failures.append(f"fp_to_fp_lclk is not fixed: {', '.join(sorted(set(values)))}")
        elif values[0] != str(expected):
            failures.append(f"fp_to_fp_lclk is {values[0]}, not {expected} at depth {depth}")
    except (CannotRun, OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        failures.append(str(error))

    if failures:
        print(f"FAIL check_targets: {'; '.join(failures)}")
        return 1
    print("PASS check_targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
