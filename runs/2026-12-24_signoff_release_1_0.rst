Release 1.0 run
===============

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--record SIGNOFF_RUN=2026-12-24_signoff_release_1_0``
in a clean clone of commit 76523a9, with an empty build folder and an empty HOME, on 8 cores.
It went through synthesis, floorplan, placement, the tree, global and detailed routing, the
ECO stage, finish, seal ring and fill, the signoff run, the own checks, the hand-off views and
the pin map. The flow took 1 h 44 min (seal ring and fill 28 min of it), the signoff run
56 min (DRC 3328 s), and the steps after it 2 min. ``runs/signoff.csv``, ``doc/pinmap.rst`` and ``runs/layout.png`` are copied from
this run.

::

    SIGNOFF PASS colesberg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  signoff
    PASS  scan_shift
    PASS  reset_4state
    PASS  lclk_tree
    PASS  check_targets
    PASS  views
    PASS  pinmap

lock reads not applicable because the clone sits outside the project folder, where the
specification's limits are compared. record reads ``21 figures were written to
runs/signoff.csv, not compared``.

Flow
----

The tree stage printed the two changes of commit 76523a9 exactly as in its trial
(``runs/2026-12-24_tree_fanout_far_sinks.rst``): one far sink given a buffer copy, two clock
nets split. Global routing ended with no overflow. The ECO stage's report on sign-off's
extraction, worst slack per group::

    before: 45 slew and 37 capacitance violations    (cclk hold, fast: 0.00 ns)
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO ANT-0002] Found 2 net violations.          (round 1, 3 diodes)
    [INFO ANT-0002] Found 0 net violations.          (round 2)
    after: 36 slew and 36 capacitance violations     (cclk hold, fast: 0.05 ns)

The 36 left in OpenROAD's count are the pad pins that face the board, which sign-off holds to
their delay tables instead (its electrical note says so).

Results
-------

====================================  ======================  ======================
Figure                                release run             release 1.0 run
                                      (beee270)               (76523a9)
====================================  ======================  ======================
setup, func, slow                     +0.476 ns               +0.564 ns (egr_data[21])
setup, shift, slow                    +0.579 ns               +0.577 ns (rst_n recovery)
hold, func, slow / typical / fast     +0.213 / +0.101 /       +0.265 / +0.143 /
                                      +0.041 ns               +0.050 ns
clock-pin slew, typical               188.45 ps, one pin      75.10 ps worst
fanout over 8                         2 clock roots (16)      0 (worst 6)
antenna nets over                     1 (ratio 240.01)        0
port-register skew, func, lclk        met                     0.237 ns (at most 0.5)
port-register skew, shift, cclk       met                     0.803 ns (at most 1.2)
LCLK insertion and skew, slow         n/a                     2.953 ns, 0.531 ns
static drop VDD / VSS                 passed                  0.436% / 0.389%
power, workload, typical              n/a                     171.7 mW
DRC                                   passed (3 of 3)         passed (3 of 3, 863 rules)
LVS                                   28 of 28                28 of 28
====================================  ======================  ======================

The LCLK figures come from ``scripts/lclk_tree.tcl`` on the routed database and sign-off's
extraction (0.247 ns of skew at the fast corner). The scan check flushed all 16 chains of the
routed netlist (lengths 271 and 272 on ``cclk``, 568 and 569 on ``lclk``, 71 on ``spi_sclk``).
The views check read 11 files back, among them three Liberty models of 78 ports each, written
one corner to a session, and SPEF at two corners that annotates every one of 32,557 nets.

Port margins in functional mode, worst corner, read on sign-off's layout, extraction and
functional SDC by an own STA script, one corner to a session:

===========================  ===========  ==============
Port group                   Setup, slow  Hold
===========================  ===========  ==============
ingress                      +1.561 ns    +0.630 ns slow
egress data                  +0.564 ns    +0.177 ns fast
``egr_fp``                   +2.040 ns    +0.216 ns fast
``spi_miso`` (8 pF)          +0.661 ns    none binding
``irq_n`` (8 pF)             +1.132 ns    none binding
``spi_mosi``                 +3.557 ns    none binding
``spi_cs_n``                 +3.404 ns    +0.416 ns fast
===========================  ===========  ==============

Probe beyond sign-off
---------------------

Sign-off's antenna check does not see the gates inside the SRAMs, and the kit's antenna deck
credits a driver that only a higher metal reaches. A copy of the kit's antenna deck that gives
that credit to no driver, run with KLayout on this run's ``6_final.gds``, marked three nets,
each ending on a gate inside SRAM ``eb2`` (at about (1823, 927), (2094, 889) and (1953, 889)
um), with ratios of 216.0, 209.0 and 207.8 against 200. The same probe on the release run's
layout had marked five nets, the worst at 243.5 (the reset net that the ECO stage now
repairs). These three are listed as a known weakness and were not repaired.

Not checked here
----------------

- The lock's comparison, as said above.
- Sign-off treats the SRAMs, the pad cells, corner and filler cells and the bond pads as black
  boxes in DRC and LVS, and skips the antenna check on the output pads' inputs and the bond
  pads. It compares the netlists only with ``scan_en`` and ``test_mode`` at 0, and one of
  20,580 compare points of the RTL match (``u_core.cm_req_wdata[57]``) rests on 20,000 random
  cycles rather than a proof.
- Extraction is nominal. The fast corner's SRAM timing uses the kit's -55 C SRAM view.
