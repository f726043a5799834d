# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs, some 33,000 instances in all
(fill aside).

![Routed chip](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit bb5808d: later RTL changes need a
reason from a report, a review or a failing test. The die is 2584.8 x 3900 um
(10,080,720 um2, 10.08 mm2), with a core of 1804.8 x 3118.5 um set for 52% routed
utilization. The latest full `make signoff`, from a clean checkout of commit beee270 with an
empty build folder and HOME (the release run, `runs/2026-12-24_signoff_release.rst`),
rebuilt the chip through the ECO stage to a sealed and filled GDS. Setup and hold are met in
both modes at every corner, the RTL match passes (every register proved but one point on
random runs), LVS passes, and so do bench, mutants (30 of 30), gate-level simulation,
equivalence, crossings, power, IR drop and DRC. Open, each with its figure in `tb/pending`: one
register's clock-pin slew at the typical corner (188 ps against 150), two clock-tree roots
with a fanout of 16 (at most 8) and one net over the antenna ratio (240 against 200). That
run also failed its rtl and slack rows, because they were still listed as open when it
started and both passed; they are no longer listed.

## Targets and measured results

Figures come from the bench at commit bb5808d and from the release run (clean checkout of
commit beee270, `runs/2026-12-24_signoff_release.rst`) unless a row names another run. SRAM
timing rests on the kit's Liberty at each corner; the fast corner uses the kit's -55 C SRAM
view.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.476 ns (func, egr_data[21]), +0.579 ns (shift) | met |
| Hold | every corner, both modes | +0.213 ns slow, +0.101 ns typical, +0.041 ns fast (SRAM address pins) | met |
| Ingress input delay | 5.8 ns max, 1.0 ns min | setup +1.753 ns, hold +0.582 ns (`2026-12-24_signoff_dev`) | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | setup +0.476 ns, hold +0.179 ns fast (hold from `2026-12-24_signoff_dev`) | met |
| SPI and interrupt outputs | 40 ns, 8 pF | spi_miso +0.661 ns, irq_n +1.168 ns (`2026-12-24_signoff_dev`) | met |
| Clock-pin slew | at most 150 ps at typical | 188.45 ps on one register of 5632 | open |
| Port-register skew | at most 1.2 ns | met in both modes | met |
| Fanout | at most 8 | 16 on two clock-tree roots (CM write-data gates) | open |
| Antenna | ratio at most 200 | 240.01 on one net (net19390, Metal3) | open |
| LCLK insertion and skew | at most 3.5 ns and 0.6 ns | own check `scripts/lclk_tree.tcl` of the release run had not run when this was written; 2.954 and 0.451 ns in `2026-12-24_signoff_clean_checkout` | see run |
| Core utilization | 52% | 52.2% routed (`2026-12-24_signoff_clean_checkout`) | met |
| Static IR drop | 3% per rail | ir check passed in the release run; VDD 0.443%, VSS 0.366% in `2026-12-24_signoff_clean_checkout` | met |
| Scan | at least 8 chains | 16 chains, every chain flushed on the routed netlist (`2026-12-24_signoff_dev`) | met |
| DRC / LVS | clean | DRC passed (3 of 3 items), LVS 28 of 28 | met |
| Die | fixed outline | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

The workload's power at the typical corner was 171 mW in `2026-12-24_signoff_clean_checkout`
(77 mW in the pads, 49 mW in the SRAMs).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: bench and mutants by `signoff`, unit tests, model check, SRAM model check, four-state reset simulation, flow to placement with its checks, `signoff --early` |
| `make sim` | every bench run with Verilator, with a summary line |
| `make depths` | the skew and workload runs at ALIGN_DEPTH 24 and 48 |
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/flow` |
| `make signoff` | the whole flow to GDS (with the ECO stage on the routed database), a full `signoff` run, the own checks on the layout (scan shift, four-state reset, LCLK tree, targets), the hand-off views and the pin map, with a summary in `build/signoff/summary.txt` |
| `make views` | hand-off views of the final layout in `build/views` (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) and their check |
| `make pinmap` | `doc/pinmap.rst` from the final layout |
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
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the flow: `config.mk` by stage, `flow.mk`, and the Tcl library in `flow/colesberg/` |
| `scripts/` | own checks: floorplan, LCLK tree, scan shift, targets, depths, four-state reset |
| `signoff/` | the `signoff` configuration and the specification's limits |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
