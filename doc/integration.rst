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

These notes describe release 1.3.1, the RTL, constraints and floorplan of release 1.3 rebuilt
with an antenna diode beside every SRAM input that logic drives and every gate that an SRAM
drives. Release 1.3 is a full-layer respin with the pads, register map, REV (0x02) and pin
behaviour of release 1.2 and fewer SRAM accesses. Release 1.2 is a metal-only revision of
release 1.1 that adds the CM_CE interrupt. Release 1.1 has the RTL of release 1.0 and adds
spare cells, decap and the capture mode. Measured figures come from run
``2026-12-27_signoff_release_1_3_1``, the release run of 1.3.1, which passed sign-off under the
release bars on a layout built from an empty build folder.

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

The LCLK tree reaches every ``lclk`` register at most 3.156 ns after the pad at the slow
corner, with 0.524 ns of skew (0.264 ns at the fast corner), against the specification's
3.5 ns and 0.6 ns, as measured by ``scripts/lclk_tree.tcl`` on sign-off's extraction in run
``2026-12-27_signoff_release_1_3_1``.

Power-up and reset
==================

1. Ramp VDD and IOVDD with ``rst_n`` low, and start ``cclk`` and ``lclk``. Hold ``test_mode``
   and ``scan_en`` low: the ingress input registers take ``ing_data`` AND NOT ``scan_en`` in
   every mode, so ``scan_en`` high, tied or floating, turns every ingress byte into 0x00.
2. Hold ``rst_n`` low for at least 16 LCLK cycles (206 ns) with both clocks running. While it
   is low, ``egr_fp`` is low, ``egr_data`` is 0x00, ``irq_n`` is high and ``spi_miso`` is 0
   whenever ``spi_cs_n`` is low. ``egr_clk`` follows ``lclk`` throughout.
3. Release ``rst_n``. The first SPI transfer is taken if ``spi_cs_n`` falls at least 50 ns
   after ``rst_n`` rises. ``spi_cs_n`` must stay high for at least 200 ns between transfers.
4. The core timing locks to the first ``ing_fp`` that it captures, and ``egr_fp`` then appears
   2212 LCLK cycles after each ``ing_fp`` (two rows plus a fixed 20 cycles and half the FIFO
   depth of 64). Each port locks at the next frame start it finds in its skew window, which
   STATUS.TIMING_LOCK and the LOCK register show. The egress ports send the idle byte until
   three core rows after the lock. A port whose skew is below about 19 LCLK cycles
   (``K - 13`` at the depth of 64) locks one frame after the timing and sends the idle byte
   until the frame after the lock.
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

The margins below were measured in functional mode at every corner, on sign-off's layout and
extraction with 5% OCV, one corner to a session (``scripts/port_margins.sh`` on the layout of
run ``2026-12-27_signoff_release_1_3_1``). The worst corner is given.

==========================  ===========================  =========  =====================
Path                        Requirement                  Margin     Corner, pin
==========================  ===========================  =========  =====================
Ingress setup               valid 5.8 ns after ``lclk``  +3.013 ns  slow, ``ing_fp``
Ingress hold                held 1.0 ns after ``lclk``   +0.178 ns  slow, ``ing_data[16]``
Egress setup                5.1 ns before ``egr_clk``    +1.067 ns  slow, ``egr_data[21]``
Egress hold                 1.0 ns after ``egr_clk``     +0.118 ns  fast, ``egr_data[4]``
``egr_fp`` setup and hold   as the egress data           +2.049 ns  slow (hold +0.223 ns,
                                                                    fast)
``spi_mosi`` setup          valid 40 ns after the        +3.662 ns  slow
                            falling edge
``spi_cs_n`` to the shift   valid 40 ns after the        +3.815 ns  slow
logic                       falling edge
``spi_cs_n`` hold           held 0 ns                    +0.794 ns  fast
``spi_miso`` setup          40 ns before the rising      +0.576 ns  slow, 8 pF
                            edge at the master
``irq_n``                   9.6 ns from its register     +1.076 ns  slow, 8 pF
==========================  ===========================  =========  =====================

The hold margins of both buses are small, and the card must not eat them. On the egress side
the margin is taken at the chip's pins, so an ``egr_clk`` trace that is longer than the data
traces reduces the receiver's hold by the difference. On the ingress side the 1.0 ns minimum is
fixed while the chip's own delay grows at the slow corner.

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
0 to 9    ``cclk``      ``ing_data[0]`` to ``[9]``     ``egr_data[0]`` to ``[9]``     285, 286
10 to 14  ``lclk``      ``ing_data[10]`` to ``[14]``   ``egr_data[10]`` to ``[14]``   568, 569
15        ``spi_sclk``  ``ing_data[15]``               ``egr_data[15]``               71
========  ============  =============================  =============================  ========

The chain lengths are those of the release 1.3.1 layout (run ``2026-12-27_signoff_release_1_3_1``,
in which ``scripts/scan_shift.sh`` flushed a pattern through every chain of the routed netlist).
IRQ_STATUS and IRQ_EN bit 5 are scan flops in 1.3. The MISO register, clocked on the falling
edge, is in no chain. A full load takes 569 shifts (22.8 us).
The flow writes the order of each chain to ``3_scan_chains.txt`` among its reports.

The tester drives the scan inputs at most 10 ns after the rising edge of the chain's clock and
samples the scan outputs with 10 ns of setup, as the shift constraints assume. In shift mode
the setup margin is +1.077 ns (the ``irq_n`` output bound at the slow corner) and the hold margin
+0.013 ns (fast corner), with the tester's inputs also taken as changing at the clock edge.

Capture is a timed mode of its own: ``test_mode`` high, ``scan_en`` low and every clock at
40 ns. The tester changes its inputs between 1 ns and 10 ns after a clock edge and samples the
outputs 10 ns before the next edge. Every bus input is timed against ``lclk``, since with
``scan_en`` low it reaches only the ``lclk`` input registers. The SPI inputs are timed against
``spi_sclk`` and each egress pin against the clock of its chain, as in shift. The tester must
pulse one clock domain per capture, never both sides of a crossing, and hold ``rst_n`` high
through a capture, because ``rst_n`` then drives every asynchronous reset directly.

In run ``2026-12-27_signoff_release_1_3_1`` capture met setup by +1.077 ns and hold by +0.013 ns
at every corner. Its port margins (``scripts/port_margins.sh`` with the capture constraints) are
at least +0.178 ns of ingress hold at the slow corner and +1.580 ns of SPI input hold at the
fast corner.

No test patterns are delivered, since no ATPG tool is available. In capture the open clock
gates rewrite every FIFO entry, so FIFO contents are lost.

Power
=====

On the bench's workload (full load on all four ports with multicast and a page swap), the chip
draws an estimated 145.8 mW at the typical corner: 77.1 mW in the pads, 18.6 mW in the SRAMs
and 26.3 mW in the clock trees (run ``2026-12-27_signoff_release_1_3_1``; release 1.2 drew
174.1 mW). The activity comes from a simulation without cell delays, so glitch power is left
out. The SRAM share rests on the kit's SRAM Liberty at the typical corner and on sign-off's
treatment of the SRAM enable conditions, which charges a port enabled a fraction d of the cycles
d squared of its access energy. Counted by access, the SRAMs draw about 40 mW.

Decap fills the free row space ahead of detailed routing, apart from a few sites in each gap
and the SRAM pin channels, which are kept for hold buffers and antenna diodes. The
layout of run ``2026-12-27_signoff_release_1_3_1`` holds 109,549 decap cells (107,252
``sg13g2_decap_8`` and 2,297 ``sg13g2_decap_4``), about 3.8 nF between VDD and VSS at the typical corner, from an ngspice
run of the kit's cell netlists (``scripts/decap_cap.sh``). A metal-only change must remove
neither decap nor fill.

The static drop on the same workload is 0.320% (3.84 mV) on VDD and 0.266% (3.19 mV) on VSS,
against the specification's 3%. The analysis takes ideal supplies at the four VDD and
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
``colesberg_chip_<mode>.sdc``          the constraints of the ``func``, ``shift`` and ``capture``
                                       modes
=====================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The
pad-to-package map is generated from the same database by ``scripts/pinmap.py``. The views and
the map of release 1.3.1 were built from the database of run ``2026-12-27_signoff_release_1_3_1``,
and the views check read all 12 files back. The map equals that of release 1.2. Each Liberty
model is written in a session that loads only its own corner.

.. BEGIN spare cells, generated by scripts/spare_table.tcl. Edit the script, not this section.

Spare cells
===========

The layout holds clusters of spare cells for metal-only fixes. The inputs of every spare gate
are on its own tie-low cell and its output is open. The two flops of a cluster are sinks of the
local clock tree, with D tied low and RESET_B tied high, and are in no scan chain. A cluster's
centre is that of the box around its cells, in micrometres from the lower left corner of the
die.

The table is generated by ``scripts/spare_table.tcl`` from the final database of run
``2026-12-27_signoff_release_1_3_1``. The script stops with an error if a cluster is incomplete,
a tie cell is missing or a flop's clock does not lead through buffers, inverters and delay cells
to a clock pad.

=======  ==============  ===================================================================================  ==========
Cluster  Centre (um)     Cells                                                                                Flop clock
=======  ==============  ===================================================================================  ==========
0, 4     452.2, 965.8    2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 6     452.2, 1200.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 8     452.2, 1453.4   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 10    452.2, 1702.9   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 12    452.2, 1937.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 16    452.2, 2481.6   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 18    452.2, 2700.8   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
0, 20    452.2, 2935.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 4     702.2, 965.8    2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 6     702.2, 1200.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 8     702.2, 1453.4   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 10    702.2, 1702.9   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 12    702.2, 1937.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 16    702.2, 2481.6   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 18    702.2, 2700.8   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
2, 20    702.2, 2935.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 4     952.3, 965.8    2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 6     952.3, 1200.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 8     952.3, 1453.4   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 10    952.3, 1702.9   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 12    952.3, 1937.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 16    952.3, 2481.6   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 18    952.3, 2700.8   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
4, 20    952.3, 2935.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
5, 9     1077.1, 1578.2  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  spi_sclk
5, 10    1077.1, 1702.9  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  spi_sclk
6, 0     1202.4, 451.7   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 2     1202.4, 701.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 4     1202.4, 950.7   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 6     1202.4, 1200.2  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 8     1202.4, 1453.4  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 9     1202.4, 1578.2  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  spi_sclk
6, 10    1202.4, 1702.9  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  spi_sclk
6, 12    1217.3, 1952.4  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 14    1202.4, 2201.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 16    1217.3, 2451.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 18    1202.4, 2700.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 20    1202.4, 2950.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
6, 22    1202.4, 3203.6  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 1     1327.2, 576.5   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 3     1327.2, 825.9   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 5     1327.2, 1075.4  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 7     1327.2, 1328.7  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 9     1327.2, 1578.2  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 11    1327.2, 1827.6  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 13    1327.2, 2077.1  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 15    1327.2, 2326.6  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 17    1327.2, 2576.1  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 19    1327.2, 2825.6  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 21    1327.2, 3075.0  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
7, 23    1327.2, 3328.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 0     1452.5, 451.7   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 2     1452.5, 701.2   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 4     1452.5, 950.7   2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 6     1452.5, 1200.2  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 8     1452.5, 1408.0  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 12    1452.5, 1967.5  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 14    1452.5, 2201.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 16    1452.5, 2451.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 18    1452.5, 2700.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 20    1452.5, 2950.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
8, 22    1452.5, 3203.6  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  cclk
10, 8    1702.1, 1408.0  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
10, 12   1702.1, 1967.5  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
10, 14   1702.1, 2201.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
10, 16   1702.1, 2451.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
12, 8    1952.2, 1408.0  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
12, 12   1952.2, 1967.5  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
12, 14   1952.2, 2201.8  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
12, 16   1952.2, 2451.3  2 NAND2, 2 NOR2, 2 INV, 1 AND2, 1 MUX2, 1 A21OI, 1 BUF4, 2 DFRBP, 12 TIELO, 2 TIEHI  lclk
=======  ==============  ===================================================================================  ==========

In all, 70 clusters hold 700 gates, 140 flops and 980 tie cells, with a cell area of 20829.3 um2
(0.37% of the core area).

.. END spare cells

What is signed off
==================

Release 1.3.1 is signed off. Run ``2026-12-27_signoff_release_1_3_1`` built the chip from an
empty build folder and read SIGNOFF PASS under the release bars, with the lock and the recorded
figures compared, and the project's own checks passed in the same run: scan shift, four-state
reset, the reset synchronizer proof, LCLK tree, targets, power by group, views, pin map, spare
table, base digest, the stricter antenna probe, the SRAM access counts against their model, the
differential simulation against release 1.2 on every bench run and the IDLE case test. Setup is
met by +0.576 ns in functional mode and +1.077 ns in shift and capture, and hold by at least
+0.013 ns. Power is 145.8 mW against the goal of 164 mW, and the SRAMs 18.6 mW against 40 mW.

Release 1.3 passed sign-off in run ``2026-12-26_signoff_release_1_3`` with the same RTL and
constraints, but without the diodes at the SRAMs, and its GDS holds SRAM inputs at antenna
ratios up to 217.9 on the stricter count below, and up to 221 (above the 220 that may stand) as
reported for a clean build of its last commit. Release 1.3.1 replaces it.

Sign-off times no path through a flop's clear-to-output arc. The constraints carry an exception
with its reason for every such path that the design does not rely on (the fall of ``rst_n`` in
every mode; the clear arcs of the SPI registers that ``spi_cs_n`` clears and the fall through
each reset synchronizer's output flop in functional mode). Timed with clear arcs
(``make clear-arcs``) on the release layout, one path still misses: the soft line reset
register reaches the ``egr_fp`` pin through the clear of the ``egr_fp`` register 1.141 ns after
the egress budget at the slow corner, so a LINE_RST written in the cycle in which ``egr_fp`` is
high may cut that pulse short.

Release 1.2 is signed off. Run ``2026-12-25_signoff_release_1_2`` rebuilt release 1.1 from a
clean checkout, signed it off again, built the metal-only change on its database and signed
that off, both under the release bars and with the lock and the recorded figures compared. The
change's sign-off adds the frozen check (every cell, its place and the fill unchanged, the
clock tree, pins and outline unchanged, TopVia1 to TopMetal2 unchanged, no cell added, removed,
moved or resized) and a fault that takes the CM_CE set term out of the patched RTL, which the
bench catches. Every layer of the 1.2 GDS outside Metal1 to Metal5 and Via1 to Via4 equals the
rebuilt 1.1 GDS, and its base digest equals the 1.1 record. Setup is met by +0.505 ns in
functional mode and +0.528 ns in shift and capture, and hold by at least +0.032 ns.

Release 1.1 (commit c1c1081) was signed off before it. Run ``2026-12-25_signoff_release_1_1`` rebuilt the
chip from a clean checkout and read SIGNOFF PASS under the release bars, with 30 checks passed,
among them the comparison with the specification's limits, DRC and density, LVS, antenna,
gate-level simulation, the RTL match, equivalence of the final and the synthesized netlists,
clock-domain crossings, clocks, electrical limits, power, static drop and the comparison of the
main figures with the recorded ones. The project's own checks (scan shift, four-state reset,
LCLK tree, targets), the views check, the pin map, the spare-cell table and the base digest
passed in the same run. Setup is met in all three modes at every corner (+0.505 ns in
functional mode, +0.548 ns in shift and capture), and hold by at least +0.032 ns. Release 1.0
(commit 76523a9, run ``2026-12-24_signoff_release_1_0``) was signed off before that.

The SRAM LEFs carry none of the metal inside the macros, and the kit's antenna deck credits a
driver's diffusion whatever metal joins it to the gate, so neither sign-off's antenna check nor
the kit's deck sees a net that reaches an SRAM input on Metal3 with its driver joined only
higher up. The flow therefore places an antenna diode in the row nearest to every SRAM input
that logic drives and beside every gate that an SRAM drives, before global routing, and stops
if any such pin is left without one. A stricter copy of the kit's deck, in which a driver or a
diode protects a gate only from the metal layer that joins it and the macros' own metal and
gates count, marks no SRAM input on the release 1.3.1 layout and two gates of one logic cell at
200.2 against 200 (``scripts/antenna_strict.sh``, which fails above 220). The sign-off tool's
notes for this kit let such a count stand up to 220.

Sign-off also leaves these out, as its notes on that run say:

- DRC and LVS treat the SRAMs, the pad cells, the corner and filler cells and the bond pads as
  the kit's black boxes. DRC does not count the 1,206 markers inside them where a bond pad
  meets its I/O cell.
- The kit's optional extra DRC rules were not run, as sign-off leaves them out for a design of
  over 10,000 cells.
- Extraction is nominal, and its slow and fast corners scale the capacitance by 1.12 and 0.88.
- The SRAM timing at the fast corner uses the kit's fast SRAM model, which is characterized at
  -55 C rather than the corner's -40 C.
- The antenna check skips the inputs of the output pads and the bond pads, for want of their
  gate areas.

The supply order and the package have not been analysed.
