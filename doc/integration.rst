===============================
Colesberg-TST integration notes
===============================

Colesberg-TST is a four-port STS-12 VT1.5 cross-connect in IHP SG13G2, a die of
2584.8 x 3900 um with 96 pads, packaged in the 100-pin TQFP of the part that it replaces. On a
DS1 line card it takes four ingress STS-12 buses timed by ``lclk``, switches them in a core
timed by ``cclk`` under a map loaded over SPI, and drives four egress buses with the forwarded
clock ``egr_clk``. These notes are for the board, test and package engineers. The pads,
registers and bus timing are specified in the Colesberg-TST interface document, the package
pins in the Colesberg-TST pad-to-package map, and the function in the Colesberg-TST
specification.

Measured figures name the run that made them. Unless stated otherwise they come from run
``2026-12-24_signoff_clean_checkout``, a ``make signoff`` from a clean checkout of the frozen
RTL, and they must be taken again from the release run.

Supplies
========

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. Sign-off covers VDD from
1.08 to 1.32 V and IOVDD from 3.0 to 3.6 V, the range of the kit's pad corners. There are four
VDD/VSS pairs, one on each side, and five IOVDD/IOVSS pairs (one on the west, north and south
sides and two on the east side, which carries the 34 egress outputs). Every pair must be bonded.

The chip asks for no supply order of its own. ``rst_n`` must be held low until both supplies are
within range and ``cclk`` and ``lclk`` are running.

Clocks
======

=============  ============  ================================================================
Clock          Frequency     Source and requirement
=============  ============  ================================================================
``cclk``       103.68 MHz    the card's timing source, exactly 4/3 of ``lclk``, phase free
``lclk``       77.76 MHz     the ingress bus clock, times the ingress and the egress buses
``spi_sclk``   up to 10 MHz  the host, mode 0, idle low, runs only during transfers
``egr_clk``    77.76 MHz     output: ``lclk`` forwarded through an output pad, not inverted
=============  ============  ================================================================

``cclk`` and ``lclk`` must come from one timing source. Their phase may be anything and may
wander, but the 4/3 ratio must be exact, since the alignment FIFOs absorb skew and phase only,
not a frequency offset. The constraints reserve 3% of each period for setup and 50 ps for hold
as clock uncertainty, and the board's jitter must fit in it. All three input clocks are treated
as asynchronous to each other.

The LCLK tree reaches every ``lclk`` register 2.954 ns after the pad at the slow corner, with
0.451 ns of skew (0.191 ns at the fast corner), against the specification's 3.5 ns and 0.6 ns
(run ``2026-12-24_signoff_clean_checkout``, measured by ``scripts/lclk_tree.tcl`` on sign-off's
extraction).

Power-up and reset
==================

1. Ramp VDD and IOVDD with ``rst_n`` low, and start ``cclk`` and ``lclk``.
2. Hold ``rst_n`` low for at least 16 LCLK cycles (206 ns) with both clocks running. While it
   is low, ``egr_fp`` is low, ``egr_data`` is 0x00, ``irq_n`` is high and ``spi_miso`` is 0
   whenever ``spi_cs_n`` is low. ``egr_clk`` follows ``lclk`` throughout.
3. Release ``rst_n``. The first SPI transfer is taken if ``spi_cs_n`` falls at least 50 ns
   after ``rst_n`` rises. ``spi_cs_n`` must stay high for at least 200 ns between transfers.
4. The core timing locks to the first ``ing_fp`` that it captures, and ``egr_fp`` then appears
   2212 LCLK cycles after each ``ing_fp`` (two rows plus a fixed 20 cycles and half the FIFO
   depth of 64). Each port locks at the next frame start it finds in its skew window, which
   STATUS.TIMING_LOCK and the LOCK register show. The egress ports send the idle byte until
   three core rows after the lock.
5. Load the map, swap the pages and set CTRL.MAP_EN as the interface document describes in
   section Map load and page swap. Until then every egress tributary carries the idle byte,
   because the CM pages hold random data after power-up.

At 10 MHz the map load takes about 5.3 ms and the swap at most about 0.14 ms, so traffic flows
within about 6 ms of ``rst_n`` rising.

The soft core reset (COMMAND.CORE_RST) and the soft line reset (COMMAND.LINE_RST) need no
length from the host. Each runs for a fixed time inside and shows as busy in STATUS until it
has been released in every domain. Their effects and lengths are given in the specification,
section Resets.

Line buses
==========

Both buses are timed by ``lclk`` at its pad. Ingress data and ``ing_fp`` must be valid from
1.0 ns to 5.8 ns after the rising edge of ``lclk``. The egress data and ``egr_fp`` are launched
on the rising edge of ``lclk`` and meet a receiver that samples on the next rising edge of
``egr_clk`` with 5.1 ns setup and 1.0 ns hold, into 10 pF. Each ingress port may lead or lag
``ing_fp`` by up to 29 LCLK cycles at the built FIFO depth of 64 (specification, section
Alignment FIFO and skew window).

The margins below were measured in functional mode at every corner, in run
``2026-12-24_signoff_clean_checkout``, on sign-off's extraction with 5% OCV. The worst corner
is given.

==========================  ===========================  =========  =====================
Path                        Requirement                  Margin     Corner, pin
==========================  ===========================  =========  =====================
Ingress setup               valid 5.8 ns after ``lclk``  +2.314 ns  slow, ``ing_data[12]``
Ingress hold                held 1.0 ns after ``lclk``   +0.459 ns  slow, ``ing_data[17]``
Egress setup                5.1 ns before ``egr_clk``    +0.575 ns  slow, ``egr_data[21]``
Egress hold                 1.0 ns after ``egr_clk``     +0.149 ns  fast, ``egr_data[7]``
``spi_mosi`` setup          valid 40 ns after the        +5.818 ns  slow
                            falling edge
``spi_cs_n`` to the shift   valid 40 ns after the        +4.214 ns  slow
logic                       falling edge
``spi_cs_n`` hold           held 0 ns                    +0.309 ns  fast
``spi_miso`` setup          40 ns before the rising      +0.318 ns  slow
                            edge at the master
``irq_n``                   9.6 ns from its register     +0.718 ns  slow
==========================  ===========================  =========  =====================

The hold margins of both buses are small, and the card must not eat them. On the egress side
the margin is taken at the chip's pins, so an ``egr_clk`` trace that is longer than the data
traces reduces the receiver's hold by the difference. On the ingress side the 1.0 ns minimum is
fixed while the chip's own delay grows at the slow corner. ``spi_miso`` and ``irq_n`` were
measured into 10 pF in that run, and the constraints now assume 8 pF on both.

Board loads
===========

===============================================  ======  ======================================
Pins                                             Load    Note
===============================================  ======  ======================================
``egr_data[31:0]``, ``egr_fp``, ``egr_clk``      10 pF   ``sg13g2_IOPadOut30mA``
``spi_miso``                                     8 pF    ``sg13g2_IOPadTriOut30mA``, one host
                                                         pin and a short trace
``irq_n``                                        8 pF    ``sg13g2_IOPadOut16mA``, one host pin
                                                         and a short trace
every input                                      n/a     modelled as driven by
                                                         ``sg13g2_buf_4``
===============================================  ======  ======================================

The kit rates the output pads for 2.1 to 9.7 pF, although their delay tables reach 15 pF
(16 mA) and 30 pF (30 mA). Sign-off holds the pad pins that face the board to the tables'
range and does not judge their slew. ``irq_n`` drives both levels, so it cannot be wired
with the interrupt outputs of other parts. ``spi_miso`` is high-impedance while ``spi_cs_n``
is high, so several slaves may share the MISO line.

PAGE_SEL across a shelf
=======================

``page_sel`` lets every chip of a shelf swap its pages in the same frame. Each chip samples the
pin once a frame, at the start of its core row 6, and takes a change of level (either way) as
one swap request. The shelf controller works as follows.

- Set CTRL.PAGE_SRC to 1 on every chip, load every chip's standby pages and check that
  IRQ_STATUS.REFUSED stayed 0.
- Check STATUS.TIMING_LOCK on every chip. A chip whose timing is not locked does not sample the
  pin and would swap a frame or more later than the others.
- Change ``page_sel`` only within ingress rows 0 to 3, that is within 4320 LCLK cycles (55.6 us)
  after ``ing_fp``. A change outside that window may be taken a frame later by some chips.
- About 70 us after the sample, read STATUS on every chip: SWAP_PENDING must be 0 and the two
  page bits must have changed.

Every chip of a shelf must see the same ``ing_fp`` timing, as it does when the shelf shares one
timing source. A ``rst_n`` with ``page_sel`` high starts no swap. The pin enters a two-flop
synchronizer and has no timing relation to any clock.

Scan test
=========

Scan is entered with ``test_mode`` high. Every asynchronous reset then comes from ``rst_n``, the
``spi_cs_n`` reset is off and the clock gates are open. ``scan_en`` high selects shift. The
three clock pads run at 25 MHz (40 ns) during shift, each clocking only its own chains, and
``rst_n`` must be held high. ``egr_clk`` still forwards ``lclk``.

========  ============  =============================  =============================  ========
Chains    Clock         Scan inputs                    Scan outputs                   Length
========  ============  =============================  =============================  ========
0 to 9    ``cclk``      ``ing_data[0]`` to ``[9]``     ``egr_data[0]`` to ``[9]``     270, 271
10 to 14  ``lclk``      ``ing_data[10]`` to ``[14]``   ``egr_data[10]`` to ``[14]``   566, 567
15        ``spi_sclk``  ``ing_data[15]``               ``egr_data[15]``               71
========  ============  =============================  =============================  ========

The chain lengths are those of run ``2026-12-24_signoff_clean_checkout``, in which
``scripts/scan_shift.sh`` flushed a pattern through every chain of the routed netlist. The MISO
register, clocked on the falling edge, is in no chain. A full load takes 567 shifts (22.7 us).
The flow writes the order of each chain to ``3_scan_chains.txt`` among its reports.

The tester drives the scan inputs at most 10 ns after the rising edge of the chain's clock and
samples the scan outputs with 10 ns of setup, as the shift constraints assume. In shift mode
the setup margin was +0.639 ns and the hold margin -0.171 ns (``spi_mosi`` into the SPI shift
register at the fast corner, with the tester's input taken as changing at the clock edge), in
run ``2026-12-24_signoff_clean_checkout``.

No test patterns are delivered. Capture with ``test_mode`` high has no timed mode of its own,
and in capture the open clock gates rewrite every FIFO entry, so FIFO contents are lost.

Power
=====

On the bench's workload (full load on all four ports with multicast and a page swap), the chip
draws 171.2 mW at the typical corner: 77.1 mW in the pads, 48.6 mW in the SRAMs and 22.5 mW in
the clock trees (run ``2026-12-24_signoff_clean_checkout``). The activity comes from a
simulation without cell delays, so glitch power is left out. The SRAM share rests on the kit's
SRAM Liberty at the typical corner.

The static drop on the same workload is 0.443% (5.31 mV) on VDD and 0.366% (4.39 mV) on VSS,
against the specification's 3% (same run). The analysis takes ideal supplies at the four VDD and
four VSS pads and leaves out the pads' own current, and IOVDD and IOVSS are not analysed.

Hand-off views
==============

``make views`` writes the hand-off views into ``build/views`` from the final routed database of
the flow, so the flow must have run to GDS first.

=====================================  ==========================================================
File                                   Contents
=====================================  ==========================================================
``colesberg_chip.gds``                 the chip with seal ring and fill, the layout that
                                       sign-off's DRC and LVS read
``colesberg_chip.lef``                 abstract of the chip: outline, pins on the bond pads,
                                       obstructions
``colesberg_chip_<corner>.lib``        timing model of the chip in functional mode, at the slow,
                                       typical and fast corners, without the board's driving cell
``colesberg_chip.v``                   final netlist without supply pins
``colesberg_chip.pg.v``                final netlist with supply pins, for power-aware
                                       simulation and LVS
``colesberg_chip_<corner>.spef``       parasitics at the slow and fast corners: sign-off's
                                       extraction when it is newer than the database, else the
                                       same extraction run again
``colesberg_chip_<mode>.sdc``          the constraints of the ``func`` and ``shift`` modes
=====================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
pad-to-package map is generated from the same database by ``scripts/pinmap.py``. The views have
not yet been built from a signed-off database.

What is signed off
==================

Colesberg-TST is not signed off. Run ``2026-12-24_signoff_clean_checkout`` rebuilt the chip
from a clean checkout and passed 23 of sign-off's checks, among them DRC (0 violations of 863
rules and density), LVS, gate-level simulation, equivalence of the final and the synthesized
netlists, clock-domain crossings, power and static drop, and the project's own checks (scan
shift, four-state reset, LCLK tree, targets). Setup is met in both modes at every corner
(+0.318 ns in functional mode, +0.639 ns in shift mode).

These items were open in that run:

- Hold: -0.131 ns (functional, slow), -0.002 ns (functional, fast) and -0.171 ns (shift,
  fast), on at most 4 endpoints in any mode and corner.
- Port-register skew in shift mode: 1.506 ns against 1.2 ns, on one ``cclk`` register at the
  end of a scan chain.
- Slew on 7 pins at the slow corner (worst 2.715 ns against 2.507 ns), and the ``spi_miso`` pad
  pin at 10.35 pF against 10 pF. That run still loaded ``spi_miso`` with 10 pF.
- The routing top layer, which counts the 78 signal ports on the TopMetal2 bond pads. No signal
  wire leaves Metal5.
- The match of the final netlist's registers to the RTL, whose cause was not found.

Sign-off also leaves these out, as its notes on that run say:

- DRC and LVS treat the SRAMs, the pad cells, the corner and filler cells and the bond pads as
  the kit's black boxes.
- Extraction is nominal, and its slow and fast corners scale the capacitance by 1.12 and 0.88.
- The SRAM timing at the fast corner uses the kit's fast SRAM model, which is characterized at
  -55 C rather than the corner's -40 C.
- The antenna check skips the inputs of the output pads and the bond pads, for want of their
  gate areas.

Capture with ``test_mode`` high, the supply order and the package have not been analysed.
