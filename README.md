# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs and 32,740 placed standard cells
(fill aside).

![Routed chip](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit bb5808d: later RTL changes need a
reason from a report, a review or a failing test. The die is 2584.8 x 3900 um
(10,080,720 um2, 10.08 mm2), with a core of 1804.8 x 3118.5 um set for 52% routed
utilization. A full `make signoff` from a clean checkout (commit 266494a, run
`runs/2026-12-24_signoff_clean_checkout.rst`) rebuilt the chip to a sealed and filled GDS and
passed 23 checks, among them DRC, LVS, gate-level simulation, equivalence, crossings, power
and IR drop, and the own checks (scan shift, four-state reset, LCLK tree, targets). Setup is
met in both modes at every corner. Open, each with its figure in `tb/pending`: hold on a few
endpoints (down to -0.171 ns), one port register's clock skew in shift mode, slew on 7 pins
and the spi_miso pad's load, the routing top layer (ports on the bond pads) and the RTL
match, which failed in that run because it was not listed yet.

## Targets and measured results

Figures come from the bench at commit bb5808d and from the clean-checkout sign-off run
(`runs/2026-12-24_signoff_clean_checkout.rst`, recorded in `runs/signoff.csv`). SRAM timing
rests on the kit's Liberty at each corner.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.318 ns (func), +0.639 ns (shift), TNS 0 | met |
| Hold | slow and fast corners | -0.131 ns (func, slow), -0.002 ns (func, fast), -0.171 ns (shift, fast); at most 4 endpoints | open |
| Ingress input delay | 5.8 ns max, 1.0 ns min | no ingress path misses in functional mode | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | +0.575 ns setup (egr_data[21]) | met |
| SPI input and output delay | 40 ns | MISO +0.318 ns setup; spi_mosi hold -0.171 ns in shift mode only | met in functional mode |
| LCLK insertion from the pad | at most 3.5 ns | 2.954 ns, slow corner (`scripts/lclk_tree.tcl`, sign-off extraction) | met |
| LCLK skew | at most 0.6 ns | 0.451 ns slow, 0.191 ns fast | met |
| Core utilization | 52% | 52.2% routed | met |
| Static IR drop | 3% per rail | VDD 0.443%, VSS 0.366% on the workload at the typical corner | met |
| Scan | at least 8 chains | 16 chains (270 to 567 flops); a pattern flushes through every chain of the routed netlist | met |
| DRC / LVS | clean | DRC 0 (863 rules and density), LVS 28 of 28 on the sealed and filled GDS | met |
| Die | height set by the pad columns | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

The workload's power at the typical corner is 171 mW (77 mW in the pads, 49 mW in the SRAMs).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: bench and mutants by `signoff`, unit tests, model check, SRAM model check, four-state reset simulation, flow to placement with its checks, `signoff --early` |
| `make sim` | every bench run with Verilator, with a summary line |
| `make depths` | the skew and workload runs at ALIGN_DEPTH 24 and 48 |
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/flow` |
| `make signoff` | the whole flow to GDS, a full `signoff` run and the own checks on the layout (scan shift, four-state reset, LCLK tree, targets), with a summary in `build/signoff/summary.txt` |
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
| `rtl/` | SystemVerilog, one module per file; `colesberg_chip` is the top |
| `tb/` | the top-level testbench, SRAM simulation models and `tb/pending` |
| `model/` | the Python reference model and the case generator for `tests/cases/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the flow: `config.mk` by stage, `flow.mk`, and the Tcl library in `flow/colesberg/` |
| `scripts/` | own checks: floorplan, LCLK tree, scan shift, targets, depths, four-state reset |
| `signoff/` | the `signoff` configuration and the specification's limits |
| `runs/` | the runs table, run records, report excerpts and the layout picture |
