Tree fanout, a far clock sink and the last antenna net
======================================================

Runs: the tree stage (``make -f flow/flow.mk cts``) of commit 76523a9's ``clock.tcl`` on the
placed database of the release run of commit beee270 (same synthesis, floorplan and placement,
copied with their stamps), and the ECO stage of commit 76523a9's ``eco.tcl`` on that release
run's detailed routes (``5_3_route.odb``). Neither trial was routed or signed off; the release
1.0 run judges both changes.

Misses of the release run (commit beee270)
-------------------------------------------

- electrical, fanout: ``clkbuf_0_u_core.u_cm_read.ecm_wdata_clock/X 16 (at most 8)`` and the
  same on ``icm_wdata_clock``, at every corner and in both modes.
- clocks, slew at typical: ``188.45 ps (at most 150), u_core.u_cm_read.ecm_response[58]$_DFF_P_/CLK;
  1 of 5632 pins over``.
- antenna: ``net19390 on Metal3 at u_core.frame_pulse$_DFF_PN0_/RESET_B (ratio 240.01, at most
  200.00)``.

Causes
------

The two fanout misses come from the tree builder itself: in ``4_1_cts.odb`` the level-0 buffer
of each CM write-data gate's branch already drives 16 ``sg13g2_buf_16``, and nothing later
changed them. ``CTS_CLUSTER_SIZE = 8`` bounds the leaves, not this level.

The slew miss is a register that the tree builder left on a level-6 leaf net 708 um (718 um
before legalisation) from its buffer, ``clkbuf_6_31_0_cclk_core_regs``. The next farthest
register clock pins in the release run lay 446, 433 and 423 um from their buffers, and all of
them met the limit, so one sink had the wire.

The antenna net is what the ECO stage's third and last round of antenna repair left. The
rounds of that run found 10, 1, 2 and 1 nets: each repair routes its nets again, and the new
routes break the rule on another net.

Fixes (commit 76523a9)
----------------------

- ``clock.tcl``, SINKS FAR FROM THEIR BUFFER: a register whose clock pin lies more than 500 um
  from its leaf buffer gets a copy of that buffer beside it, on the same parent net, while the
  parent stays within 8 loads. The limit sits between the farthest sink that met (446 um) and
  the one that did not (708 um).
- ``clock.tcl``, FANOUT OF THE TREE: a clock net with more than 8 loads (antenna diodes aside)
  has them split by halving along the wider side of their spread; the first group keeps the
  buffer, each other group gets a copy of it on the same parent, and each buffer moves to the
  centre of its group. The tree keeps its depth, so no branch gets later by a whole buffer.
- ``eco.tcl``: up to six rounds of antenna repair, each with ``repair_antennas -ratio_margin
  20``.

Trial results
-------------

==============================================  ==================  ==================
Figure (release run's placement and routes)     beee270             76523a9 (trial)
==============================================  ==================  ==================
clock nets over 8 loads (tree stage)            2 (16 loads each)   0
farthest register clock pin from its buffer     708 um              446 um
cclk insertion at the tree stage (slow, est.)   2.998 to 4.411 ns   2.998 to 4.428 ns
lclk insertion at the tree stage (slow, est.)   2.865 to 3.205 ns   2.865 to 3.205 ns
antenna nets after the ECO stage (OpenROAD)     1                   0 (after round 4)
==============================================  ==================  ==================

The tree stage printed ``ecm_response[58]$_DFF_P_ was 718 um from clkbuf_6_31_0_cclk_core_regs;
it now has clkbuf_6_31_0_cclk_core_regs_near_0 beside it`` and ``clknet_0_u_core.u_cm_read.
ecm_wdata_clock: 16 loads split over clkbuf_0_u_core.u_cm_read.ecm_wdata_clock and 1 copies of
it`` (the same for ``icm_wdata_clock``). The trial's antenna rounds found 10, 1, 2, 1 and 0 nets
and inserted 13, 2, 2 and 1 diodes. With the margin the repair inserted as many diodes in each
round as without it, so the fourth round, not the margin, cleared the last net.

Not shown by these trials: the clock-pin slew and fanout on the routed, extracted chip, and the
antenna check of sign-off. Those figures are in the release 1.0 run's record.
