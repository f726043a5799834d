Own checks on bad inputs
========================

Run: ``CHECKS_WORK=<work> tests/checks/run_bad_inputs.sh <clean build>`` on one core,
against the flow and sign-off results of the clean-checkout run (commit 266494a layout, see
``2026-12-24_signoff_clean_checkout``), with the check scripts as changed here. The clean
build was only read. Every broken input that comes from the design (netlist, databases, SPEF,
report and workload log) is derived at run time into the work folder by a script in
``tests/cases/checks/``. None of them is kept in the repository. The runner took 3 min 58 s,
and all 31 cases failed as expected::

  BAD INPUTS PASS: all 31 cases fail as expected

A case counts only when the check exits nonzero, prints its own FAIL verdict and prints a
line that names the expected reason. An earlier pass of the runner reported two cases as
``MISS`` because the runner wrote its log over the derived workload log of those cases. That
showed the miss path working, and the log names were changed.

What the bad inputs found
-------------------------

- **Floorplan check, scan chains.** On the clean placed database the check printed
  ``note scan chains are not stitched yet: chain count and domains not checked`` and passed.
  The chains were stitched. Since each chain was given a scan-in gate (``scan_in_gate_<k>``,
  an AND with ``scan_en``), the trace from the ``ing_data`` pad stopped at that gate and found
  no SCD pin. The trace now follows the gate from A to X, an unstitched design fails, and a
  chain must end at its own scan mux (before, any scan mux counted). With the fix the clean
  database gives all 16 chains (271, 270, ..., 566, 567, 71 flops), equal to the chain map,
  and passes. An unreadable database now gives a FAIL line instead of an OpenROAD error.
- **LCLK tree, SPEF without a clock net.** With the leaf net of
  ``u_core.u_ingress_capture.data_q[0]`` taken out of the slow SPEF, the check reported the
  same insertion (2.954 ns) and skew (0.451 ns) as with the full SPEF and passed, because a
  net that has no parasitics is timed with its pin loads alone. Each timing session now lists
  the unannotated drivers and fails on any lclk net with a load among them. Ports and the
  pads' outside pins are left out, as in the slew part. The clean SPEFs pass with the same
  figures as before (18.7 s).
- **Scan shift, chain map.** A map that lost a chain line passed, with only the chains that it
  listed. The map is now held to ``chain_clocks`` of the flow settings, in count and clock.
- **Four-state reset and SRAM models.** Under ``set -e`` a missing RTL folder, a failed build
  or a bench run without a verdict ended the script with a nonzero status but no FAIL line.
  Both scripts now print one. The reset check takes ``RESET_4STATE_RTL`` to point at a
  copy of the RTL.
- **Targets.** A report that is JSON but not an object, or has a null figure, ended in a
  Python traceback. It now gives a FAIL line, and a report that is not JSON is named.

Cases and the lines printed
---------------------------

``WORK`` stands for the work folder (a scratch folder outside the repository). Times are
wall-clock seconds on one core.

Scan shift (``scripts/scan_shift.sh``)

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``netlist_missing``
     - no netlist file
     - ``FAIL scan_shift: netlist WORK/scan_shift/none.v is missing``
     - 0 s
   * - ``netlist_empty``
     - empty netlist
     - ``FAIL scan_shift: Verilator could not build the netlist (see WORK/scan_shift/netlist_empty/build.log)``
     - 0 s
   * - ``chain_map_missing``
     - no chain map
     - ``FAIL scan_shift: no scan chains (no chain map at WORK/scan_shift/none.txt)``
     - 0 s
   * - ``chain_map_short``
     - chain map without chain 15
     - ``FAIL scan_shift: WORK/scan_shift/chain_map_short.txt lists 15 chains, flow/colesberg/setup.tcl 16``
     - 0 s
   * - ``scd_swapped``
     - final netlist with the SCD nets of the first flops of chains 0 and 1 swapped
     - ``chain 0 clock cclk length 271: MISMATCH, pattern never seen on egr_data[0]``, then
       ``FAIL scan_shift: these chains do not shift through exactly their length: 0 1 (see WORK/scan_shift/scd_swapped/run.log)``
     - 62 s
   * - ``chain_broken``
     - final netlist with SCD of the last flop of chain 3 tied low
     - ``chain 3 clock cclk length 270: MISMATCH, pattern never seen on egr_data[3]``
     - 53 s

Four-state reset (``scripts/reset_4state.sh``)

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``rtl_missing``
     - no RTL folder
     - ``RESET 4-STATE FAIL: no chip RTL in WORK/reset_4state/none``
     - 0 s
   * - ``rtl_truncated``
     - RTL copy with ``colesberg_core.sv`` cut to its first half
     - ``RESET 4-STATE FAIL: the RTL does not build in Icarus``
     - 0 s
   * - ``irq_n_not_reset``
     - RTL copy in which the ``irq_n`` register keeps its value in reset
     - ``57.870 ns  unknown output in LCLK cycle 4: egr_fp 0 irq_n x egr_clk 1 egr_data 00000000``,
       then ``RESET 4-STATE FAIL: 41 faults``
     - 2 s

LCLK tree (``scripts/lclk_tree.tcl``)

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``odb_missing``
     - no database
     - ``FAIL lclk_tree: missing input WORK/lclk_tree/none.odb``
     - 0 s
   * - ``spef_missing``
     - no SPEF at either corner
     - ``FAIL lclk_tree: missing input WORK/lclk_tree/none/slow_1p08V_125C.spef; missing input WORK/lclk_tree/none/fast_1p32V_m40C.spef``
     - 0 s
   * - ``spef_empty``
     - empty SPEF at both corners
     - ``FAIL lclk_tree: slow func: the session stopped early (... [ERROR STA-1670]
       WORK/lclk_tree/spef_empty/slow_1p08V_125C.spef line 1, syntax error | ...)``, the same
       for fast (shortened here)
     - 4 s
   * - ``leaf_missing``
     - slow SPEF without the leaf net of ``data_q[0]`` (``clknet_4_8__leaf_lclk_west_north_regs``)
     - ``FAIL lclk_tree: slow func: 1 lclk nets have no parasitics in the SPEF, first clknet_4_8__leaf_lclk_west_north_regs``
     - 18 s
   * - ``leaf_loaded``
     - slow SPEF with 5 pF more on the driver pin of that leaf net
     - ``FAIL lclk_tree: slow func: insertion 4.257 ns at u_core.u_ingress_capture.data_q[2]$_DFF_P_/CLK is over 3.5 ns;
       slow func: skew 1.755 ns (u_core.u_egress_framer.g_port[0].u_out_fifo.u_write_sync.q[3]$_DFF_PN0_/CLK to
       u_core.u_ingress_capture.data_q[2]$_DFF_P_/CLK) is over 0.6 ns``
     - 19 s

Targets (``scripts/check_targets.py``)

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``report_missing``
     - no report.json
     - ``FAIL check_targets: [Errno 2] No such file or directory: 'WORK/check_targets/none.json'``
     - 0 s
   * - ``report_empty``
     - empty report.json
     - ``FAIL check_targets: WORK/check_targets/empty.json is not JSON (Expecting value: line 1 column 1 (char 0))``
     - 0 s
   * - ``macro_area_missing``
     - report without ``macro_area_um2``
     - ``FAIL check_targets: figure macro_area_um2 missing from the signoff report``
     - 0 s
   * - ``utilization_over``
     - report with the cell area 10% higher
     - ``FAIL check_targets: routed utilization 53.43% is outside 52 +/- 1%``
     - 0 s
   * - ``die_wider``
     - report with the die 10 um wider
     - ``FAIL check_targets: die 2594.80 x 3900.00 um differs from 2584.80 x 3900.00 um in flow/config.mk``
     - 0 s
   * - ``workload_log_missing``
     - no workload log
     - ``FAIL check_targets: [Errno 2] No such file or directory: 'WORK/check_targets/none.log'``
     - 1 s
   * - ``fp_to_fp_missing``
     - workload log without ``fp_to_fp_lclk``
     - ``FAIL check_targets: figure missing: fp_to_fp_lclk in WORK/check_targets/fp_to_fp_missing.log``
     - 0 s
   * - ``fp_to_fp_varies``
     - workload log with a second ``fp_to_fp_lclk`` of 2213
     - ``FAIL check_targets: fp_to_fp_lclk is not fixed: 2212, 2213``
     - 0 s
   * - ``bank_latency_8``
     - workload log with ``cm_to_eb_cycles_bank2`` at 8
     - ``FAIL check_targets: cm_to_eb_cycles_bank2 is 8, not 7``
     - 0 s

Floorplan (``scripts/check_floorplan.tcl``), each failing run ending in ``CHECK FLOORPLAN FAIL``

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``odb_missing``
     - no database
     - ``FAIL missing input WORK/check_floorplan/none.odb``
     - 1 s
   * - ``odb_unreadable``
     - a text file as database
     - ``FAIL cannot read WORK/check_floorplan/unreadable.odb: database file is not an OpenDB Database``
     - 0 s
   * - ``config_no_layer``
     - flow settings without ``MAX_ROUTING_LAYER``
     - ``FAIL MAX_ROUTING_LAYER is not set in WORK/check_floorplan/config_no_layer.mk``
     - 18 s
   * - ``macro_moved``
     - placed database with ``icm0`` 20 um lower
     - ``FAIL pin channel icm0/icm1 is 80.00 um, settings say 100.0``
     - 17 s
   * - ``chains_crossed``
     - placed database with the SCD nets of the first flops of chains 0 (cclk) and 10 (lclk) swapped
     - ``FAIL chain 0: 566 flops, 566 off cclk, ends at its scan mux: 0``
     - 17 s

SRAM models (``scripts/check_sram_models.sh``), each failing run ending in ``SRAM MODELS FAIL``

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Line printed
     - Time
   * - ``models_missing``
     - no model folder
     - ``FAIL model folder WORK/sram_models/none is missing``
     - 0 s
   * - ``model_empty``
     - model copy with an empty single-port model
     - ``FAIL Icarus could not build the models in WORK/sram_models/model_empty``
     - 4 s
   * - ``write_through_old_word``
     - model copy in which port B of the two-port 512x32 model returns the old word on a
       write-through read
     - ``FAIL project_icarus: read data differ from the kit model``
     - 20 s

Good inputs
-----------

Each changed check was also run once on the clean build's own inputs and passed, with the same
figures as the clean-checkout run's logs: ``PASS scan_shift`` (16 chains, 57 s),
``RESET 4-STATE PASS`` (2 s), ``PASS lclk_tree`` (2.954 ns and 0.451 ns slow, 19 s),
``PASS check_targets``, ``CHECK FLOORPLAN PASS`` (now with 16 chains traced, 23 s) and
``SRAM MODELS PASS`` (21 s). The floorplan check also passes on the current build's placed
database, with 16 whole chains (272 to 569 flops).

Not covered
-----------

- The runner is not in CI. It needs a finished build with sign-off results.
- The scan shift paths for a simulation that stops or times out, an unparsed chain-map line,
  and a missing Liberty or cell model were not driven by a case. The same holds for the reset
  bench ending without a verdict and for the SRAM check's kit models missing.
- The LCLK tree's clock slew part never ran. Neither SDC sets
  ``set_max_transition -clock_path``, so both modes print a NOTE and no slew is judged. Only
  the slow corner was perturbed, and only lclk nets are held to the SPEF. A SPEF that lacks
  another clock's or a data net still passes this check.
- The floorplan check's pad side and order, utilization, orientation, centre strip and
  Metal5 parts were not driven one by one. The moved macro also trips the halo checks.
- Neither scan check holds the chains' total to the number of scan flops, so a flop left out
  of every chain and out of the map would go unseen.
- The targets check takes the alignment depth from the RTL default, while the bench log
  states its own (``align_depth=64``). The two agree now, but nothing compares them.
- The bad-input scripts find cells by name in this build: the first and last flops from the
  chain map, ``u_core.u_ingress_capture.data_q[0]`` in the SPEF and ``icm0`` in the database.
  If a name goes, the derivation fails and the runner reports a miss.
