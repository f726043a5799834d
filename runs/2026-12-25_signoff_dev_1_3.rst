First 1.3 development run
=========================

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--record SIGNOFF_RUN=2026-12-25_signoff_dev_1_3`` in a
second checkout of commit f73bf5b (the levers of commit 4c7cc33 in ``rtl/``), on 14 cores. The
checkout stood outside the project folder, so ``lock`` had nothing to compare. The flow took
2 h 00 min to the sealed and filled GDS (beside CI and other builds), the signoff run 47 min
(DRC 2750 s with other work on the machine), the own checks 4 min.

::

    SIGNOFF FAIL colesberg (not signed off): 28 passed; failed: slack; not applicable: lock,
      frozen, rebuilt, levels, record
    fail output_setup/func/slow_1p08V_125C: -0.87275 ns (at least 0),
      egr_data_core[21]$_DFF_PN0_/Q to egr_data[21]; 1 of 35 endpoints miss, by 0.8728 ns in all
    PASS  goals        4 of 4 items passed
    FAIL check_targets: routed utilization 53.16% is outside 52 +/- 1%
    PASS  scan_shift, reset_4state, lclk_tree, power_groups, views, pinmap, spare_table,
          base_digest, antenna_strict, access_counts, diff_sim

``bench``, ``gatesim``, ``coverage`` and ``mutants`` passed on the 1.3 RTL with the locked bench
(no survivor; 93 control mutants set aside by sign-off's rule, each changing only a RAM's idle
pins, unused reads or word order, or scan mode). ``equiv`` proved every point. The fault
``cm_ce_never_set`` failed the bench. ``record`` wrote 21 figures to ``runs/signoff.csv``; they
belong to this layout, not to the final one, and are renewed before the release.

Power
-----

The power figures were within the goals with room: 144.85 mW in all (goal 164) and 18.63 mW in
the SRAMs (goal 40), at the typical corner on the workload run, as sign-off counts it. The
configuration did not yet hold the two power goals, so the four goals that ``goals`` passed in
this run are the locked ones (throughput, die area, no signal wire on TopMetal1 and TopMetal2).
The power goals were added to ``signoff/colesberg.toml`` after run
``2026-12-25_signoff_record_1_3``. By group (mW, ``scripts/power_groups.py``):

============  ========  ========  ========
Group         1.2       1.3       Change
============  ========  ========  ========
Pads          77.141    77.147    +0.006
ib (4)        17.398    2.516     -14.882
eb (4)        29.924    14.869    -15.055
icm (2)       0.246     0.246     0.000
ecm (2)       0.992     0.991     0.000
Clock         24.716    25.388    +0.672
Registers     16.999    17.037    +0.038
Logic         6.570     6.551     -0.019
Leakage       0.103     0.103     -0.001
Total         174.088   144.847   -29.240
============  ========  ========  ========

Sign-off takes the probability of an enabled macro edge as the square of the enable's duty
(``runs/2026-12-25_power_1_2.rst``), so fewer accesses count twice over. By the Liberty's energy
per enabled edge and the counted accesses, the SRAMs draw about 40.1 mW in 1.3 against 64.2 mW
in 1.2 (estimate, typical corner only). Lever 4 moved the registers and logic by under 0.05 mW,
and the clock rose by 0.67 mW with 132 more flops and 11 more spare clusters.

Access counts
-------------

Per bank and row (per pair for the CMs), from ``scripts/access_counts.sh``. The 1.3 model
(``scripts/access_model.py --release 1.3``) predicted all 720 counts of whole rows with no
difference. Full-load figures are means over the 26 full-load rows of this workload, whose map
has multicast.

==============  ==============  ==============  =====================  =====================
Access          1.2 map off     1.3 map off     1.2 full load          1.3 full load
==============  ==============  ==============  =====================  =====================
ib write        1008            252             1008                   252
ib read         0               0               1440                   678.9
eb write        1440            480             1440                   1037.4
eb read         0               0               1008                   1008
icm read        0               0               480                    480
ecm read        0               0               1008                   1008
==============  ==============  ==============  =====================  =====================

The differential simulation against release 1.2 (``scripts/diff_sim.sh``) ran all 11 bench runs
with every output pin compared in every cycle after reset: 0 differing cycles. The IDLE case of
lever 3 did not occur in the bench's runs.

Egress setup at egr_data[21]
----------------------------

The path had six delay cells, each loaded by about 64 fF where the other ports' cells see 3 to
7 fF. Legalization had split the chain around an obstacle beside the pad into two groups 240 um
apart (y 1425 to 1429 um and 1648 to 1667 um), with alternate cells in each group, so the chain
crossed the gap six times. Each cell took 1.07 ns at the slow corner against 0.61 ns in a
gathered chain.

A trial on the routed database, with placement parasitics, gave the effect of putting the same
cells in the same places in a new order (one corner per session):

=============================  ===============  ===============
Order of the cells             setup, slow      hold, fast
=============================  ===============  ===============
as placed                      -0.337 ns        +0.931 ns
south group first              +0.972 ns        +0.456 ns
north group first (flop side)  +1.090 ns        +0.395 ns
=============================  ===============  ===============

The ECO stage (``flow/colesberg/eco.tcl``) now reorders any egress chain that spans more than
100 um, nearest the launching flop first, before its repairs, and the moved cells' nets are
routed again with the rest. Rerun from the ECO stage on this run's routed database, it reordered
only ``u_pad_egr_data21``, and a partial signoff run (slack, electrical, clocks) passed all 57
slack items: egr_data[21] has at least +1.30 ns of setup at slow and +0.319 ns of hold at fast.
The worst output setup is spi_miso at +0.625 ns and the worst hold +0.047 ns.

Utilization and spare clusters
------------------------------

Routed utilization rose from 52.7% to 53.16%, 24,063 um2 more cell area than 1.2:

=============================================  ===========
Cells                                          um2
=============================================  ===========
143 scan flops (lever 1 data lanes, lever 2    +9,081
fields, lever 3 flags, the two CM_CE bits)
70 sg13g2_buf_16 in the clock trees            +3,175
132 sg13g2_mux2_1 (register load enables)      +2,395
278 tie-high and 132 tie-low cells             +2,976
119 sg13g2_dlygate4sd3_1 (hold)                +1,943
22 spare flops and the rest                    +4,493
=============================================  ===========

Of the whole cell area, 4,396 tie-high cells on the reset pins of flops without a reset
(synthesis ties those pins, and the floorplan gives each pin a tie cell of its own) take
31,900 um2, 0.57 points of utilization. The global placement hook now lets the flops whose tie
cells stand in one 30 um square share one, up to eight pins a cell (the Liberty fanout limit).
On this run's placement that removes 3,280 cells, about 23,800 um2 or 0.42 points. Spare cells
keep a tie cell on every pin.

The spare placer made 83 clusters where 1.1 and 1.2 have 72. Its SPI area is the box of the
``spi_sclk`` registers, and placement had pulled the MISO shift register's last stage
(``transmit_data[7]``) to y = 634 um, by its pad, where the others stand between y 1448 and
1763 um. The box grew fourfold and took 11 more clusters. ``flow/colesberg/spares.tcl`` now
leaves out any register more than 300 um from the median, and the address registers at the
banks load in every cycle again, as in 1.2, which takes 76 load enables out. Together these
are worth about 5,500 um2. With the shared tie cells the three changes should bring routed
utilization to about 52.6%. A flow run of the sources of commit c926fe1 (the area build) measured
52.62% at global route, with 70 spare clusters, no overflow and 3,301 tie cells shared, and
52.63% routed (702,322 um2 of cells, less than 1.2's 708,062). Its ECO stage reordered the
chain of ``egr_data[21]`` again (seven cells), and a partial signoff run on its GDS and database
(slack, electrical, clocks) passed all 57 slack items, 28 electrical and 30 clock items:
setup +0.219 ns at the slow corner (ECM word to ``eb0``'s read enable, a path that 1.3 does not
change), hold +0.047 ns. A full signoff run of that layout, with ``--record``, is still to come,
and until it passes the utilization miss is listed.

Bad inputs
----------

``tests/checks/run_bad_inputs.sh`` on this run's build: ``BAD INPUTS PASS: all 55 cases fail as
expected``, the new ones among them (a monitor log whose total disagrees with its rows, a row
count raised by one, the 1.3 model on 1.2 counts, an unparsed and an inconsistent
``instances.tsv``, and egress scan muxes that pass functional data in test mode, which the bench
passes and the differential simulation fails with 534 differing cycles). The two cases of the
metal-only change's ECO check were not run, since this build holds no metal-only change.
