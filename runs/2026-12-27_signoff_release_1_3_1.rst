Release 1.3.1: antenna diodes at the SRAMs
==========================================

Release 1.3.1 is the RTL, constraints and floorplan of release 1.3, rebuilt with an antenna
diode beside every SRAM input that logic drives and beside every gate input that an SRAM
output drives (``flow/colesberg/sram_diodes.tcl``).

Why
---

The SRAM LEFs give each input pin a gate area, but none of the metal inside the macro, which
takes up to about 40% of the antenna limit. The kit's antenna deck credits a driver's
diffusion whatever metal joins it to the gate, and sign-off's antenna check reads the LEFs, so
both passed the 1.3 layout. Counted with the deck edited so that a driver or a diode protects a
gate only from the metal layer that joins it, and with the macros' own metal and gates in the
GDS, the nets into the SRAMs came close to the limit of 200 or went past it: the release run of
1.3 read 217.9 for its worst gate inside ``eb2``, and a clean build of commit 2fc3c6f was
reported with ``u_core.eb2.u_macro/A_DIN[15]`` (net ``net16992``) at 221 on Metal3, above the
220 that may stand (not rerun for this record). A repair by net would move the fault to whichever net the next route lengthens, so every
such pin now gets a diode.

What the flow does
------------------

- Before global routing (``flow/colesberg/route.tcl``), a ``sg13g2_antennanp`` goes in the row
  nearest to each SRAM input whose net a logic cell drives and beside the cell of each gate
  input on an SRAM output's net; detailed placement then legalizes them. Inputs tied by a tie
  cell are left out, since the tie cell's diffusion joins them on Metal1. A pin counts as served
  by a diode of its own net within 60 um (the nearest row lies beyond the 10 um halo, and the
  address and control pins of a port stand within 12 um of each other).
- The ECO stage repeats the placement for any pin that a hold or slew buffer took from its
  diode, before its own legalization and routing.
- Both stages stop if any such pin is left without a diode; a bad-input case
  (``tests/cases/checks/sram_diodes/no_diode.tcl``) takes one input's diodes away from the final
  database and the check fails on it.
- ``scripts/antenna_strict.py`` now fails on any gate above a ratio of 220 and lists every gate
  marked from 200 up; a report with a gate at 221 (``tests/cases/checks/antenna_strict/``) fails
  it.

On the tree-stage database the flow found 892 SRAM inputs driven by logic and 640 gate inputs
driven by SRAM outputs, 216 of them already served by a diode of the same net (an SRAM's write
and memory enables share a net, for one), and placed 1,316 diodes. The ECO stage placed 22 more,
for pins that its hold and slew buffers had taken. Both reports read
``0 pins without a diode within 60.0 um``. Global routing had no overflow.

Runs
----

- The flow ran once from an empty build folder in a clean clone of commit b185199 beside the
  project's lock (cores 8 to 14, 8 threads), to the sealed and filled GDS in about 2 h 05 min. A
  second build of the same commit in the working checkout (cores 0 to 7, 8 threads; tree stage
  from the unchanged inputs, then route, ECO and finish) wrote the same final netlist, byte for
  byte.
- ``2026-12-27_signoff_record_1_3_1``, commit b185199: ``signoff run --record`` on the working
  checkout's layout, ``SIGNOFF PASS`` (30 passed, the record written), 60 min (DRC 3518 s, LVS
  2508 s). ``runs/signoff.csv`` was renewed in commit 982021a, since the diodes moved the cell
  area and the hold slack by more than the record allows.
- ``2026-12-27_signoff_release_1_3_1``, commit 982021a: ``make signoff JOBS=8
  SIGNOFF_RECORD=--release SIGNOFF_RUN=2026-12-27_signoff_release_1_3_1`` in the clean clone,
  after ``git pull`` from b185199 (which differs only in ``runs/signoff.csv``); ``make`` found
  every flow stage up to date by the content of its inputs. 37 min (DRC 1622 s, LVS 2000 s).

Verdicts
--------

::

    SIGNOFF PASS colesberg: 31 passed; not applicable: frozen, rebuilt, levels
    record: 23 of 23 items passed
    goals: 6 of 6 (power_mw 145.808 at most 164, macro_power_mw 18.646 at most 40)
    PASS  signoff, scan_shift, reset_4state, reset_sync_proof, lclk_tree, check_targets,
          power_groups, views, pinmap, spare_table, base_digest, antenna_strict,
          access_counts, diff_sim, idle_case

Stricter antenna count
----------------------

``scripts/antenna_strict.sh`` on the release GDS::

    10 markers on 2 gates
    gate at ( 1744.10,  2609.36) um  sum_m1_m3  200.2  Ant.b_Metal3 ... Ant.b_TopMetal2
    gate at ( 1744.10,  2611.02) um  sum_m1_m3  200.2  Ant.b_Metal3 ... Ant.b_TopMetal2
    PASS antenna_strict: no gate above a ratio of 220 (2 gates marked from 200 up)

No gate inside an SRAM is marked. The two gates are the two transistors of one input of
``_14939_`` (``sg13g2_nand2_1``, below ``eb1``), on a logic net, at 200.2 against 200; up to 220
may stand on this count. The release run of 1.3 had marked 10 gates at 5 places, 200.3 to
217.9, inside ``eb0``, ``eb1`` and ``eb2`` and at a buffer and a hold delay cell.

Results against the release run of 1.3
--------------------------------------

=======================================  ===================  ===================
Figure                                   1.3 release run      1.3.1 release run
=======================================  ===================  ===================
setup func slow / typ / fast (ns)        +0.273 / 3.039 /     +0.576 / 3.036 /
                                         4.251                4.250
setup shift and capture slow / typ /     +0.963 / 4.276 /     +1.077 / 4.241 /
fast (ns)                                5.874                5.842
hold, every mode, slow / typ / fast      +0.157 / 0.086 /     +0.089 / 0.064 /
(ns)                                     0.022                0.013
timed endpoints                          42,291               42,299
exceptions, excepted endpoints           35, 6,782            35, 6,806
placed cells, cell area (um2)            32,264, 703,913      33,611, 711,459
routed utilization                       52.66%               52.79%
IR drop VDD, VSS                         0.315%, 0.266%       0.320%, 0.266%
power, workload, typical (estimate)      145.700 mW           145.808 mW
SRAM power, same (estimate)              18.630 mW            18.646 mW
clock-pin slew at typical                120.9 ps             127.5 ps
port-register skew (shift, cclk)         0.998 ns             1.006 ns
LCLK insertion / skew, slow              3.146 / 0.543 ns     3.156 / 0.524 ns
LCLK insertion / skew, fast              1.382 / 0.277 ns     1.379 / 0.264 ns
wire length, vias                        2,528,739 um,        2,538,528 um,
                                         222,782              225,986
registers                                5,767                5,767
decap cells                              109,017              109,549
=======================================  ===================  ===================

The worst functional setup margin is now ``spi_miso``'s output budget (+0.576 ns, slow); the
worst internal path is ``eb1``'s read data into its output register (+0.815 ns). In shift and
capture the worst is ``irq_n``'s output bound (+1.077 ns). The worst hold is ``ecm0``'s address
register into its SRAM (``u_core.ecm0.addr[2]`` to ``A_ADDR[2]``, +0.013 ns at the fast corner,
every mode); the hold margin at the fast corner fell by 9 ps against 1.3. The port-register
skew of ``cclk`` in the test modes is 1.006 ns against 1.2 ns; in functional mode ``lclk``'s is
0.210 ns against 0.5 ns.

Port margins in functional mode (``scripts/port_margins.sh`` on the record run's folder of this
layout, one corner to a session), worst corner:

===========================  ======================  ======================
Port group                   1.3 release run         1.3.1 release run
===========================  ======================  ======================
ingress                      +2.862, +0.225 slow     +3.013, +0.178 slow
egress data                  +1.039, +0.089 fast     +1.067, +0.118 fast
``egr_fp``                   +2.010, +0.232 fast     +2.049, +0.223 fast
``spi_miso`` (8 pF)          +0.581, +51.241 fast    +0.576, +51.233 fast
``irq_n`` (8 pF)             +1.118, none            +1.076, none
``spi_mosi``                 +3.720, +50.566 fast    +3.662, +50.580 fast
``spi_cs_n``                 +3.808, +0.801 fast     +3.815, +0.794 fast
===========================  ======================  ======================

In capture mode the script gave at least +0.178 ns of ingress hold (slow), +1.580 ns of SPI input
hold and +3.926 ns of egress hold (fast).

Paths through asynchronous clears (``make clear-arcs`` on the record run's folder; not a
sign-off check): one functional endpoint misses, as in 1.3: ``line_rst_q`` through the clear of
``egr_fp_core`` to the ``egr_fp`` pin, -1.141 ns at the slow corner (-1.094 ns in 1.3). No other
endpoint misses in any mode.

Power by group
--------------

Internal plus switching power at the typical corner over the workload window, in mW
(``scripts/power_groups.py``). Estimates, as in the 1.3 record.

============  ===============  ===============
Group         1.3 release run  1.3.1 release run
============  ===============  ===============
Pads          77.145           77.146
ib (4)        2.517            2.523
eb (4)        14.870           14.879
icm (2)       0.246            0.246
ecm (2)       0.992            0.993
Clock         26.220           26.271
Registers     17.196           17.203
Logic         6.413            6.445
Leakage       0.102            0.102
Total         145.700          145.808
============  ===============  ===============

Other checks of the run
-----------------------

- ``equiv`` proved every point; ``rtl`` matched with 2 of 20,982 compare points
  (``u_core.cm_req_wdata[57]`` and ``[58]``) on random cycles. ``bench``, ``gatesim``,
  ``coverage`` and ``mutants`` passed with the locked bench.
- Scan shift flushed all 16 chains (285 or 286 flops on ``cclk``, 568 or 569 on ``lclk``, 71 on
  ``spi_sclk``). Views: 12 files read back. Pin map equal to ``doc/pinmap.rst`` apart from its
  source line. Spare table: 70 clusters, none used, at the places of 1.3.
- Access counts, differential simulation (0 differing cycles in 11 bench runs against 1.2) and
  the IDLE case (85 differing cycles, all of them the IDLE case) as in 1.3, since the RTL is
  that of 1.3.
- The base digest of this build is ``runs/2026-12-27_base_digest_release_1_3_1.txt``, which
  ``flow/metal_eco.mk`` now names as the base of a later metal-only change.

Own checks on bad inputs
------------------------

``tests/checks/run_bad_inputs.sh build`` on the release build at commit 982021a:
``BAD INPUTS PASS: all 64 cases fail as expected (2 not run, listed above)``, the four new cases
among them::

    ok    antenna_strict over_220: FAIL antenna_strict: 1 gates above a ratio of 220
    ok    antenna_strict report_missing: FAIL antenna_strict: cannot read .../none.lyrdb: ...
    ok    antenna_strict gds_missing: FAIL antenna_strict: missing input .../none.gds
    ok    sram_diodes no_diode: FAIL sram_diodes: 2 SRAM pins without a diode beside them,
          first u_core.eb0.u_macro/A_DIN[16]

The two cases of the metal-only change's ECO check were not run, since this build holds no
metal-only change. The ECO stage's antenna guard still has no case in the suite.

Local CI (``.ci/run`` on a clean clone of commit 6dfbf00 with an empty ``HOME``) passed.
