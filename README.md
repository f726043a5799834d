# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs and about 32,000 placed standard cells
(fill aside).

![Placed chip](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit bb5808d: later RTL changes need a
reason from a report, a review or a failing test. The die is 2584.8 x 3900 um
(10,080,720 um2, 10.08 mm2), with a core of 1804.8 x 3118.5 um set for 52% routed
utilization. The bench passes with every one of the 1344 VT1.5 delivered. The fourth routed
run (commit cfa848c, `runs/2026-12-24_fourth_route.rst`) meets setup in both modes at every
corner and the LCLK targets; hold in shift mode, clock-pin slew, slew and capacitance on a
few nets, the spi_miso pad's load, the routing top layer (ports on the bond pads) and DRC
stay open, each listed with its figure in `tb/pending`.

## Targets and measured results

Figures come from the bench at commit bb5808d and from the partial sign-off of the fourth
routed run (`runs/2026-12-24_fourth_route.rst`), unless a row names another run. SRAM timing
rests on the kit's Liberty at each corner.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.144 ns (func), +0.123 ns (shift) | met |
| Hold | slow and fast corners | -0.039 ns (func, fast, an SRAM address), -0.989 ns (shift, slow, ing_fp) | open |
| Ingress input delay | 5.8 ns max, 1.0 ns min | met in functional mode (sign-off slack) | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | +0.144 ns setup (worst path of the chip) | met |
| SPI input and output delay | 40 ns | MISO +0.378 ns setup | met |
| LCLK insertion from the pad | at most 3.5 ns | 3.027 ns, slow corner, flow extraction (`scripts/lclk_tree.tcl` method) | met |
| LCLK skew | at most 0.6 ns | 0.242 ns, slow corner, flow extraction | met |
| Core utilization | 52% | 52.0% routed on the third routed run, which set the outline | met |
| Static IR drop | 3% per rail | 0.43% VDD, 0.38% VSS on the workload at the typical corner (third routed run) | met |
| Scan | at least 8 chains | 16 chains; a pattern flushes through every chain of the routed netlist (third routed run) | met |
| DRC / LVS | clean | LVS 28 of 28 and DRC density open on the third routed run; the fourth's decks are in `runs/` | open |
| Die | height set by the pad columns | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: bench and mutants by `signoff`, unit tests, model check, SRAM model check, four-state reset simulation, flow to placement with its checks, `signoff --early` |
| `make sim` | every bench run with Verilator, with a summary line |
| `make depths` | the skew and workload runs at ALIGN_DEPTH 24 and 48 |
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/flow` |
| `make signoff` | the whole flow to GDS, a full `signoff` run and the own checks on the layout (scan shift, four-state reset, LCLK tree, targets), with a summary in `build/signoff/summary.txt` |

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
