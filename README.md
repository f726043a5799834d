# Colesberg-TST

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 telecom buses (8 bits at 77.76 MHz) are
aligned into a 103.68 MHz core, switched through four ingress banks, a 4x4 byte crossbar and
four egress banks under SEC-DED-protected connection memories with hitless page swaps, and
sent out on four egress buses with a forwarded clock. The chip is one flat IHP SG13G2 design:
96 pads in the previous part's order around twelve kit SRAMs, some 33,000 instances in all
(fill aside).

![Routed chip](runs/layout.png)

**Status: signed off.** Release 1.0 is commit 76523a9. One `make signoff` from a clean
checkout of that commit, with an empty build folder and HOME (run
`2026-12-24_signoff_release_1_0`, record in `runs/`), rebuilt the chip through the ECO stage
to a sealed and filled GDS and read **SIGNOFF PASS** (28 checks passed; lock, frozen, rebuilt,
levels, faults and record not applicable in that clone). The project's own checks, the
hand-off views and the pin map passed in the same run, and `tb/pending` is empty. The RTL is
frozen at commit bb5808d. The die is 2584.8 x 3900 um (10.08 mm2), with a core of
1804.8 x 3118.5 um at 52.3% routed utilization.

## Targets and measured results

Figures come from the release 1.0 run (clean checkout of commit 76523a9,
`runs/2026-12-24_signoff_release_1_0.rst`) and, for the function, from its bench. SRAM timing
rests on the kit's Liberty at each corner; the fast corner uses the kit's -55 C SRAM view.
Port margins were read on that run's layout and extraction by an own STA script.

| Target | Specification | Measured | State |
|---|---|---|---|
| Throughput, VT1.5 each way | 1344 | 1344 delivered, every byte checked (bench workload) | met |
| CM read to egress-bank write | at most 7 core cycles, equal for all banks | 7 on all four banks (bench) | met |
| Pad-to-pad delay | two rows plus a fixed pipeline | 2212 LCLK cycles in every frame (bench, ALIGN_DEPTH 64) | met |
| CCLK period | 9.645 ns, slow corner with OCV | setup +0.564 ns (func, egr_data[21]), +0.577 ns (shift) | met |
| Hold | every corner, both modes | +0.265 ns slow, +0.143 ns typical, +0.050 ns fast (SRAM address pin) | met |
| Ingress input delay | 5.8 ns max, 1.0 ns min | setup +1.561 ns, hold +0.630 ns | met |
| Egress output delay | 5.1 ns, 1.0 ns hold, 10 pF | setup +0.564 ns, hold +0.177 ns (fast) | met |
| SPI and interrupt outputs | 40 ns, 8 pF | spi_miso +0.661 ns, irq_n +1.132 ns | met |
| Clock-pin slew | at most 150 ps at typical | 75.1 ps worst of 5632 pins | met |
| Port-register skew | at most 0.5 ns on lclk (func), 1.2 ns (shift) | 0.237 ns lclk (func), 0.803 ns cclk (shift) | met |
| Fanout | at most 8 | 6 worst | met |
| Antenna | ratio at most 200 | no net over (sign-off); 3 SRAM-input nets at 208 to 216 under a stricter deck, see below | met |
| LCLK insertion and skew | at most 3.5 ns and 0.6 ns | 2.953 ns and 0.531 ns at slow (`scripts/lclk_tree.tcl`) | met |
| Core utilization | 52% | 52.3% routed | met |
| Static IR drop | 3% per rail | VDD 0.436%, VSS 0.389% | met |
| Power, workload, typical | reported | 171.7 mW (77.1 mW pads, 48.6 mW SRAMs, 23.0 mW clock) | estimate |
| Scan | at least 8 chains | 16 chains, every chain flushed on the routed netlist | met |
| DRC / LVS | clean | DRC passed (863 rules and density), LVS 28 of 28 | met |
| Die | fixed outline | 2584.8 x 3900 um (10.08 mm2), core 1804.8 x 3118.5 um | frozen |

The power figure is an estimate: its activity comes from a simulation without cell delays,
so glitch power is left out.

## Release 1.0

- Commit 76523a9, run `2026-12-24_signoff_release_1_0`: SIGNOFF PASS from a clean checkout.
  Later commits change only records and documents.
- Closed: function (bench, 30 of 30 mutants, gate-level simulation, RTL match, equivalence),
  timing in both modes at every corner, clocks, electrical limits, antenna, DRC, LVS, IR drop,
  power, the specification's goals, and the own checks.
- Open, and not in `tb/pending` because sign-off does not judge them: a stricter copy of the
  kit's antenna deck, which credits no driver's diffusion, marks three nets into SRAM `eb2`
  at ratios 216.0, 209.0 and 207.8 against 200; capture with `test_mode` high has no timed
  mode and no patterns are delivered; one of 20,580 RTL compare points rests on random cycles.
- Sign-off reads the SRAMs, pads, corner and filler cells and bond pads as black boxes in DRC
  and LVS, and its extraction is nominal with 1.12 and 0.88 capacitance scaling at the slow
  and fast corners.
- Hand-off views (`make views`) and `doc/pinmap.rst` were built from this run's database.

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
