Hand-off views and their check
==============================

Run: ``make -f flow/views.mk views`` on two cores, with ``RESULTS`` and ``SIGNOFF_OUT`` set to
the routed database and the sign-off output of the run in "Full sign-off from a clean
checkout" (flow of commit 266494a, RTL of bb5808d), and the views written to a folder of
their own. The scripts and the constraints were those of the working tree at commit 6d5944a.
Then ``scripts/check_views.py`` read the views back, and ``tests/views/run_bad_inputs.sh``
ran the check on ten bad inputs.

Views
-----

Every view comes from ``6_final.odb`` of that run, except the GDS, which is the sign-off GDS
with seal ring and fill, and the SDC, which are the two mode files as committed.

=====================================  ============  =======  ======================================
View                                   Size          Time     Source
=====================================  ============  =======  ======================================
``colesberg_chip.gds``                 253.5 MB      0.1 s    ``colesberg_final.gds``, copied
``colesberg_chip.lef``                 13.9 kB       4.0 s    ``write_abstract_lef``
``colesberg_chip_<corner>.lib`` (3)    62 kB each    44 s     ``write_timing_model``, one session
                                                              per corner
``colesberg_chip.v``, ``.pg.v``        5.8, 6.8 MB   2.6 s    ``write_verilog``, one session
``colesberg_chip_<corner>.spef`` (2)   35.8 MB each  0.1 s    sign-off's extract, copied
``colesberg_chip_<mode>.sdc`` (2)      4.7, 4.4 kB   0.0 s    ``constraints/``, copied
=====================================  ============  =======  ======================================

- The LEF has the 2584.8 x 3900 um outline, the 78 signal pins and the four supply pins
  (IOVDD and IOVSS on five bond pads each, VDD and VSS on four) on TopMetal2, and one
  obstruction from 70 to 2514 um in x and 70 to 3830 um in y on Metal1 to TopMetal2.
- The models are made with the functional SDC less ``set_driving_cell``. The clock tree
  delay of ``cclk`` is 4.141, 2.621 and 1.764 ns (rise, late) at the slow, typical and fast
  corners, so each model carries its own corner. The generated ``egr_clk`` is deleted in the
  model session, because with it the model timed ``egr_clk`` against itself. It now has its
  arcs from ``lclk``, with the same delays.
- The netlists leave out fill, pad fillers, corners and bond pads, and keep the 227 antenna
  diodes, which the SPEF annotates. Both have 32,848 instances.
- The SPEF files are sign-off's, newer than the database. We also ran the fallback
  (``SIGNOFF_OUT`` pointed at an empty folder): it extracted both corners in 27.8 s, and
  its files equal sign-off's except for the ``*DATE`` line.

The LEF and the three models were read back by ``read_lef`` and ``read_liberty`` in
OpenROAD without a warning.

Check on the good views
-----------------------

The check printed, one line of each kind shown::

  ports: 78 signal ports of colesberg_chip in rtl/colesberg_chip.sv
  ok   gds colesberg_chip.gds: 253.5 MB
  ok   lef colesberg_chip.lef: 2584.8 x 3900 um, 82 pins
  ok   liberty colesberg_chip_slow_1p08V_125C.lib: 78 ports, 123 timing groups
  ok   netlist colesberg_chip.v: 32848 instances, 12 SRAMs, 96 pads
  ok   netlist colesberg_chip.pg.v: 32848 instances, 12 SRAMs, 96 pads, supply ports IOVDD IOVSS VDD VSS
  ok   spef colesberg_chip_slow_1p08V_125C.spef: 32412 nets, all 32412 on two or more pins; 360 on one pin without *D_NET
  PASS views: 11 files in <views>

The first draft of the SPEF rule asked for a ``*D_NET`` on every connected net and failed on
sign-off's own extract, with 360 nets missing. None of them has a wire in the database: 282
are driven nets without a load (256 unused SRAM read outputs, 25 clock tree buffers and one
buffer on ``lclk_core``), and 78 join a port to the outside pin of its pad, which the bond
pad covers. The check now requires a
``*D_NET`` for every net on two or more instance pins and counts the others.

Check on bad inputs
-------------------

Three inputs are written by hand under ``tests/cases/views/``. The other seven are made by
the script from the good views, in a scratch folder beside them.

==============================  ==========================================================================
Case                            Line printed by the check
==============================  ==========================================================================
``gds_text``                    ``FAIL gds colesberg_chip.gds: does not begin with a GDSII HEADER record``
``liberty_few_pins``            ``FAIL liberty colesberg_chip_typ_1p20V_25C.lib: 44 signal ports not named, first egr_clk``
``spef_no_nets``                ``FAIL spef colesberg_chip_fast_1p32V_m40C.spef: 32412 of 32412 nets on two or more pins have no *D_NET, first _00000_``
``lef_pin_removed``             ``FAIL lef colesberg_chip.lef: 1 signal ports without a pin shape, first spi_miso``
``liberty_missing``             ``FAIL liberty colesberg_chip_fast_1p32V_m40C.lib: missing``
``netlist_sram_removed``        ``FAIL netlist colesberg_chip.v: 11 SRAM instances (RM_IHPSG13_*), 12 expected``
``netlist_supply_pad_removed``  ``FAIL netlist colesberg_chip.pg.v: 95 pad instances (sg13g2_IOPad*), 96 expected``
``spef_net_removed``            ``FAIL spef colesberg_chip_slow_1p08V_125C.spef: 1 of 32412 nets on two or more pins have no *D_NET, first _00000_``
``spef_empty``                  ``FAIL spef colesberg_chip_fast_1p32V_m40C.spef: empty``
``sdc_missing``                 ``FAIL sdc colesberg_chip_shift.sdc: missing``
==============================  ==========================================================================

The script ended with ``PASS run_bad_inputs: the check failed on each of 10 bad inputs`` in
29 s. Given a missing folder, or a set of views that fails the check, it fails.

Not done
--------

- The views were not built from this checkout's own flow, since its routed database is not
  the clean build's. The SDC views and the model SDC are from commit 6d5944a, which adds the
  8 pF loads on ``spi_miso`` and ``irq_n`` after the signed-off run. ``write_timing_model``
  sets the port loads and the derates aside, so the models do not depend on that change.
- The models have no OCV derate, for the same reason.
- The LEF obstruction on TopMetal2 covers the bond-pad pins, as ``write_abstract_lef
  -bloat_occupied_layers`` writes it. A reader that takes obstructions strictly will see the
  pins as blocked.
- The check reads the GDS only as far as its HEADER record and the name of the top cell. It
  does not compare the LEF pin positions or the netlist connections with the database.
- The SPEF is taken from sign-off when it is newer than the database, by file time alone.
