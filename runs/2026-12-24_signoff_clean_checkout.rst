Full sign-off from a clean checkout
===================================

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 266494a, with an
empty ``build/`` and an empty HOME, on 8 cores, 06:08 to 08:37. The flow rebuilt everything
from synthesis to the sealed and filled GDS (2 h 20 min, of which 48 min went to repair on the
global routes and 20 min to the fill). While the flow ran, the clone was brought forward to
commit d27940d, which differs from 266494a only in ``tb/pending``, ``README.md`` and ``runs/``,
so the signoff run read the open list of d27940d. The RTL is the frozen RTL of commit bb5808d.
Both modes, all three corners, sign-off's own extraction. ``lock`` is N/A in this run, since a
clone outside the project's folder has no specification lock beside it; CI compares it.

Verdict
-------

::

  SIGNOFF FAIL colesberg (not signed off): 23 passed; failed: rtl; open: routing, slack,
  clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
  PASS  scan_shift     16 chains (270 to 567 flops), a pattern flushes through each
  PASS  reset_4state   outputs known from LCLK cycle 4
  PASS  lclk_tree      insertion 2.954 ns, skew 0.451 ns (slow), 0.191 ns (fast)
  PASS  check_targets  routed utilization 52.22%, CM to egress bank 7 on all banks, 2212 LCLK

``rtl`` failed because it was not on the open list when the run started. With the row added
(commit after d27940d), ``signoff run --only rtl`` on the same clone reads ``OPEN``. Every
other failing item was on the list. ``record`` wrote ``runs/signoff.csv``.

Figures
-------

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Setup WNS, slow, func / shift          +0.318 ns / +0.639 ns, TNS 0
Hold WNS, func: slow / typ / fast      -0.131 / -0.063 / -0.002 ns (at most 3 endpoints)
Hold WNS, shift: slow / typ / fast     -0.131 / -0.165 / -0.171 ns (at most 4 endpoints)
Global-route overflow                  0
Router violations, DRC, LVS            0, 0 (863 rules and density), 28 of 28
Die, core                              2584.8 x 3900 um (10.08 mm2), 1804.8 x 3118.5 um
Placed cells, cell area                32,740 cells, 0.679 mm2 (macros 2.260 mm2)
Power, workload, typical               171.2 mW (pads 77.1, macros 48.6, clock 22.5)
Static IR drop, typical                VDD 0.443% (5.31 mV), VSS 0.366% (4.39 mV)
Clock-pin slew, typical                75 ps at worst
LCLK insertion and skew, slow          2.954 ns and 0.451 ns
Wire length                            2.49 m, 215,953 vias
=====================================  =============================================

Worst paths
-----------

Setup at the slow corner, functional mode: the worst five are ports or SRAM reads::

  +0.318  spi_miso_core$_DFF_NN0_ to spi_miso
  +0.575  egr_data_core[21]$_DFF_PN0_ to egr_data[21]
  +0.718  irq_n_core$_DFF_PN1_ to irq_n
  +0.817  egr_data_core[20]$_DFF_PN0_ to egr_data[20]
  +1.037  u_core.eb0.u_macro to u_core.eb0.rd_data[31]$_DFF_P_

Open items, with the tool's lines
---------------------------------

::

  fail hold/func/slow_1p08V_125C: -0.13134 ns, u_core.eb0.rd_en$_DFF_PN0_/Q to
       u_core.eb0.rd_addr[9]$_DFF_P_/SCD; 3 of 12445 endpoints miss, by 0.1575 ns in all
  fail hold/shift/fast_1p32V_m40C: -0.171 ns, spi_mosi to
       u_core.u_spi_slave.shift_in[0]$_DFF_PN0_/D; 3 of 12429 endpoints miss
  fail port_skew/shift/slow_1p08V_125C/cclk: 1.5055 ns (at most 1.2),
       u_core.eb3.rd_addr[8]$_DFF_P_/CLK at 4.31, mean 2.804; 1 of 20 port registers over
  fail slew/func/slow_1p08V_125C: 7 pins over; worst _14956_/A 2.715 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: u_pad_spi_miso/pad 1.035e+04 fF (at most 1e+04)
  fail top_layer: 78 nets above Metal5: cclk on TopMetal2 at 1425.000 3795.000 um, ...
  fail registers: 2438 of 5556 registers' next states differ from the RTL

- Hold: a scan hop at the egress bank 0 address, an ingress-bank read address at the fast
  corner by 2 ps, and ``spi_mosi`` into the shift register in shift mode, where the tester's
  input has no delay. The bounded hold repair on the global routes left them.
- Port skew in shift mode: one cclk register that ends a scan chain (``eb3.rd_addr[8]``, on
  ``egr_data`` while scan shifts) is clocked 1.5 ns after the mean of the port registers.
- Slew: 7 pins at most 8% over, on long nets after detailed routing. The ``spi_miso`` pad pin
  carries the board's 10 pF and its own 0.35 pF, beyond the kit's tri-state tables.
- Routing top layer: the 78 items are the ports on the bond pads (TopMetal2). No signal wire
  leaves Metal5. The locked limit counts ports, which the requirements do not ask for.
- RTL match: 91 registers of the RTL have no partner in the final netlist (among them each
  FIFO's ``write_run`` and top count or Gray bits, and ``settle[0]`` of the SPI bridge), and
  the registers they feed stay unmatched or are reported to differ. The same check with the
  RTL's ``scan_en`` gate of the input registers taken out gave the same 2438 points, so that
  gate is not the cause. ``equiv`` (final against synthesized netlist) and ``gatesim`` (20 runs
  on both netlists) pass. The third routed run passed ``rtl`` with 6082 registers. The final
  netlist has 69 registers without an RTL partner, named after the output FIFOs' synchronizer
  inputs (``u_write_sync.d``) where the RTL has ``write_gray``, so the likely cause is how
  synthesis named the merged pointer registers; this was not verified, and the cause was not
  found in this session.

Weaknesses seen
---------------

- Mutant 22 (``u_spi_bridge.u_clocked_sync.q`` inverted) survives. It clears the SPI block
  flag about two CCLK cycles earlier after ``rst_n`` rises, and only a transfer whose first
  ``spi_sclk`` edge comes within those cycles sees the difference. The interface document leaves
  the outcome of a transfer that starts within 50 ns of ``rst_n`` rising free, so no bench run
  that keeps to it can catch the mutant. The check passes (29 of 30).
- Timing margins are small on the ports (+0.318 ns on ``spi_miso``).

Not run: ``make ci`` on this commit (CI runs it on landing).
