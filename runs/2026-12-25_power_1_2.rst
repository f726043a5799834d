Release 1.2 power by group and SRAM access counts
=================================================

Before sizing the 1.3 levers we split the power of release 1.2 by group and counted its SRAM
accesses on the workload run. The power figures are those of the 1.2 development sign-off run
(the change's database, equal in power to the release run's 174.088 mW), read from its
``power/instances.tsv`` by ``scripts/power_groups.py``. The counts come from
``scripts/access_counts.sh`` on the 1.2 RTL (commit c80a73b, which equals rtl/ of acd48fe with
the 1.2 RTL patch), with the monitor in ``tests/monitor/`` bound to the three SRAM wrappers.

Power by group
--------------

Internal plus switching power at the typical corner over the workload window, in mW. The group
figures add up to sign-off's own: macro 48.565, pad 77.141, clock 24.719, sequential 17.003,
combinational 6.660.

============  ========
Group         1.2
============  ========
Pads          77.141
ib (4)        17.398
eb (4)        29.924
icm (2)       0.246
ecm (2)       0.992
Clock         24.716
Registers     16.999
Logic         6.570
Leakage       0.103
Total         174.088
============  ========

Access counts
-------------

Enabled clock edges per row and bank (per pair for the CMs). The workload has 40 rows: 8 whole
map-off rows, 26 whole full-load rows, and six others (power-up rows 0 and 1, row 2 after the
timing load, the switch-on rows 11 and 12 and the cut row 39), which are counted but not
predicted. ``scripts/access_model.py --release 1.2`` predicts all 720 counts of whole rows from
the map images of the run with no difference.

================  ========  =========
Access            Map off   Full load
================  ========  =========
ib write          1008      1008
ib read           0         1440
eb write          1440      1440
eb read           0         1008
icm read          0         480
ecm read          0         1008
================  ========  =========

Why sign-off reads 48.6 mW where the energy table gives 64 mW
--------------------------------------------------------------

Sign-off's power check runs OpenSTA with one activity (density and duty) per pin. The SRAM
Liberty gives the clock pin's energy under ``when`` conditions such as
``A_MEN & A_WEN & !A_REN`` (42.3 pJ), and OpenSTA takes the probability of such a condition as
the product of the pins' duties. In our wrappers ``A_MEN`` and ``A_WEN`` are one net, as are
``B_MEN`` and ``B_REN``, so a port that is enabled a fraction ``d`` of the cycles is charged
``d * d`` of them. Recomputed that way, pin by pin, from the run's activity file and the Liberty,
each macro's figure equals ``instances.tsv`` to 0.1 uW. Energy per enabled edge times the counted
edges gives the energy table's figure:

======  ===========  ====================  =====================
Macro   Sign-off mW  Independent pins mW   Energy x accesses mW
======  ===========  ====================  =====================
ib      4.344 each   4.344                 5.978
eb      7.477 each   7.477                 8.759
icm0    0.181        0.181                 1.115
icm1    0.062        0.062                 0.638
ecm0    0.774        0.774                 2.337
ecm1    0.210        0.210                 1.207
All     48.511       48.511                64.246
======  ===========  ====================  =====================

The gap of 15.7 mW is therefore in the command's power accounting, not in the design or the
model. The goals of 1.3 stay on sign-off's figure. Scaling the plan's savings by the ratio of the
two figures does not hold, since the ratio depends on each port's duty (0.85 for the eb write
port at a duty of 0.99, 0.10 to 0.33 for the CMs).

What it means for 1.3
---------------------

With the 1.3 access counts of the same run (``scripts/access_counts.sh`` on the lever RTL, all
720 whole-row counts as the 1.3 model predicts), the same computation gives about 19.5 mW for
the SRAMs the way sign-off counts and about 40.1 mW by energy per access. Both are estimates
from the typical Liberty, with 1.2's address and data pin activity. By sign-off's figure the
macro goal of 40 mW is met with room. By energy per access the SRAMs sit at the goal, and we
report both figures with the release.
