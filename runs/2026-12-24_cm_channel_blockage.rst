Partial blockages over the CM pin channels
==========================================

Run: ``make -f flow/flow.mk finish`` at the RTL of commit bb5808d, with a placement blockage
of 50% maximum density over each CM pair's pin channel (``create_blockage -max_density 50``
after macro placement). Stopped during global routing. The blockage was not kept.

Cause
-----

In the third routed run the CM pin channels, which are open only at their inner end, held
logic that has nothing to do with the CM pins: 224 output-FIFO flops in the ECM channel,
align-FIFO entries with their clock gates and the switch's field registers in the ICM
channel. Every net from such a cell to the rest of the chip runs around a macro, since no
vertical layer below Metal5 crosses one. A global placement test on the trial database showed
what a partial blockage does to the channels:

=====================  ===========================  ===========================
Channel                no blockage                  50% blockage
=====================  ===========================  ===========================
ICM, cell area         19,394 um2 (1377 cells)      11,425 um2 (913 cells)
ECM, cell area         23,745 um2 (1221 cells)      10,150 um2 (577 cells)
ECM, output-FIFO flops 224                          68
=====================  ===========================  ===========================

Result
------

The full flow placed and built the tree, but global routing did not converge. Its first pass
had taken 17 to 41 s in the runs before. With the blockage it was still in its extra
iterations after 13 minutes, with 8,804 overflow items after the tenth (6,097 vertical,
2,707 horizontal), gathered at y = 1,600 to 2,200 um beside and over the CM pairs, where
the logic pushed out of the channels now crowds the channel mouths.

Decision
--------

No blockage in the channels. The nets that leave a channel are handled where they are
built instead: timing is repaired on the global routes (``grt_repair.tcl``), and clock sinks
across a macro from their buffer get a copy of the buffer on their own side
(``clock.tcl``).
