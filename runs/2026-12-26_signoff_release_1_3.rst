Release 1.3: release run
========================

Three runs on one build. The flow ran once, from an empty build folder in a clean clone of
commit 8f8c275 beside the project's lock, so ``lock`` compared it in every run, and every
sign-off run below read that layout.

- First attempt, commit 8f8c275: ``make signoff JOBS=8 SIGNOFF_RECORD="--release --record"``.
  The flow ran to the sealed and filled GDS; sign-off stopped with ``SIGNOFF ERROR``, since it
  refuses ``--release`` and ``--record`` together.
- ``2026-12-26_signoff_record_1_3b``, commit 8f8c275: ``signoff run --record`` on that layout,
  ``SIGNOFF PASS``; ``runs/signoff.csv`` renewed (commit 3d3d3f1).
- ``2026-12-26_signoff_release_1_3``, commit 3d3d3f1: ``make signoff JOBS=8
  SIGNOFF_RECORD=--release SIGNOFF_RUN=2026-12-26_signoff_release_1_3``, ``SIGNOFF PASS`` and
  every own check.

Commit 3d3d3f1 differs from 8f8c275 only in ``runs/signoff.csv``. The checkout was moved to it by
``git pull`` before the release run, and ``make`` found every flow stage up to date by the content
of its inputs (a make of the flow targets alone ran no stage), so the release run judged the
layout that the empty build gave.

The flow took 1 h 34 min to the routed database and 2 h 08 min to the sealed and filled GDS on 8
threads (cores 0 to 13). The record run took 63 min with other work beside it (DRC 3448 s, LVS
2398 s). The release run took 46 min (14:21 to 15:07; DRC 2167 s, LVS 2480 s), with only short
single-core reads of the record run's folder beside it.

Verdicts
--------

::

    SIGNOFF PASS colesberg: 31 passed; not applicable: frozen, rebuilt, levels
    record: 23 of 23 items passed (every figure equal to the record run's)
    goals: 6 of 6 (power_mw 145.7 at most 164, macro_power_mw 18.63 at most 40)
    PASS  signoff, scan_shift, reset_4state, reset_sync_proof, lclk_tree, check_targets,
          power_groups, views, pinmap, spare_table, base_digest, antenna_strict,
          access_counts, diff_sim, idle_case

The first attempt's flow, scan shift, four-state reset, reset synchronizer proof, views, pin map,
spare table, base digest, stricter antenna probe, access counts, differential simulation and
IDLE case steps passed; its sign-off step stopped with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

and the three steps that read sign-off's report (LCLK tree, targets, power by group) failed for
want of it. The release run then passed ``--release`` alone.

Why the record was renewed
--------------------------

The constraints of commit 8f8c275 add six exceptions (35 against 29), so the recorded
``exceptions`` and ``excepted_endpoints`` figures moved by more than 2%. The build from an empty
folder with the new constraints also gave a layout other than that of run
``2026-12-25_signoff_record_1_3`` (an area build rerun from its ECO stage): the flow's repair
saw other paths, the ECO stage's first antenna round found 4 nets where that run found 3, and
the decap count differs. The record therefore comes from this layout.

Results against the record run of 1.3
-------------------------------------

The earlier column is run ``2026-12-25_signoff_record_1_3`` (commit 0f0e4f0); the release
column is this run.

=======================================  ===================  ===================
Figure                                   record run           release run
=======================================  ===================  ===================
setup func slow / typ / fast (ns)        +0.219 / 3.081 /     +0.273 / 3.039 /
                                         4.276                4.251
setup shift and capture slow / typ /     +1.059 / 4.362 /     +0.963 / 4.276 /
fast (ns)                                5.941                5.874
hold, every mode, slow / typ / fast      +0.141 / 0.091 /     +0.157 / 0.086 /
(ns)                                     0.047                0.022
timed endpoints                          42,320               42,291
exceptions, excepted endpoints           29, 6,831            35, 6,782
placed cells, cell area (um2)            32,105, 702,305      32,264, 703,913
routed utilization                       52.63%               52.66%
IR drop VDD, VSS                         0.320%, 0.259%       0.315%, 0.266%
power, workload, typical (estimate)      145.722 mW           145.700 mW
SRAM power, same (estimate)              18.630 mW            18.630 mW
clock-pin slew at typical                113.2 ps             120.9 ps
port-register skew (shift, cclk)         0.832 ns             0.998 ns
LCLK insertion / skew, slow              3.030 / 0.361 ns     3.146 / 0.543 ns
LCLK insertion / skew, fast              1.300 / 0.175 ns     1.382 / 0.277 ns
wire length, vias                        2,518,481 um,        2,528,739 um,
                                         221,218              222,782
registers                                5,767                5,767
decap cells                              108,685              109,017
=======================================  ===================  ===================

The worst setup path is still the ECM word to ``eb0``'s read enable (``ecm_raw[43]`` to
``u_core.eb0.rd_en``). The worst hold is now ``icm0``'s address register into its SRAM
(``u_core.icm0.addr[3]`` to ``A_ADDR[3]``, +0.022 ns at the fast corner, every mode), and the
worst shift and capture margin is ``rst_n`` recovery at an output FIFO's write count. The LCLK
skew at the slow corner rose to 0.543 ns, against the specification's 0.6 ns. The port-register
skew of ``cclk`` in the test modes is 0.998 ns against 1.2 ns (an output FIFO entry on chain 1's
last flop, clocked 1 ns before the mean); in functional mode ``lclk``'s is 0.221 ns against
0.5 ns.

Port margins in functional mode (``scripts/port_margins.sh`` on the record run's folder of this
layout, one corner to a session), worst corner:

===========================  ======================  ======================
Port group                   record run              release run
===========================  ======================  ======================
ingress                      +2.895, +0.266 slow     +2.862, +0.225 slow
egress data                  +1.332, +0.151 fast     +1.039, +0.089 fast
``egr_fp``                   +1.772, +0.376 fast     +2.010, +0.232 fast
``spi_miso`` (8 pF)          +0.653, +51.263 fast    +0.581, +51.241 fast
``irq_n`` (8 pF)             +1.234, none            +1.118, none
``spi_mosi``                 +3.477, +50.662 fast    +3.720, +50.566 fast
``spi_cs_n``                 +4.063, +0.695 fast     +3.808, +0.801 fast
===========================  ======================  ======================

In capture mode the script gave at least +0.225 ns of ingress hold (slow), +1.566 ns of SPI input
hold and +3.964 ns of egress hold (fast).

Paths through asynchronous clears
---------------------------------

Sign-off, like OpenSTA by default, times no path through a flop's clear-to-output arc.
``scripts/clear_arcs.sh`` times them (``sta_preset_clear_arcs_enabled``) on a sign-off run's
layout and extraction: every endpoint whose worst path passes a clear or preset pin, setup at
the slow corner and hold at the fast one, in each mode. Run on the record run's folder of this
layout, with the constraints of commit 055a1bb (before) and of this release (after)::

    before  func     slow max  2162 endpoints missed   worst -38.834 rst_n -> spi_miso
            shift    slow max  1186 endpoints missed   worst -18.266 rst_n -> egr_data[9]
            capture  slow max  1186 endpoints missed   worst -18.266 rst_n -> egr_data[9]
            every mode, fast min: 0 missed
    after   func     slow max     1 endpoint missed    -1.094 line_rst_q -> egr_fp
            shift, capture slow max, every mode fast min: 0 missed

The path named in the fault, before and after, at the slow corner with clear arcs timed
(``report_checks -from spi_cs_n -through`` the transfer flag's ``RESET_B`` ``-to`` the first
flop of its CCLK synchronizer, functional constraints)::

    Startpoint: spi_cs_n (input port clocked by spi_sclk)
    Endpoint: u_core.u_spi_bridge.u_clocked_sync.meta$_DFF_PN1_
              (rising edge-triggered flip-flop clocked by cclk)
    Path Group: path delay
       Delay     Time   Description
      40.000   40.000 ^ input external delay
       0.297   40.297 ^ spi_cs_n (in)
       0.251   40.549 ^ u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
       1.109   41.658 ^ hold19106/X (sg13g2_dlygate4sd3_1)
       0.652   42.310 ^ place17053/X (sg13g2_buf_2)
       0.315   42.625 v _16230_/Y (sg13g2_o21ai_1)
       0.317   42.942 v u_core.spi_clocked$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.110   43.052 ^ _12970_/Y (sg13g2_inv_1)
       0.001   43.053 ^ u_core.u_spi_bridge.u_clocked_sync.meta$_DFF_PN1_/D (sg13g2_sdfrbpq_1)
               43.053   data arrival time
       9.600    9.600   max_delay
      -0.338    9.263   library setup time
              -33.790   slack (VIOLATED)

    after: No paths found.

On the placed netlist of the same build, before the layout existed, the old constraints missed
at 2,364 functional and 911 shift and capture endpoints, in these groups: ``rst_n`` through the
reset synchronizers into every register and out to the egress pins; ``spi_cs_n`` into the SPI
shift logic, the CCLK synchronizer and ``spi_miso``; and the synchronizers' second flops
launching a fall at a clock edge into the registers that their outputs clear. The constraints
now hold, each with its reason in the SDC:

- every mode: ``set_false_path -fall_from rst_n``. Its fall asserts every reset asynchronously;
  its rise keeps the recovery and removal checks and the 9.6 ns bound. Without clear arcs it
  reaches only two internal path ends.
- functional mode: the clear-to-output arcs of the transfer flag and of the shift logic and MISO
  register that ``spi_cs_n`` clears are disabled;
- functional mode: ``set_false_path -fall_through`` the output pin of each reset synchronizer's
  second flop, a false path inside one clock. ``scripts/reset_sync_proof.sh`` proves by
  k-induction (SymbiYosys, depth 8) that in functional mode that flop never falls at a clock
  edge while ``rst_n`` is high, and it fails on ``tests/cases/formal/meta_toggles.patch``.

Sign-off's ``exceptions`` check accepted them (3 of 3 items) and notes the disabled arcs and the
new false path inside one clock as the project's to prove.

The one path left is the soft line reset: ``line_rst_q`` falls at an LCLK edge and clears
``egr_fp_core``, whose fall reaches the ``egr_fp`` pin 1.094 ns after the egress budget at the
slow corner. A LINE_RST written in the one LCLK cycle of a frame in which ``egr_fp`` is high may
cut that pulse short at the receiving device, in the cycle in which the line reset starts. No
exception covers it, and it stays open.

Power by group
--------------

Internal plus switching power at the typical corner over the workload window, in mW
(``scripts/power_groups.py``; the groups add up to sign-off's figures). Power figures rest on
the workload's activity without cell delays at the typical corner only, and the SRAM figure on
sign-off's accounting of the macros' enable conditions (``2026-12-25_power_1_2.rst``), so both
are estimates.

============  ===========  ===========
Group         record run   release run
============  ===========  ===========
Pads          77.148       77.145
ib (4)        2.517        2.517
eb (4)        14.870       14.870
icm (2)       0.246        0.246
ecm (2)       0.992        0.992
Clock         26.351       26.220
Registers     17.171       17.196
Logic         6.327        6.413
Leakage       0.101        0.102
Total         145.722      145.700
============  ===========  ===========

Other checks of the run
-----------------------

- ``equiv`` proved every point. ``rtl`` matched the RTL with 2 of 20,982 compare points
  (``u_core.cm_req_wdata[57]`` and ``[58]``) on random cycles. The netlists are compared with the
  test inputs at 0 only.
- ``bench``, ``gatesim``, ``coverage`` (lines 100%, branches 99.26%) and ``mutants`` (no
  survivor) passed with the locked bench.
- Scan shift flushed all 16 chains (285 or 286 flops on ``cclk``, 568 or 569 on ``lclk``, 71 on
  ``spi_sclk``). Views: 12 files read back. Pin map equal to ``doc/pinmap.rst`` apart from its
  source line. Spare table: 70 clusters, none used, the same places as in the record run.
  Routed utilization 52.66%, inside the band 52 +/- 1%.
- Access counts equal the model of ``scripts/access_model.py --release 1.3`` per kind (ib write
  252, ib read 678.87 at full load, eb write 480 map off and 1037.40 at full load, eb read 1008,
  icm 480, ecm 1008 per row).
- ``scripts/diff_sim.sh``: 0 differing cycles in all 11 bench runs against 1.2.
  ``scripts/idle_case.sh``: 85 differing cycles, all of them the IDLE case, 0 others.
- The stricter antenna probe, outside sign-off, marks 48 markers on 10 gates at 5 places:
  inside SRAMs ``eb0`` (209.3), ``eb1`` (203.6) and ``eb2`` (217.9), and at the inputs of a
  buffer and a hold delay cell (200.5, 200.3), against 200. Up to 220 may stand on that count.
  The record run of 1.3 had 2 gates inside ``eb1`` at 210.9.
- The base digest of this build is ``runs/2026-12-26_base_digest_release_1_3.txt``, which
  ``flow/metal_eco.mk`` names as the base of a later metal-only change.

Own checks on bad inputs
------------------------

``CHECKS_WORK=<work> tests/checks/run_bad_inputs.sh build`` on the release build at commit
3d3d3f1: ``BAD INPUTS PASS: all 60 cases fail as expected (2 not run, listed above)``, the two
new cases among them::

    ok    reset_sync_proof meta_toggles: ... Assert failed in reset_sync_fall: reset_sync_fall.sv:41.7-41.25
    ok    clear_arcs no_clear_exceptions: MISS func slow_1p08V_125C max -33.790 spi_cs_n ->
          u_core.u_spi_bridge.u_clocked_sync.meta$_DFF_PN1_/D via u_core.spi_clocked$_DFF_PN0_/RESET_B

The two cases of the metal-only change's ECO check were not run, since this build holds no
metal-only change. The ECO stage's antenna guard has no case in the suite.
