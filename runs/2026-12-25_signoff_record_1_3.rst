Release 1.3 full run with the record
====================================

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--record SIGNOFF_RUN=2026-12-25_signoff_record_1_3``
in the project checkout at commit 0f0e4f0, on the area build's database (the sources of commit
c926fe1, unchanged in ``rtl/`` and the flow up to the ECO stage since), rerun from the ECO
stage, on 14 cores. The checkout stood beside the project's lock, so ``lock`` compared it.
The rerun from the ECO stage to the sealed and filled GDS took about 50 min, the signoff run
48 min (DRC 2819 s, LVS 1697 s) and the own checks 2 min.

::

    SIGNOFF PASS colesberg: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  signoff, scan_shift, reset_4state, lclk_tree, check_targets, power_groups, views,
          pinmap, spare_table, base_digest, antenna_strict, access_counts, diff_sim, idle_case

``runs/signoff.csv`` now holds this run's figures, which the release run compares within 2%.

First attempt: one antenna violation
------------------------------------

The first full run of the area build (the same command and run name, at commit 3baf832, before
the ECO stage changed) passed every check and every own check but ``antenna``::

    fail nets: 1 nets break an antenna rule: u_core.eb1.wr_data[12] on Metal2 at hold19958/A
      (ratio 763.69, at most 200.00)

The net runs from the ``eb1`` write-data register at y = 2211 um to a hold buffer 412 um north,
in the last row under ``eb1``'s halo, on its way to the macro. The router took it up
one Metal2 track for 411 um, straight onto the buffer's input, and joined that run to the
register only through a short Metal3 jog. The ECO stage's antenna loop ran all six rounds and
placed a diode beside the buffer in each, and the flow went on to GDS with the violation, since
nothing checked the count after the loop. With Metal1 closed to routing, the router joins a
diode beside the gate through Metal3, which is not in place while Metal2 is etched, so the
ratio never moved.

Two trials on that run's ECO database, each with one detailed route:

=================================================  =========================================
Trial                                              Antenna violations after
=================================================  =========================================
wire destroyed, jumpers only, routed again         2 (the same gate, and one new net)
a diode in the next row, under the input pin       0
=================================================  =========================================

The jumper repair (``-jumper_only -allow_congestion``) inserted nothing, with no message after
``GRT-0012``. The ECO stage now stops its diode rounds once a round leaves no fewer nets, then
places a diode for each gate still in violation in the nearest site of the three rows above and
below, under the pin, where a Metal2 stub reaches it from the pin's via. Decap cells give way to
it there. The stage then fails on any violation left. Those last lines of the stage, run alone
on the first attempt's final database, stopped with ``antenna violations remain after repair``.

In this run the stage went from 3 nets to 1 in the first round, the second left 1, and::

    [INFO FLW-0192] Diode ANTENNA_PIN_0 under hold19958/A at (1514.4, 2619.54) um.
    [INFO FLW-0194] 1 diodes placed under gate pins, in place of 2 decap cells.
    [INFO ANT-0002] Found 0 net violations.

The stage took four fewer detailed routes than before.

Power goals
-----------

The configuration did not hold the two power goals during this run, so its ``goals`` check
judged only the four locked goals. They were added to ``signoff/colesberg.toml`` afterwards, and
a partial run on this layout (``--only power,goals``) passed them::

    power_mw: 145.72 (at most 164)
    macro_power_mw: 18.63 (at most 40)

The other four goals had no figure in that partial run, so it reads ``SIGNOFF FAIL``. The
release run judges all six.

Results against release 1.2
---------------------------

The 1.2 column is that of run ``2026-12-25_signoff_release_1_2``.

=======================================  ===================  ===================
Figure                                   1.2                  1.3
=======================================  ===================  ===================
setup func slow / typ / fast (ns)        +0.505 / 3.022 /     +0.219 / 3.081 /
                                         4.234                4.276
setup shift slow / typ / fast (ns)       +0.528 / 4.196 /     +1.059 / 4.362 /
                                         5.923                5.941
setup capture slow / typ / fast (ns)     +0.528 / 4.196 /     +1.059 / 4.363 /
                                         5.923                5.941
hold func slow / typ / fast (ns)         +0.149 / 0.089 /     +0.141 / 0.091 /
                                         0.032                0.047
hold shift slow / typ / fast (ns)        +0.149 / 0.089 /     +0.141 / 0.091 /
                                         0.032                0.047
hold capture slow / typ / fast (ns)      +0.149 / 0.089 /     +0.141 / 0.091 /
                                         0.032                0.047
timed endpoints                          41,865               42,320
placed cells, cell area (um2)            34,739, 708,062      32,105, 702,305
routed utilization                       52.73%               52.63%
IR drop VDD                              0.457%               0.320%
power, workload, typical (estimate)      174.088 mW           145.722 mW
SRAM power, same (estimate)              48.565 mW            18.630 mW
clock-pin slew at typical                88.9 ps              113.2 ps
port-register skew (shift, cclk)         0.841 ns             0.832 ns
LCLK insertion / skew, slow              2.874 / 0.396 ns     3.030 / 0.361 ns
LCLK insertion / skew, fast              1.236 / 0.186 ns     1.300 / 0.175 ns
wire length, vias                        2,483,768 um,        2,518,481 um,
                                         220,124              221,218
registers                                5,635                5,767
=======================================  ===================  ===================

The worst setup path is now the ECM word to ``eb0``'s read enable (``ecm_raw[38]`` to
``u_core.eb0.rd_en``, +0.219 ns at slow), which the levers do not touch. Its margin in 1.2 was
not the worst, and it moved with the new placement. The worst hold is at the fast corner in
every mode. The clock-pin slew rose by 24 ps, within the 150 ps limit, with 132 more flops on the
tree. Power figures rest on the workload's activity without cell delays at the typical corner
only, and the SRAM figure on sign-off's accounting of the macros' enable conditions
(``2026-12-25_power_1_2.rst``), so both are estimates.

Port margins in functional mode (``scripts/port_margins.sh`` on this run's layout and
extraction, one corner to a session), worst corner:

===========================  ======================  ======================
Port group                   1.2 setup, hold         1.3 setup, hold
===========================  ======================  ======================
ingress                      +2.191, +0.368 slow     +2.895, +0.266 slow
egress data                  +0.505, +0.169 fast     +1.332, +0.151 fast
``egr_fp``                   +1.993, +0.229 fast     +1.772, +0.376 fast
``spi_miso`` (8 pF)          +0.570, +51.290 fast    +0.653, +51.263 fast
``irq_n`` (8 pF)             +1.180, none            +1.234, none
``spi_mosi``                 +3.963, +50.472 fast    +3.477, +50.662 fast
``spi_cs_n``                 +3.697, +0.330 fast     +4.063, +0.695 fast
===========================  ======================  ======================

Ingress hold fell by 0.102 ns (``ing_data[17]``), and egress hold by 0.018 ns (``egr_data[12]``).
Both stay positive at every corner. In capture mode the script gave at least +0.266 ns of
ingress hold (slow), +1.662 ns of SPI input hold and +3.869 ns of egress hold (fast).

Power by group
--------------

Internal plus switching power at the typical corner over the workload window, in mW
(``scripts/power_groups.py``; the groups add up to sign-off's figures).

============  ========  ========  ========
Group         1.2       1.3       Change
============  ========  ========  ========
Pads          77.141    77.148    +0.007
ib (4)        17.398    2.517     -14.881
eb (4)        29.924    14.870    -15.054
icm (2)       0.246     0.246     0.000
ecm (2)       0.992     0.992     0.000
Clock         24.716    26.351    +1.635
Registers     16.999    17.171    +0.172
Logic         6.570     6.327     -0.243
Leakage       0.103     0.101     -0.002
Total         174.088   145.722   -28.366
============  ========  ========  ========

The clock trees rose by 1.6 mW: 132 more flops, and the tie sharing that brought utilization
back moved flops without a reset closer together, which the tree builder served with 70 more
``sg13g2_buf_16`` than 1.2 (first development run). By the Liberty's energy per enabled edge
and the counted accesses, the 1.3 SRAMs draw about 40.1 mW against 64.2 mW in 1.2 (estimate,
typical corner only; ``2026-12-25_power_1_2.rst``).

Access counts
-------------

Per bank and row (per pair for the CMs), from ``scripts/access_counts.sh`` in this run, with
the prediction of ``scripts/access_model.py --release 1.3`` (all 720 counts of whole rows equal).
The 1.2 figures are those of ``2026-12-25_power_1_2.rst``. Full-load figures are means over the
26 full-load rows.

==============  ===========  ===========  ==================  ==================
Access          1.2 map off  1.3 map off  1.2 full load       1.3 full load
                             (model)                          (model)
==============  ===========  ===========  ==================  ==================
ib write        1008         252 (252)    1008                252 (252)
ib read         0            0 (0)        1440                678.87 (678.87)
eb write        1440         480 (480)    1440                1037.40 (1037.40)
eb read         0            0 (0)        1008                1008 (1008)
icm read        0            0 (0)        480                 480 (480)
ecm read        0            0 (0)        1008                1008 (1008)
==============  ===========  ===========  ==================  ==================

Against 1.2
-----------

``scripts/diff_sim.sh`` ran all 11 bench runs on the 1.3 RTL and on release 1.2 side by side,
every output pin compared in every cycle after reset: ``DIFFSIM PASS``, 0 differing cycles.
``scripts/idle_case.sh`` swept 82 IDLE writes across the slots of the switch on a map whose
enabled ECM fields name slots given to no port: 85 differing cycles, all of them the IDLE case
(bytes 1 and 2 of such a slot keeping the earlier idle byte), every predicted byte seen, and no
other difference.

Other checks of the run
-----------------------

- ``equiv`` proved every point. ``rtl`` matched the RTL with 2 of 20,982 compare points
  (``u_core.cm_req_wdata[57]`` and ``[58]``) on 20,000 random cycles, against one in the first
  development run. The netlists are compared with the test inputs at 0 only.
- ``bench``, ``gatesim``, ``coverage`` (lines 100%, branches 99.26%) and ``mutants`` (no
  survivor, 93 control mutants set aside by sign-off's rule) passed with the locked bench.
- Scan shift flushed all 16 chains. LCLK tree as in the table. Views: 12 files read back.
  Pin map equal to ``doc/pinmap.rst`` apart from its source line. Spare table: 70 clusters, none
  used. Routed utilization 52.63%, inside the band 52 +/- 1%.
- The stricter antenna probe, outside sign-off, marks 10 markers on 2 gates inside SRAM ``eb1``
  at 210.9 against 200 (up to 220 may stand on that count; 1.2 had 208.4 and 208.5).

Own checks on bad inputs
------------------------

``CHECKS_WORK=<work> tests/checks/run_bad_inputs.sh build`` on this run's build at commit
7f41945: ``BAD INPUTS PASS: all 58 cases fail as expected (2 not run, listed above)``, the three
IDLE case inputs among them::

    ok    idle_case idle_late:   RESULT FAIL: 78 cycles with other differences;
    ok    idle_case lane_2_unwritten:   RESULT FAIL: 8721 cycles with other differences; 57 predicted IDLE-case bytes not seen;
    ok    idle_case byte_by_byte:   RESULT FAIL: no IDLE-case difference seen; 85 predicted IDLE-case bytes not seen;

The two cases of the metal-only change's ECO check were not run, since this build holds no
metal-only change. The ECO stage's antenna guard has no case in the suite.

Not done in this run
--------------------

- The release run from a clean checkout with ``--release``, which also records the 1.3 base
  digest. ``doc/pinmap.rst``, ``doc/integration.rst`` and the specification's port margins were
  taken from this run.
