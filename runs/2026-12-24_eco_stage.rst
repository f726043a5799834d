ECO stage and the field gate
============================

Runs: three trials of ``flow/colesberg/eco.tcl`` on the routed database of the clean-checkout
run (commit 266494a), then a dev run of the whole flow in the working tree at commit 0646a3b
(``make -f flow/flow.mk finish final-gds``) and ``scripts/signoff_all.sh`` on its layout.

Causes
------

Three misses of the clean-checkout run had one cause between them, the egress reader's field
clock gate. The tree builder gave its branch a tree of its own and left the gate where the
placer had put it, beside its enable logic, 276 um from the root of that tree. The gate
(``sg13g2_slgcp_1``) drove 0.21 pF of routed wire to the root, with a 1.34 ns edge, and took
1.08 ns at the slow corner. Every register on the field clock was clocked up to 1.4 ns after
the rest of cclk:

- the scan hop ``eb0.rd_en`` to ``eb0.rd_addr[9]``, across that skew, failed hold by 0.131 ns;
- ``eb3.rd_addr[8]``, a chain end, was the port register clocked 1.5 ns after the mean in shift
  mode.

The slew misses were on long nets behind weak gates (``_14955_``, an ``o21ai_1`` driving 446 um)
and on SRAM data and address pins. The repair on the global routes had seen them with too little
load. Over the 2787 signal nets longer than 150 um, the global-route estimate of wire
capacitance matched sign-off's extraction on the whole (extract/estimate 1.08), but one net in
ten was 1.4 to 1.8 times its estimate and the worst 3 times, where the detailed router went
round a macro. A 30% margin can't cover that, and nothing repaired after detailed routing.

==========================  ==============  ===============  ==============
Net                         placement est.  global route     extracted
==========================  ==============  ===============  ==============
``_12382_`` (wire, pF)      0.078           0.114            0.180
field clock (wire, pF)      0.040           n/a              0.181
==========================  ==============  ===============  ==============

Fixes
-----

- ``clock.tcl`` moves each clock gate whose branch root lies over 100 um away beside that root.
  In the dev run the root had a copy across a macro, the moved gate drove both, and it still
  took 1.36 ns; its registers came up to 1.2 ns late (field sinks 3.19 to 4.72 ns, other cclk
  registers 3.07 to 3.51 ns at the slow corner). Commit beee270 adds a ``sg13g2_buf_16`` beside
  the gate, which drives the branch. That change is judged by the release run, not here.
- The ECO stage (``make -f flow/flow.mk eco``, saved as ``5_4_eco.odb``) repairs on sign-off's
  own extraction after detailed routing, so the last change of the wires is repaired where it
  is seen. The extraction runs in a session of its own with the rules, cut resistances and
  corner scaling of sign-off's (capacitance times 1.12 at slow and 0.88 at fast).
- ``repair.sdc`` gives spi_mosi and spi_cs_n a 0 ns minimum delay against the rising spi_sclk
  edge, which the tester drives in shift mode, so that repair sees that hold side.

Trials of the ECO stage
-----------------------

The first trial extracted in the same session as the detailed router. The router then stopped
on 167 nets with ``[ERROR DRT-1010] Unsupported non-orthogonal wire``. Their wires had no
diagonal step (a decoder over every wire found none), and the same router read the untouched
database without an error, so the extraction's reordering of the wires was the cause. The
extraction now runs on a copy.

The second trial showed that ``repair_design`` judges the nets it changes on wire-load models
after ``read_spef`` (``EST-0027``): it reported 12 slew misses repaired and every one stayed. It
also counts antenna diodes as fanout, which sign-off does not. The stage now buffers each miss
itself: a ``sg13g2_buf_8`` beside a driver whose own pin is over its limit, else a
``sg13g2_buf_4`` beside the load pin.

Dev run
-------

Figures of the ECO stage's own reports (``5_4_eco_before.rpt``, ``5_4_eco_after.rpt``),
on the extraction with the flow's functional SDC:

===============================  =====================  =====================
                                 before the ECO         after the ECO
===============================  =====================  =====================
hold, slow                       -0.29 ns (cclk)        +0.06 ns
hold, fast                       -0.09 ns (cclk)        +0.05 ns
setup, slow                      +0.66 ns               +0.66 ns
pins over slew, not pads         16                     0
pins over capacitance, not pads  0                      0
===============================  =====================  =====================

The stage added 9 hold buffers and 16 slew buffers, routed 123 nets again with no violation and
no antenna miss, and took about 8 minutes on 8 threads. Sign-off of the dev layout is in
``2026-12-24_signoff_dev``.
