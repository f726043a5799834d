# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs, some 35,000 instances in all
(fill and decap aside).

![Routed chip](runs/layout.png)

**Status.** main holds the work toward release 1.3, a full-layer respin with the function and
register map of 1.2 and fewer SRAM accesses. Its sources already hold the 1.2 change as ordinary
RTL and bench (bit 5 of IRQ_STATUS and IRQ_EN are now scan flops), and `make signoff` builds it
as `colesberg`. Nothing of 1.3 is signed off yet; the figures below are still those of 1.2.
Release 1.2 (commit acd48fe) is **signed off**. It is a metal-only revision of
release 1.1 that adds an interrupt on corrected connection-memory words (IRQ_STATUS and IRQ_EN
bit 5, CM_CE) and reads REV 0x02. Its release run `2026-12-25_signoff_release_1_2`, one
`make signoff` from a clean checkout beside the project with sign-off's release bars, rebuilt
release 1.1 (its database equal to the 1.1 release's), read **SIGNOFF PASS** for it as
`colesberg` and **SIGNOFF PASS** for the change as `colesberg_eco`, in func, shift and capture
at every corner, with the lock and the recorded figures compared and every own check passed. The
change was wired from 17 spare cells in Metal1 to Metal5 and Via1 to Via4 alone: no cell was
added, removed, moved or resized, and every other layer of the GDS equals the rebuilt 1.1 GDS.
Release 1.1 (commit c1c1081) and release 1.0 (commit 76523a9) were signed off before it. The
die is 2584.8 x 3900 um (10.08 mm2), with a core of 1804.8 x 3118.5 um at 52.7% routed
utilization. **Open:** no test patterns are delivered, since no ATPG tool is on the machine,
and the two new flops are in no scan chain. The other known weaknesses are listed under
Release 1.2.

## Targets and measured results

Figures are those of `colesberg_eco` (release 1.2) in run `2026-12-25_signoff_release_1_2`
(`runs/2026-12-25_signoff_release_1_2.rst`) at commit acd48fe. SRAM timing rests on the kit's Liberty at each
corner; the fast corner uses the kit's -55 C SRAM view. Port margins are from
`scripts/port_margins.sh` on the run's layout and extraction.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CM_CE interrupt | set on a corrected ICM or ECM word, write-1 clear, enabled onto `irq_n` | bench run `cm_ce_irq` passes on the patched RTL and the release 1.2 netlist (gate-level) | met |
| Metal-only change | Metal1 to Metal5 and Via1 to Via4 only | 0 cells added, removed, moved or resized; 50 nets rerouted of 50 touched; 30 other layers equal to 1.1 | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.505 ns (func, egr_data[21]), +0.528 ns (shift and capture) | met |
| Hold | every corner, every mode | +0.149 ns slow, +0.089 ns typical, +0.032 ns fast (SRAM input pins) | met |
| Scan capture | 40 ns, tester inputs 1 to 10 ns, outputs 10 ns | setup +0.528 ns, hold +0.032 ns | met |
| Ingress input delay | 5.8 ns max, 1.0 ns min | setup +2.191 ns, hold +0.368 ns | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | setup +0.505 ns, hold +0.169 ns (fast) | met |
| SPI and interrupt outputs | 40 ns, 8 pF | spi_miso +0.570 ns, irq_n +1.180 ns | met |
| Clock-pin slew | at most 150 ps at typical | 88.9 ps worst | met |
| Port-register skew | at most 0.5 ns on lclk (func), 1.2 ns (test modes) | 0.841 ns cclk (shift, capture) worst | met |
| Fanout | at most 8 | 8 worst | met |
| Antenna | ratio at most 200 | no net over (sign-off); 2 SRAM-input nets at 208.4 and 208.5 under a stricter deck outside sign-off, as in 1.1 | met |
| LCLK insertion and skew | at most 3.5 ns and 0.6 ns | 2.874 ns and 0.396 ns at slow (`scripts/lclk_tree.tcl`) | met |
| Core utilization | 52% | 52.7% routed (spares included, decap and fill left out) | met |
| Spare cells | about 60 clusters | 72 clusters; 17 cells used by the change, 703 left | met |
| Static IR drop | 3% per rail | VDD 0.457% | met |
| Power, workload, typical | reported | 174.1 mW (77.1 mW pads, 48.6 mW SRAMs, 24.7 mW clock) | estimate |
| Scan | at least 8 chains | 16 chains, every chain flushed on the routed netlist | met |
| DRC / LVS | clean | DRC passed (3 of 3 items), LVS 28 of 28, for 1.2 and the rebuilt 1.1 | met |
| Die | fixed outline | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

The power figure is an estimate: its activity comes from a simulation without cell delays,
so glitch power is left out.

## Release 1.2

- Commit acd48fe, run `2026-12-25_signoff_release_1_2` (`runs/2026-12-25_signoff_release_1_2.rst`):
  SIGNOFF PASS for `colesberg_eco` (32 checks passed, `frozen`, `equiv`, the fault and the
  recorded figures among them) and for the rebuilt 1.1 (30 passed), in 3 h 09 min on 14 cores.
  Later commits change only documents, the run record and the pictures. Its record gives the patch cell by cell, the touched and rerouted nets, wire length by layer and
  a before-and-after table against 1.1, with a close-up of the patch
  (`runs/eco_closeup.png`).
- What changes: IRQ_STATUS bit 5 (CM_CE) is set in the cycle after a corrected ICM or ECM word
  is seen, under exactly the conditions in which its counter counts, and also with the counter
  saturated. Writing 1 clears it, and IRQ_EN bit 5 enables it onto `irq_n`. REV reads 0x02.
  Release 1.1 reads REV 0x01, with bit 5 reserved. `doc/interface.rst` gives the recovery
  sequence for a failing map page (mask CM_CE, load the standby page, swap, rewrite the new
  standby page, clear and unmask).
- How it is built: `rtl/` and `tb/` stay those of 1.1. The change is a patch
  (`eco/cm_ce_irq/rtl.patch`, `tb.patch`) that `make eco-src` applies to a copy in
  `build/eco/src`. The flow rebuilds 1.1, compares its tool versions, base layers and instances
  with `runs/2026-12-25_base_digest_release_1_1.txt`, and stops before any edit if they differ.
  `eco/cm_ce_irq/edit.tcl` then finds its nets by query on the 1.1 database and wires 15 spare
  gates and two spare `cclk` flops inside the incremental routing bracket
  (`flow/colesberg/metal_eco/`). Only the 50 touched nets are routed, in a scratch session where
  every other net is held as special wiring, and their wires are spliced back; an antenna
  check and the router's rule check over the patch's area follow, then the finish steps of 1.1.
  The patched RTL is synthesized alone with the 1.1 settings as the reference netlist.
- Sign-off: `signoff/colesberg_eco.toml` includes the locked `colesberg_eco.limits.toml`, which
  includes the base's limits. Its `[frozen]` check holds the base layers (every cell, its place
  and the fill), the clock tree, the pins and the outline, and keeps TopVia1 to TopMetal2
  unchanged; goals hold cells added, removed, resized and moved at 0 and nets rerouted at the
  touched count. `equiv` proves every point, the two spare flops included.
- `make signoff` signs off both configurations, and runs the own checks on each: scan shift,
  four-state reset, LCLK tree, targets, the hand-off views (those of 1.2), the pin map (equal
  to 1.1's), the spare table with the used spares, and the comparison of every layer outside
  Metal1 to Metal5 and Via1 to Via4 between the 1.2 GDS and the rebuilt 1.1 GDS.
- Known weaknesses:
  - The two new flops are in no scan chain, so IRQ_STATUS and IRQ_EN bit 5 are not observed by
    scan. Every chain still flushes.
  - Two of the clusters that the change uses stand in the SPI area, whose flops stay unused.
  - The ECO's development run read the held nets without their router patches and left one
    short and one spacing miss in the patch's area, which sign-off's routing and LVS checks
    found. The patches are now held too, and the router's own check of that area runs in the
    flow.
  - One of 20,586 RTL compare points rests on random cycles rather than a proof, and the
    netlists are compared with the test inputs at 0 only.
  - A stricter antenna deck, outside sign-off, marks the two nets into SRAM `eb1` at 208.4 and
    208.5 against 200, as in 1.1.
  - Sign-off does not count DRC markers inside the black-boxed pads, and skips the kit's
    optional extra DRC rules on a design over 10,000 cells.
- `doc/pinmap.rst`, `doc/integration.rst` (spare table, margins) and the specification's
  margins come from this run.

## Release 1.1

- Commit c1c1081, run `2026-12-25_signoff_release_1_1`: SIGNOFF PASS from a clean checkout with
  `--release` (30 checks passed, the specification's limits and the recorded figures among
  them). Its run record sets every figure beside release 1.0's. Later commits change only
  documents, tests, the port-margin script and the picture rule.
- To build it: `make signoff` on this branch rebuilds 1.1 from the unchanged `rtl/` and signs
  it off as `colesberg`, with its database in `build/flow/results/ihp-sg13g2/colesberg/base`.
  `make -f flow/flow.mk finish final-gds` builds it alone. Commit c1c1081 with
  `make signoff JOBS=8 SIGNOFF_RECORD=--release` in a clean clone (2 h 13 min on 12 cores) is
  the release run itself. `make base-compare RECORD=runs/2026-12-25_base_digest_release_1_1.txt`
  compares the tool versions, base layers and instances with the release.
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
- Its port margins were read with the kit's later cell Liberty, which put egress hold 8 ps
  below sign-off's figure (+0.161 against +0.169 ns). `scripts/port_margins.sh` now reads the
  flow platform's Liberty, as the flow and sign-off do.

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
| `make ci` | the test command that CI runs: bench, coverage and mutants by `signoff`, unit tests, model check, SRAM model check, four-state reset simulation, flow to placement with its checks, `signoff --early` |
| `make sim` | every bench run with Verilator, with a summary line |
| `make depths` | the skew and workload runs at ALIGN_DEPTH 24 and 48 |
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/flow` |
| `make signoff` | the whole flow to GDS, a full `signoff` run, the own checks (scan shift, four-state reset, LCLK tree, targets), the hand-off views, the pin map, the spare-cell table, the base digest and the stricter antenna probe; a summary in `build/signoff/summary.txt` |
| `make views` | hand-off views of the final layout in `build/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) and their check |
| `make pinmap` | `doc/pinmap.rst` from the final layout, compared with the committed map |
| `make spare-table` | the spare-cell tables of `doc/integration.rst` from the final layout |
| `make base-digest` | tool and kit versions and digests of the base layers and instances (`make base-compare RECORD=...` compares) |
| `make eco ECO_NAME=...` | a metal-only change (patches and an edit script in `eco/NAME/`) on a finished build, with the library in `flow/metal_eco.mk` and `flow/colesberg/metal_eco/` |
| `scripts/port_margins.sh` | worst margin of each port group in one mode, on a sign-off run's layout |
| `scripts/antenna_strict.sh` | the stricter antenna count on the final GDS, a probe outside sign-off |
| `make check-selftest` | every own check run on its bad inputs, after `make signoff` |
| `make -f flow/flow.mk layout-picture` | `runs/layout.png` from the flow's final picture (ImageMagick) |

### Earlier releases

Each release is built from its release commit in a clean clone, with an empty `build/` and
`HOME`. Its `lock` check passes only against the locked files of that release.

| Release | Commit | Command | Configuration |
|---|---|---|---|
| 1.2 | acd48fe | `make signoff JOBS=8` (1.1 rebuilt, then the metal-only change on it) | `colesberg` (1.1) and `colesberg_eco` (1.2) |
| 1.1 | c1c1081 | `make signoff JOBS=8` | `colesberg` |
| 1.0 | 76523a9 | `make signoff JOBS=8` | `colesberg` |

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
| `flow/` | the flow: `config.mk` by stage, `flow.mk`, `metal_eco.mk` for metal-only changes, and the Tcl library in `flow/colesberg/` |
| `scripts/` | own checks: floorplan, LCLK tree, scan shift, targets, depths, four-state reset |
| `signoff/` | the `signoff` configuration `colesberg` and the specification's limits |
| `eco/` | `src.mk`, which applies a metal-only change's patches to a copy of the sources |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
