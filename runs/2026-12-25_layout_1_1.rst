Release 1.1 layout: spare cells, decap, SRAM LEF copies and the capture mode
=============================================================================

Run ``2026-12-25_layout_1_1``: ``make signoff JOBS=8 SIGNOFF_RECORD=--record`` in the working
tree at commit 36de0a9, on the development build folder, with the signoff part run again by
``scripts/signoff_all.sh`` after the one-off fix described below. It renewed
``runs/signoff.csv``. This is not the release run: that is a clean checkout with ``--release``,
still to be made.

The RTL and the bench are those of release 1.0: ``git diff 76523a9 HEAD -- rtl/ tb/`` is empty.

What changed against release 1.0
--------------------------------

- Spare cells (``flow/colesberg/spares.tcl``), made after global placement and fixed: 72
  clusters, each with two NAND2, two NOR2, two INV, AND2, MUX2, A21OI, BUF_4 and two
  ``sg13g2_dfrbp_1``, every gate with its own abutting tie-low and each flop with a tie-low on D
  and a tie-high on RESET_B. The flops hang on the local tree (66 on cclk, 60 on lclk, 18 on
  spi_sclk, ``4_spare_sinks.txt``) and are in no chain.
- Decap (``flow/colesberg/decap.tcl``) before detailed routing, with ``global_connect`` after it.
  The ECO stage deletes and refills plain fill only.
- The flow and sign-off read run-time copies of the SRAM LEFs (``flow/colesberg/sram_lef.py``).
- A third timing mode, capture (``constraints/colesberg_capture.sdc``), with its ``rst_n``
  crossing entry.

Attempts
--------

The first attempt stopped in its ECO stage: the placement check of a CI run on the same commit
found 3,456 spare supply pins on no net, because ``global_connect`` passes over dont_touch
instances. The supplies are now connected before the spares are made dont_touch (commit
36de0a9), and the flow ran again from placement.

The second attempt's flow passed, but its first signoff run failed two checks on names:

::

    FAIL  parasitics   0 of 3 items passed
          693 of 33566 loaded nets have no or partial parasitics (unrouted or open?): spare_7_1_nand2_1_tie, ...
    ERROR gatesim      final/build: yosys exited with 1: ... Cannot add cell `\spare_0_10_a21oi_0_tie'
          because a signal with the same name was already created

Each tie net had the name of its tie cell, which the SPEF name map and Yosys both take as one
object. The flow now gives each tie net the suffix ``_out`` (commit d0c8a70). For this run the
1,008 tie nets of ``6_final.odb`` were renamed in place by a one-off OpenROAD script (``$net
rename``, no other change), and ``scripts/signoff_all.sh`` ran again on it. The flow's own
``6_final.v`` still had the old names, so the scan-shift check could not build it; it passed on
sign-off's netlist of the renamed database instead (below). The release run rebuilds all of it
from the fixed flow.

Results
-------

SIGNOFF PASS, 29 checks passed, with the lock compared (``lock 2 of 2 items passed``); frozen,
rebuilt, levels, faults and record not applicable. Own checks: reset_4state, lclk_tree,
check_targets, views (12 files), pinmap, spare_table and base_digest passed in the run.
scan_shift failed in the run on the flow's netlist, as explained above, and passed on
``build/signoff/colesberg/layout/final.v`` (16 chains, 272/569/71 flops). The antenna probe
failed in the run because klayout saved its report relative to the GDS's folder; the script now
takes an absolute path, and the probe ran again by hand on the same GDS.

=======================================  ===================  ===================
Figure                                   1.0 (release run)    1.1 (this run)
=======================================  ===================  ===================
setup func slow / typ / fast (ns)        +0.564 / 3.084 /     +0.505 / 3.022 /
                                         4.276                4.234
setup shift slow / typ / fast (ns)       +0.577 / 4.229 /     +0.548 / 4.207 /
                                         5.832                5.923
setup capture slow / typ / fast (ns)     not timed            +0.548 / 4.207 /
                                                              5.923
hold func slow / typ / fast (ns)         +0.265 / 0.143 /     +0.149 / 0.089 /
                                         0.050                0.032
hold shift slow / typ / fast (ns)        +0.265 / 0.143 /     +0.149 / 0.089 /
                                         0.050                0.032
hold capture slow / typ / fast (ns)      not timed            +0.149 / 0.089 /
                                                              0.032
placed cells (no fill, decap or tap)     32,892               34,739
cell area (um2)                          683,577              708,062
routed utilization                       52.29%               52.73%
decap cells                              0                    111,496 (3.91 nF)
IR drop VDD / VSS                        0.436% / 0.389%      0.457% / 0.379%
power, workload, typical (estimate)      171.7 mW             174.1 mW
clock power                              23.0 mW              24.7 mW
leakage                                  0.016 mW             0.103 mW
clock-pin slew at typical                75.1 ps              88.9 ps
LCLK insertion / skew, slow              2.953 / 0.531 ns     2.874 / 0.396 ns
wire length                              2.460 m              2.481 m
=======================================  ===================  ===================

The worst setup path is still the egress output ``egr_data[21]``; the worst hold paths are SRAM
input pins (``eb1`` B_ADDR[3] at fast, ``ib0`` A_BM[15] at slow and typical). Capture's
internal paths are those of shift with scan_en low, and its figures match shift's. Capture port
margins (``scripts/port_margins.sh`` with the capture SDC): ingress hold +0.344 ns at slow, SPI
input hold +1.460 ns and egress hold +3.921 ns at fast, every setup above +1.1 ns.

Decap and the ECO stage (``5_2_decap.rpt``, ``5_4_eco_decap.rpt``)::

    sg13g2_decap_8    109112 cells    35.48 fF each
    sg13g2_decap_4      2384 cells    17.92 fF each
    decap total       111496 cells    3.913 nF at typical
    decap cells before the ECO stage: 111496
    decap cells after the ECO stage:  111496

The ECO stage added 6 hold buffers and 7 slew buffers, routed 309 nets again and cleared 4
antenna nets in one round. The capacitance per cell is from ``scripts/decap_cap.sh`` (ngspice
on the kit's netlists, typical corner) and is flat from 10 to 100 MHz.

Spare cells: 72 clusters, 720 gates, 144 flops and 1,008 tie cells, 21,424 um2 (0.38% of the
core). The table is in the integration notes.

SRAM LEF copies: the kit's three SRAM LEFs already carry ANTENNAGATEAREA (0.20085 um2 for most
pins) on all 912 input pins, so ``sram_lef.py`` added none and the copies equal the kit's files.
Sign-off's antenna check passed with them.

Stricter antenna count (``scripts/antenna_strict.sh`` on this run's GDS, outside sign-off)::

    20 markers on 4 gates in build/antenna_strict/antenna.lyrdb
    gate at ( 2005.58,  3006.69) um  sum_m1_m3  208.4  Ant.b_Metal3 ... Ant.b_TopMetal2
    gate at ( 2147.01,  3006.69) um  sum_m1_m3  208.5  Ant.b_Metal3 ... Ant.b_TopMetal2

Two nets, each on two gates inside SRAM ``eb1`` near its pin edge, at 208.4 and 208.5 against
200. The three ``eb2`` nets of release 1.0 are gone. The probe credits no driver's diffusion,
so these are not repaired by the flow.

Base digest (``make base-digest``, on the renamed database; the release run's own digest is
the one to keep)::

    version yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    version openroad   26Q2
    version klayout    KLayout 0.30.8
    version verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0
    version klayout.db 0.30.12
    version flow       sha256 403a5605a717d152... (scripts and platforms/ihp-sg13g2, 234 files)
    version kit        sha256 0dfac89823a5682f... (sg13g2_stdcell, sg13g2_io, sg13g2_sram, 159 files)
    digest layers 20 sha256 944053fc2e8e67063f0a4eddb2bd697d52ee7ce1c0c5a6dd4241bf039d041866
    digest instances 235853 sha256 e71ee50af64d681620bbaff7cc84cffd12cf617ee3e506d3284dd9134b4103c3

Timing of the run: placement 2 min of global placement, tree 2 min, global routing and repair
17 min, detailed routing 37 min, about 1 h 48 min for the flow with the ECO, seal ring and fill;
sign-off 1 h 1 min, of which DRC 58 min and LVS 34 min side by side.

Not done here
-------------

- The release run: a clean checkout beside the project, with ``--release``.
- The spare-sink check was seen to fail on the release 1.0 tree-stage database (no spares);
  that case is not in ``tests/checks/run_bad_inputs.sh``.
- The specification's port margins table and ``doc/pinmap.rst`` still come from the release
  1.0 run.
