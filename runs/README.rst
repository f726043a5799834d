Runs
====

RTL freeze: commit bb5808d. A later change needs a reason from a report, a review or a failing
test. Release 1.2 folded its metal-only change into the RTL, and release 1.3 changes the RTL for
the power levers alone, with the power report of 1.2 as the reason
(``2026-12-25_power_1_2.rst``). The outline was set at freeze from the third routed
run: 0.6668 mm2 of placed standard cells (no fill or decap) and 2.2597 mm2 of macros give 52%
over a core of 1804.8 x 3118.5 um, so the die is 2584.8 x 3900 um (10,080,720 um2). The width
never grows.

One row per run that decided something. Slacks are at the slow corner (setup) and the fast
corner (hold), in ns; ``est.`` marks figures from placement parasitics rather than extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``2026-12-23_first_synthesis``
     - e210d59
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,405 cells (depth 48), 14,677 (depth 64)
   * - ``2026-12-23_trial_placement``
     - 6ef9a37
     - placement
     - +1.219 (est.)
     - 0
     - -0.590 (est., unrepaired)
     - n/a
     - n/a
     - 49.1% of a 1800 x 3118.5 um core
   * - ``2026-12-24_flow_to_gds``
     - f2322a5
     - GDS (no seal ring or fill)
     - -31.97 (-1.61 without spi_cs_n)
     - n/a
     - -0.79
     - 0
     - 0 (router)
     - 50.1% placed, 52% routed (est.)
   * - ``2026-12-24_signoff_first_route``
     - e8f644b
     - sign-off, SIGNOFF FAIL
     - -31.99
     - -65.96
     - -0.886
     - 0
     - density rules only
     - die 10.06 mm2, core 5.61 mm2
   * - ``2026-12-24_third_route``
     - 9371005
     - GDS, seal ring and fill
     - see the sign-off run
     - n/a
     - n/a
     - 0
     - 0 (router)
     - about 32,000 placed cells
   * - ``2026-12-24_signoff_third_route``
     - 9371005
     - sign-off (DRC unfinished)
     - -3.376
     - -73.65
     - -0.696
     - 0
     - 16 density markers (partial)
     - about 32,000 placed cells, core 5.61 mm2
   * - ``2026-12-24_cm_channel_blockage``
     - bb5808d
     - global routing, stopped
     - n/a
     - n/a
     - n/a
     - 8,804 items after 10 extra iterations
     - n/a
     - core 1804.8 x 3118.5 um
   * - ``2026-12-24_fourth_route``
     - cfa848c
     - GDS, partial sign-off
     - +0.123 (shift), +0.144 (func)
     - 0
     - -0.989 (shift, slow), -0.039 (func, fast)
     - 0
     - 0 (router)
     - core 1804.8 x 3118.5 um
   * - ``2026-12-24_signoff_clean_checkout``
     - 266494a (open list of d27940d)
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (rtl not listed)
     - +0.318
     - 0
     - -0.171 (shift, fast), -0.131 (func, slow)
     - 0
     - 0 (863 rules and density), LVS 28 of 28
     - 32,740 cells, 0.679 mm2; die 10.08 mm2
   * - ``2026-12-24_rtl_register_merge``
     - 6d5944a
     - synthesis, rtl check only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5633 flops (24 more, none merged)
   * - ``2026-12-24_eco_stage``
     - 0646a3b
     - ECO trials on the clean-checkout database, then the dev flow
     - +0.66 (ECO report)
     - 0
     - -0.29 before, +0.05 after the ECO (ECO report)
     - 0
     - 0 (router)
     - 9 hold and 16 slew buffers
   * - ``2026-12-24_signoff_dev``
     - 0646a3b (working tree)
     - GDS, full sign-off and own checks, not a clean checkout
     - +0.473 (egress)
     - 0
     - met
     - 0
     - 0, LVS 28 of 28
     - port skew 1.345 ns open
   * - ``2026-12-24_signoff_release``
     - beee270
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL (stale rows, antenna)
     - +0.476
     - 0
     - +0.041 (fast)
     - 0
     - passed, LVS 28 of 28
     - open: clock-pin slew, fanout, antenna
   * - ``2026-12-24_tree_fanout_far_sinks``
     - 76523a9
     - tree stage and ECO stage trials on the release run's placement and routes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 clock nets over 8 loads; 0 antenna nets (OpenROAD)
   * - ``2026-12-24_signoff_release_1_0``
     - 76523a9
     - ``make signoff`` from a clean checkout, SIGNOFF PASS, own checks, views and pin map passed
     - +0.564
     - 0
     - +0.050 (fast)
     - 0
     - passed (863 rules), LVS 28 of 28
     - 32,892 cells, 0.684 mm2, 52.3%; die 10.08 mm2
   * - ``2026-12-25_layout_1_1``
     - 36de0a9 (tie nets renamed as in d0c8a70)
     - ``make signoff --record`` in the working tree: spares, decap, SRAM LEF copies, capture
       mode; SIGNOFF PASS with the lock compared, ``runs/signoff.csv`` renewed
     - +0.505
     - 0
     - +0.032 (fast)
     - 0
     - passed, LVS 28 of 28
     - 34,739 cells, 0.708 mm2, 52.7%; 111,496 decap
   * - ``2026-12-25_signoff_release_1_1``
     - c1c1081
     - ``make signoff --release`` from a clean checkout beside the project: SIGNOFF PASS with lock
       and record compared, own checks, views, pin map, spare table and base digest passed
     - +0.505
     - 0
     - +0.032 (fast)
     - 0
     - passed, LVS 28 of 28
     - 34,739 cells, 0.708 mm2, 52.7%; base digest equal to ``2026-12-25_layout_1_1``
   * - ``2026-12-25_eco_dev``
     - ae077fb to acd48fe, in the working tree
     - metal-only change on the development 1.1 build: first sign-off of ``colesberg_eco`` found
       a short and a spacing miss where the held nets' router patches were left out; after the
       fix every check passed (DRC and LVS in a run of their own), ``runs/signoff.csv`` renewed
     - +0.505
     - 0
     - +0.032 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 17 spare cells used, 50 nets touched and rerouted, 0 cells added or moved
   * - ``2026-12-25_signoff_release_1_2``
     - acd48fe
     - ``make signoff --release`` from a clean checkout beside the project: 1.1 rebuilt
       (``6_final.odb`` equal to the 1.1 release) and SIGNOFF PASS, the metal-only change built on
       it and SIGNOFF PASS, lock and record compared, every own check of both passed
     - +0.505
     - 0
     - +0.032 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28, both configurations
     - 17 spare cells used, 50 nets rerouted, 0 cells added or moved; 30 kept layers equal to 1.1
   * - ``2026-12-25_power_1_2``
     - c80a73b (1.2 sources), dev sign-off of 1.2
     - power of release 1.2 split by group and SRAM accesses counted on the workload: sign-off's
       48.6 mW for the SRAMs against 64.2 mW by energy per access is OpenSTA's independent-pin
       probability on enables that share a net
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``2026-12-25_signoff_dev_1_3``
     - f73bf5b (levers of 4c7cc33)
     - full flow and signoff of 1.3 with ``--record``: SIGNOFF FAIL on output setup at
       ``egr_data[21]`` (delay chain split by legalization), power goals met (144.85 mW, SRAMs
       18.63 mW), utilization 53.16% over its band, 83 spare clusters; rerun from the ECO stage
       with the chain reordered: all 57 slack items passed
     - -0.873 (+0.625 after the ECO rerun)
     - -0.873
     - +0.047 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 732,190 um2 of cells, 53.16% routed
   * - ``2026-12-25_area_1_3``
     - c926fe1
     - flow to the filled GDS with shared reset tie cells, the spare placer's median filter and
       ungated bank address registers, then a partial signoff run (slack, electrical, clocks):
       all items passed; record in ``2026-12-25_signoff_dev_1_3.rst``
     - +0.219
     - 0
     - +0.047 (fast)
     - 0
     - not run
     - 702,322 um2 of cells, 52.63% routed, 70 spare clusters
   * - ``2026-12-25_signoff_record_1_3`` (first attempt)
     - 3baf832
     - full signoff run with ``--record`` on the area build: every check and own check passed
       but ``antenna``, one gate at ratio 763.69 against 200 after six diode rounds; record in
       ``2026-12-25_signoff_record_1_3.rst``
     - +0.219
     - 0
     - +0.047 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 702,322 um2 of cells, 52.63% routed
   * - ``2026-12-25_signoff_record_1_3``
     - 0f0e4f0
     - the area build rerun from the ECO stage with a diode under the gate's pin, then a full
       signoff run with ``--record``: SIGNOFF PASS, every own check passed, power 145.72 mW
       (SRAMs 18.63 mW); ``runs/signoff.csv`` renewed
     - +0.219
     - 0
     - +0.047 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 702,305 um2 of cells, 52.63% routed, 70 spare clusters
   * - ``2026-12-26_signoff_release_1_3`` (first attempt)
     - 8f8c275
     - flow from an empty build folder to the sealed and filled GDS with the clear-arc
       exceptions in the constraints, then ``SIGNOFF ERROR``: sign-off refuses ``--release``
       with ``--record``; record in ``2026-12-26_signoff_release_1_3.rst``
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - flow to GDS in 2 h 08 min
   * - ``2026-12-26_signoff_record_1_3b``
     - 8f8c275
     - ``signoff run --record`` on that layout: SIGNOFF PASS, 30 passed; ``runs/signoff.csv``
       renewed (35 exceptions); clear arcs timed: 1 endpoint misses, 2,162 / 1,186 / 1,186 with
       the constraints of 1.2
     - +0.273
     - 0
     - +0.022 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 703,913 um2 of cells, 52.66% routed, 70 spare clusters
   * - ``2026-12-26_signoff_release_1_3``
     - 3d3d3f1
     - the release run on the same layout: SIGNOFF PASS, 31 passed, every recorded figure
       compared and equal; every own check passed; record in
       ``2026-12-26_signoff_release_1_3.rst``
     - +0.273
     - 0
     - +0.022 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 703,913 um2 of cells, 52.66% routed, 70 spare clusters
   * - ``2026-12-27_signoff_record_1_3_1``
     - b185199
     - an antenna diode beside each SRAM input driven by logic and each gate an SRAM drives
       (1,316 before global routing, 22 in the ECO stage); flow to GDS in the working
       checkout, then ``signoff run --record``: SIGNOFF PASS, 30 passed; ``runs/signoff.csv`` renewed; the
       stricter antenna count marks no SRAM input, 2 gates at 200.2
     - +0.576
     - 0
     - +0.013 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 711,459 um2 of cells, 52.79% routed, 70 spare clusters
   * - ``2026-12-27_signoff_release_1_3_1``
     - 982021a
     - the release run on a layout built from an empty build folder in a clean clone of
       b185199 (final netlist equal to the record run's): SIGNOFF PASS, 31 passed, every
       recorded figure compared and equal; every own check passed; record in
       ``2026-12-27_signoff_release_1_3_1.rst``
     - +0.576
     - 0
     - +0.013 (fast)
     - 0
     - passed (3 of 3), LVS 28 of 28
     - 711,459 um2 of cells, 52.79% routed, 70 spare clusters
