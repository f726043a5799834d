Release 1.1 run
===============

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--release SIGNOFF_RUN=2026-12-25_signoff_release_1_1``
in a clean clone of commit c1c1081 beside the project folder, with an empty build folder and an
empty HOME, on 12 cores (``taskset -c 0-11``). It went through synthesis, floorplan, placement
with the spare cells, the tree, global routing, decap, detailed routing, the ECO stage, finish,
seal ring and fill, the signoff run under the release bars, the own checks, the hand-off views,
the pin map, the spare-cell table, the base digest and the stricter antenna probe. The flow took
1 h 40 min (finish, seal ring and fill 24 min of it), the signoff run 30 min (DRC 1590 s and
LVS 1811 s side by side), and the steps after it 3 min.

The RTL and the bench are those of release 1.0: ``git diff 76523a9 c1c1081 -- rtl/ tb/`` is
empty.

::

    SIGNOFF PASS colesberg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    PASS  signoff
    PASS  scan_shift
    PASS  reset_4state
    PASS  lclk_tree
    PASS  check_targets
    PASS  views
    PASS  pinmap
    PASS  spare_table
    PASS  base_digest
    PASS  antenna_strict

The lock was compared (``0 of 1 locked files are missing or changed``), and every one of the 21
recorded figures lay within its bound of ``runs/signoff.csv``. The release bars left no item
open (``tb/pending`` is empty).

Flow
----

The tree stage's spare-sink report passed (66 spare flops on cclk, 60 on lclk, 18 on
spi_sclk). Global routing ended with no overflow. The ECO stage, on sign-off's extraction::

    before: 45 slew and 37 capacitance violations
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO ANT-0002] Found 4 net violations.        (round 1, 5 diodes)
    [INFO ANT-0002] Found 0 net violations.
    after: 36 slew and 36 capacitance violations
    decap cells before the ECO stage: 111496
    decap cells after the ECO stage:  111496

The 36 left in OpenROAD's count are the pad pins that face the board, which sign-off holds to
their delay tables.

Results against release 1.0
---------------------------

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
timed endpoints                          27,901               41,853
placed cells (no fill, decap or tap)     32,892               34,739
logic cells, registers (synthesis)       17,690, 5,633        17,690, 5,633
cell area (um2)                          683,577              708,062
routed utilization                       52.29%               52.73%
spare cells                              none                 72 clusters, 21,424 um2
decap cells                              0                    111,496 (3.91 nF)
IR drop VDD / VSS                        0.436% / 0.389%      0.457% / 0.379%
power, workload, typical (estimate)      171.7 mW             174.1 mW
clock power                              23.0 mW              24.7 mW
leakage                                  0.016 mW             0.103 mW
clock-pin slew at typical                75.1 ps              88.9 ps
port-register skew (shift, cclk)         0.803 ns             0.841 ns
LCLK insertion / skew, slow              2.953 / 0.531 ns     2.874 / 0.396 ns
wire length                              2.460 m              2.481 m
DRC / LVS                                3 of 3 / 28 of 28    3 of 3 / 28 of 28
=======================================  ===================  ===================

Every figure equals that of the development run ``2026-12-25_layout_1_1`` to the last digit
given there. The worst setup path is still the egress output ``egr_data[21]``. The worst hold
paths are SRAM input pins (``eb1`` B_ADDR[3] at fast, ``ib0`` A_BM[15] at slow and typical),
18 ps thinner at fast than in 1.0. The cause was not traced. The rise in leakage is that of the
decap cells (791 pW for each ``sg13g2_decap_8`` in the typical Liberty, 0.086 mW for 109,112
of them). Capture's internal paths are those of shift with ``scan_en`` low, so their figures
match.

Port margins in functional mode (``scripts/port_margins.sh`` on this run's layout and
extraction, one corner to a session), worst corner:

===========================  ===========  ==============  ===========  ==============
Port group                   1.0 setup    1.0 hold        1.1 setup    1.1 hold
===========================  ===========  ==============  ===========  ==============
ingress                      +1.561 ns    +0.630 ns slow  +2.166 ns    +0.344 ns slow
egress data                  +0.564 ns    +0.177 ns fast  +0.478 ns    +0.161 ns fast
``egr_fp``                   +2.040 ns    +0.216 ns fast  +1.988 ns    +0.226 ns fast
``spi_miso`` (8 pF)          +0.661 ns    none binding    +0.565 ns    +51.290 ns fast
``irq_n`` (8 pF)             +1.132 ns    none            +1.137 ns    none
``spi_mosi``                 +3.557 ns    none binding    +3.938 ns    +50.460 ns fast
``spi_cs_n``                 +3.404 ns    +0.416 ns fast  +3.674 ns    +0.324 ns fast
===========================  ===========  ==============  ===========  ==============

In capture mode the same script with the capture constraints gave at least +0.344 ns of
ingress hold (slow), +1.460 ns of SPI input hold and +3.921 ns of egress hold (fast), and every
setup margin above +1.1 ns. The script's egress hold (+0.161 ns at ``egr_data[0]``) is 8 ps
below sign-off's own output-hold figure (+0.169 ns at ``egr_data[9]``). The difference was not
traced.

Other checks of the run
-----------------------

- Scan shift flushed all 16 chains of the flow's routed netlist (272 and 271 flops on cclk,
  569 and 568 on lclk, 71 on spi_sclk).
- LCLK tree: 2.874 ns insertion and 0.396 ns skew at slow, 1.236 ns and 0.186 ns at fast, over
  2,903 registers.
- Views: 12 files read back, among them three Liberty models of 78 ports, each written one
  corner to a session, and SPEF at two corners that annotates all 33,566 nets.
- Spare cells: 72 clusters, 720 gates, 144 flops, 1,008 ties, 21,424.4 um2 (0.38% of the core),
  written into the integration notes.
- ``6_final.odb`` has SHA-256 5fd57cd28debb0fe1278eb06b098d9b8d3672217096c0152bdd910c0cdb15447.

Base digest (``make base-digest``)::

    version yosys      Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    version openroad   26Q2
    version klayout    KLayout 0.30.8
    version verilator  Verilator 5.046 2026-02-28 rev conda-forge build 0
    version klayout.db 0.30.12
    version flow       sha256 403a5605a717d152... (scripts and platforms/ihp-sg13g2, 234 files)
    version kit        sha256 0dfac89823a5682f... (sg13g2_stdcell, sg13g2_io, sg13g2_sram, 159 files)
    digest layers 20 sha256 944053fc2e8e67063f0a4eddb2bd697d52ee7ce1c0c5a6dd4241bf039d041866
    digest instances 235853 sha256 e71ee50af64d681620bbaff7cc84cffd12cf617ee3e506d3284dd9134b4103c3

Both digests equal those of the development run, whose tie nets had been renamed by hand, so
the renaming changed no base layer and no instance or place. The whole record is committed as
``runs/2026-12-25_base_digest_release_1_1.txt``, and ``make base-compare`` with it as RECORD,
run again on this build, printed ``PASS base_digest: tool versions, base layers and instances
equal``.

Stricter antenna count (``scripts/antenna_strict.sh`` on this run's GDS, outside sign-off)::

    20 markers on 4 gates in build/antenna_strict/antenna.lyrdb
    gate at ( 2005.58,  3006.69) um  sum_m1_m3  208.4  Ant.b_Metal3 ... Ant.b_TopMetal2
    gate at ( 2147.01,  3006.69) um  sum_m1_m3  208.5  Ant.b_Metal3 ... Ant.b_TopMetal2

Two nets, each on two gates inside SRAM ``eb1``, at 208.4 and 208.5 against 200, as in the
development run. Sign-off's antenna check passes them. They were not repaired. The sign-off
tool's notes for this kit let a ratio up to 220 stand on this count.

Own checks on bad inputs
------------------------

``CHECKS_WORK=<work> tests/checks/run_bad_inputs.sh <this run's build>`` at commit 1804190,
which adds three cases for the tree stage's spare-sink report (no spares, a spare flop's D on
its tie-high, a spare gate without dont_touch). All 40 cases failed as expected, the scan-shift
cases among them, which on the development build had stopped earlier on its old netlist::

    ok    spare_sinks no_spares: SPARE SINKS FAIL (0 findings, 0 clocks) (1 s)
    ok    spare_sinks flop_d_high: FAIL spare_7_1_dfrbp_0: D is not on a tie-low (3 s)
    ok    spare_sinks gate_touchable: FAIL spare_7_1_buf4_0 (sg13g2_buf_4) is not dont_touch (4 s)
    BAD INPUTS PASS: all 40 cases fail as expected

Not checked here
----------------

- Sign-off treats the SRAMs, the pad cells, corner and filler cells and the bond pads as black
  boxes in DRC and LVS, does not count 1,206 markers inside them where a bond pad meets its
  I/O cell, and did not run the kit's optional extra DRC rules on a design of this size. Its
  antenna check skips the output pads' inputs and the bond pads.
- The netlists are compared only with ``scan_en`` and ``test_mode`` at 0, and one of 20,580
  compare points of the RTL match (``u_core.cm_req_wdata[57]``) rests on 20,000 random cycles
  rather than a proof.
- Extraction is nominal, with 1.12 and 0.88 capacitance scaling at the slow and fast corners.
  The fast corner's SRAM timing uses the kit's -55 C SRAM view.
- The power figure is an estimate: its activity comes from a simulation without cell delays.
- No ATPG tool is on the machine, so no test patterns were made.
