Fourth routed run
=================

Run: ``make -f flow/flow.mk finish final-gds`` at commit cfa848c (RTL of commit bb5808d), on 8
threads, followed by a partial sign-off (``signoff run --only parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,crossings,routing,antenna,placement``) on its routed
database. The SDC of this run held ``spi_miso`` at 9.5 pF, which the sign-off limits do not
allow (``sdc`` failed on it); the next commit went back to 10 pF.

Changes against the third routed run
------------------------------------

- RTL: the CM page select moved in front of the edge-1 register, one SPI response register
  per CM pair, and the ingress input registers take ``ing_data`` AND NOT ``scan_en``.
- Scan stitching: each chain's first flop takes ``ing_data[k]`` AND ``scan_en``.
- Outline: core 1804.8 um wide, die 2584.8 x 3900 um.
- Setup and hold repair on the global routes, hold at a 0.1 ns margin.

Results
-------

=====================================  ====================  ====================
Figure                                 third routed run      fourth routed run
=====================================  ====================  ====================
Setup WNS, func, slow                  -3.376 ns             +0.144 ns
Setup WNS, shift, slow                 -5.573 ns             +0.123 ns
Hold WNS, func, fast                   -0.179 ns             -0.039 ns (2 endpoints)
Hold WNS, shift, slow                  -1.696 ns             -0.989 ns (5 endpoints)
CM word (``icm_raw`` to ``icm_ue``)    -3.302 ns             +0.628 ns
Clock-pin slew, typical                306 ps (51 pins)      363 ps (16 pins)
Slew misses, slow                      93 pins, 4.05 ns      88 pins, 3.60 ns
LCLK insertion, slow (flow SPEF)       4.475 ns              3.027 ns
LCLK skew, slow (flow SPEF)            1.450 ns              0.242 ns
Router violations                      0                     0
=====================================  ====================  ====================

The worst setup path is now an egress output (``egr_data_core[21]`` to ``egr_data[21]``,
+0.144 ns), followed by ``spi_miso`` (+0.378 ns) and the CM word (+0.628 ns)::

  fail hold/shift/slow_1p08V_125C: -0.98936 ns (at least 0), ing_fp to
       u_core.frame_pulse$_DFF_PN0_/D; 5 of 12429 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.038907 ns (at least 0),
       u_core.ib2.rd_addr[7]$_SDFF_PP0_/Q to u_core.ib2.u_macro/B_ADDR[7]

Diagnosis
---------

- Shift hold: while scan shifts, the tester drives ``ing_fp`` and the lclk chains' inputs
  (``ing_data[10]`` to ``[14]``) with no input delay, but repair saw them at the functional
  1.0 ns. The repair constraints now take them at 0 ns.
- The hold repair on the global routes with a 0.1 ns margin took 41 minutes (384 buffers) and
  spent its last 20 minutes on endpoints it could not mend. The tree stage now keeps the
  0.1 ns margin, and the repair on the global routes takes only paths below zero, for at most
  200 iterations.
- Slew grew by up to 40% from the global routes to the extracted layout, on long nets and
  antenna diodes. The repair on the global routes now keeps a 30% margin.
- Clock-pin slew: the 16 pins are on leaf nets whose buffer stands on the far side of a
  macro. The tree stage now gives such sinks a copy of their buffer on their own side.
- The LCLK tree now meets both targets with the flow's extraction, once the taps no longer
  sit across the CM pairs from the register groups.

Not run here: the decks, power, IR drop, gate-level simulation and equivalence.
