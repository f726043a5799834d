# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs, some 35,000 instances in all
(fill and decap aside).

![Routed chip](runs/layout.png)

**Status.** Release 1.1 (commit c1c1081) is **signed off**: one `make signoff` from a clean
checkout beside the project, with sign-off's release bars (run `2026-12-25_signoff_release_1_1`),
read **SIGNOFF PASS** in func, shift and capture at every corner, with the specification's
limits and the recorded figures compared, and every own check passed. It keeps the RTL of
release 1.0 and adds spare cells, decap, run-time SRAM LEF copies and a timed scan-capture mode.
Release 1.0 (commit 76523a9) was signed off before it. The die is 2584.8 x 3900 um
(10.08 mm2), with a core of 1804.8 x 3118.5 um at 52.7% routed utilization. **Open:** no test
patterns are delivered, since no ATPG tool is on the machine. The other known weaknesses are
listed under Release 1.1.

## Targets and measured results

Figures come from run `2026-12-25_signoff_release_1_1` (`runs/2026-12-25_signoff_release_1_1.rst`)
at commit c1c1081. SRAM timing rests on the kit's Liberty at each corner; the fast corner uses
the kit's -55 C SRAM view. Port margins are from `scripts/port_margins.sh` on the run's layout
and extraction.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.505 ns (func, egr_data[21]), +0.548 ns (shift and capture) | met |
| Hold | every corner, every mode | +0.149 ns slow, +0.089 ns typical, +0.032 ns fast (SRAM input pins) | met |
| Scan capture | 40 ns, tester inputs 1 to 10 ns, outputs 10 ns | setup +0.548 ns, hold +0.032 ns; ingress hold +0.344 ns | met |
| Ingress input delay | 5.8 ns max, 1.0 ns min | setup +2.166 ns, hold +0.344 ns | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | setup +0.478 ns, hold +0.161 ns (fast) | met |
| SPI and interrupt outputs | 40 ns, 8 pF | spi_miso +0.565 ns, irq_n +1.137 ns | met |
| Clock-pin slew | at most 150 ps at typical | 88.9 ps worst of 5776 pins | met |
| Port-register skew | at most 0.5 ns on lclk (func), 1.2 ns (test modes) | 0.268 ns lclk (func), 0.841 ns cclk (shift, capture) | met |
| Fanout | at most 8 | 8 worst | met |
| Antenna | ratio at most 200 | no net over (sign-off); 2 SRAM-input nets at 208.4 and 208.5 under a stricter deck outside sign-off | met |
| LCLK insertion and skew | at most 3.5 ns and 0.6 ns | 2.874 ns and 0.396 ns at slow (`scripts/lclk_tree.tcl`) | met |
| Core utilization | 52% | 52.7% routed (spares included, decap and fill left out) | met |
| Spare cells | about 60 clusters | 72 clusters: 720 gates, 144 flops, 1008 ties, 21,424 um2 | met |
| Decap | before detailed routing | 111,496 cells, 3.9 nF at typical (estimate from ngspice), none lost in the ECO stage | met |
| Static IR drop | 3% per rail | VDD 0.457%, VSS 0.379% | met |
| Power, workload, typical | reported | 174.1 mW (77.1 mW pads, 48.6 mW SRAMs, 24.7 mW clock) | estimate |
| Scan | at least 8 chains | 16 chains, every chain flushed on the routed netlist | met |
| DRC / LVS | clean | DRC passed (3 of 3 items), LVS 28 of 28 | met |
| Die | fixed outline | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

The power figure is an estimate: its activity comes from a simulation without cell delays,
so glitch power is left out.

## Release 1.1

- Commit c1c1081, run `2026-12-25_signoff_release_1_1`: SIGNOFF PASS from a clean checkout with
  `--release` (30 checks passed, the specification's limits and the recorded figures among
  them). Its run record sets every figure beside release 1.0's. Later commits change only
  documents, tests, the port-margin script and the picture rule.
- To build it: `git checkout c1c1081` in a clean clone, then
  `make signoff JOBS=8 SIGNOFF_RECORD=--release` with an empty `build/` (2 h 13 min on 12 cores),
  and `make base-compare RECORD=...`, naming this branch's
  `runs/2026-12-25_base_digest_release_1_1.txt`, to compare the tool versions, base layers and
  instances with the release. The development run
  `2026-12-25_layout_1_1` gave the same digests.
- RTL and bench unchanged from 76523a9 (`git diff 76523a9 c1c1081 -- rtl/ tb/` is empty).
- Spare cells: 72 clusters made after global placement on a 125 um lattice, denser in the
  centre strip and the SPI area, each of ten gates with their own tie cells and two flops on the
  local clock tree. `doc/integration.rst` holds the table, written by `make spare-table`.
- Decap is placed before detailed routing, and the ECO stage refills plain fill only (111,496
  decap cells before and after it).
- SRAM LEF copies: made at build time by `flow/colesberg/sram_lef.py` and named in the
  sign-off configuration. The kit's LEFs already give every SRAM input a gate area, so the
  copies equal them.
- Capture mode: `constraints/colesberg_capture.sdc`, timed and signed off at every corner.
  No ATPG tool is on the machine, so **no test patterns are delivered**.
- Reproducibility: `make base-digest` prints the tool and kit versions and date-free digests
  of the base layers and the instances; `make base-compare RECORD=...` fails on any difference.
- Known weaknesses:
  - A stricter antenna deck, outside sign-off, marks two nets into SRAM `eb1` at 208.4 and
    208.5 against 200. They were not repaired. The sign-off tool's notes for this kit let up to
    220 stand on that count.
  - One of 20,580 RTL compare points rests on random cycles rather than a proof.
  - The netlists are compared with the test inputs at 0 only.
- `doc/pinmap.rst`, the specification's port margins and the integration notes' figures come
  from this run.

## Release 1.0

- Commit 76523a9, run `2026-12-24_signoff_release_1_0`: SIGNOFF PASS from a clean checkout
  (28 checks passed; figures in `runs/2026-12-24_signoff_release_1_0.rst`).
- To build it: `git checkout 76523a9` in a clean clone, then `make signoff JOBS=8` with an
  empty `build/`. Its flow reads the kit's SRAM LEFs directly and has two timing modes.
- Sign-off reads the SRAMs, pads, corner and filler cells and bond pads as black boxes in DRC
  and LVS, and its extraction is nominal with 1.12 and 0.88 capacitance scaling at the slow
  and fast corners.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: bench and mutants by `signoff`, unit tests, model check, SRAM model check, four-state reset simulation, flow to placement with its checks, `signoff --early` |
| `make sim` | every bench run with Verilator, with a summary line |
| `make depths` | the skew and workload runs at ALIGN_DEPTH 24 and 48 |
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/flow` |
| `make signoff` | the whole flow to GDS (with the ECO stage on the routed database), a full `signoff` run, the own checks on the layout (scan shift, four-state reset, LCLK tree, targets), the hand-off views, the pin map, the spare-cell table, the base digest and the stricter antenna probe, with a summary in `build/signoff/summary.txt` |
| `make views` | hand-off views of the final layout in `build/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) and their check |
| `make pinmap` | `doc/pinmap.rst` from the final layout |
| `make spare-table` | the spare-cell table of `doc/integration.rst` from the final layout |
| `make base-digest` | tool and kit versions and digests of the base layers and instances (`make base-compare RECORD=...` compares) |
| `scripts/port_margins.sh` | worst margin of each port group in one mode, on a sign-off run's layout |
| `scripts/antenna_strict.sh` | the stricter antenna count on the final GDS, a probe outside sign-off |
| `make check-selftest` | every own check run on its bad inputs, after `make signoff` |
| `make -f flow/flow.mk layout-picture` | `runs/layout.png` from the flow's final picture of the routed chip (ImageMagick) |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

Tools the project needs, all on the machine: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5, Icarus Verilog 13,
KLayout with the kit's decks, Python 3 (standard library only), and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`, with its SRAM and I/O libraries).

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking, resets and test plan |
| `doc/interface.rst` | pads, SPI protocol, register map, CM word formats, request ordering |
| `doc/design_review.rst` | the review of the plan: failing cases, fixes and the runs that cover them |
| `doc/integration.rst` | integration notes: power-up, clocks, bus timing, board loads, scan, views |
| `doc/pinmap.rst` | the pad-to-package map, generated by `scripts/pinmap.py` |
| `rtl/` | SystemVerilog, one module per file; `colesberg_chip` is the top |
| `tb/` | the top-level testbench, SRAM simulation models and `tb/pending` |
| `model/` | the Python reference model and the case generator for `tests/cases/` |
| `constraints/` | SDC for the functional, scan-shift and scan-capture modes |
| `flow/` | the flow: `config.mk` by stage, `flow.mk`, and the Tcl library in `flow/colesberg/` |
| `scripts/` | own checks: floorplan, LCLK tree, scan shift, targets, depths, four-state reset |
| `signoff/` | the `signoff` configuration and the specification's limits |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
