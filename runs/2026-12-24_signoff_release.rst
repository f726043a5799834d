Release run
===========

Run: ``make signoff JOBS=8 SIGNOFF_RECORD=--record`` in a clean clone of commit beee270, with
an empty build folder and an empty HOME, on 8 cores. It went through synthesis, floorplan,
placement, the tree, global and detailed routing, the ECO stage, finish, seal ring and fill,
and then the signoff run. The figures below were read from its log once the signoff run had
ended; its own checks, views and pin map were still running, so they, and the
``runs/signoff.csv`` that it records, are not part of this record.

::

    SIGNOFF FAIL colesberg (not signed off): 23 passed; failed: rtl, antenna, slack;
    open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2817 s

Results
-------

::

    PASS  lvs          28 of 28 items passed, 1722 s
    FAIL  antenna      0 of 1 items passed, 139 s
            fail nets: 1 nets break an antenna rule: net19390 on Metal3 at
            u_core.frame_pulse$_DFF_PN0_/RESET_B (ratio 240.01, at most 200.00)
    OPEN  electrical   13 of 19 items passed, 180 s
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst
            clkbuf_0_u_core.u_cm_read.ecm_wdata_clock/X 16 (at most 8), ...
    OPEN  clocks       17 of 19 items passed, 293 s
            fail slew/func/typ_1p20V_25C: 188.45 ps (at most 150),
            u_core.u_cm_read.ecm_response[58]$_DFF_P_/CLK; 1 of 5632 pins over
    FAIL  slack        39 of 40 items passed, 183 s
            fail pending/*: nothing fails under the pending row colesberg:slack: remove the row
    FAIL  rtl          7 of 8 items passed, 658 s
            fail pending/*: nothing fails under the pending row colesberg:rtl: remove the row

Every other check that had run passed: design, size, structure, crossings, equiv, placement,
bench, parasitics, corners, grid, coverage, constrained, sdc, exceptions, gatesim, routing,
power, macros, mutants and ir.

====================================  ======================  ======================
Figure                                clean-checkout run      release run
                                      (266494a)               (beee270)
====================================  ======================  ======================
setup, func, slow                     +0.318 ns               +0.476 ns
hold, func, slow                      -0.131 ns               +0.213 ns
hold, func, fast                      -0.002 ns               +0.041 ns
hold, shift, fast                     -0.171 ns               +0.041 ns
port-register skew, shift, slow       1.506 ns                met (at most 1.2)
pins over slew, not pads              7                       0
clock-pin slew, typical               met                     188.45 ps, one pin
fanout over 8                         0                       2 clock roots (16)
antenna nets over                     0                       1 (ratio 240.01)
rtl registers not proved              2438 of 5556            0
DRC                                   0                       passed (3 of 3)
LVS                                   28 of 28                28 of 28
====================================  ======================  ======================

What is left
------------

- The slack and rtl rows were stale in this run: both checks pass, and the rows are removed.
- Clock-pin slew: the tree builder left ``ecm_response[58]`` on a level-6 net 650 um from its
  buffer. The same register had 190 ps in the dev run. A pass in the tree stage that gives such
  a register a buffer of its own is the next change; an ECO version of it was tried on the dev
  database and stopped on a script error, so it was not committed.
- Fanout: the new synthesis keeps 24 more flops, and the tree builder gave both CM write-data
  gates' trees a root with 16 level-4 buffers (5 loads in the clean-checkout run). The fix is a
  split of such roots after the tree, before routing.
- Antenna: one reset net after the ECO stage, which repairs antennas on the router's own check
  for up to three rounds. The release run's ECO log was not read for this record.
- lock reads not applicable in a clone outside the project folder.
