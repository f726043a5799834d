Pad-to-package map from the routed database
===========================================

Run: ``scripts/pinmap.py`` on the working tree of commit 49d27e9, one core, against the final
database of the clean-checkout run (``2026-12-24_signoff_clean_checkout``,
``build/flow/results/ihp-sg13g2/colesberg/base/6_final.odb`` of that checkout, SHA-256
b91873abec173844). The script reads the pads, bond pads and bond-pad pin shapes through
OpenROAD's Python, orders each die side as the interface document does and compares it with the
document's pad tables. Each call took about 2 s.

Good database
-------------

::

  $ scripts/pinmap.py .../base/6_final.odb --run 2026-12-24_signoff_clean_checkout --output doc/pinmap.rst
  PASS pinmap: 96 pads in the order of doc/interface.rst, 100 package pins, not connected 13, 38, 63, 88, written to doc/pinmap.rst

Every one of the 96 pad cells touches exactly one bond pad, every bond pad carries exactly one
pin shape (TopMetal2, 70 x 70 um) of the net that its pad cell carries, and the four sides match
the document's 38, 40, 8 and 10 pads in order and cell.

Bad input
---------

``tests/cases/pinmap/interface_lclk_ing_fp_swapped.rst`` holds the four pad tables of the
interface document with ``ing_fp`` and ``lclk`` (west pads 19 and 20) swapped::

  $ scripts/pinmap.py .../base/6_final.odb --interface tests/cases/pinmap/interface_lclk_ing_fp_swapped.rst --output /tmp/pinmap_dev/bad.rst
  FAIL pinmap: west pad 19: layout has ing_fp (sg13g2_IOPadIn), tests/cases/pinmap/interface_lclk_ing_fp_swapped.rst has lclk (sg13g2_IOPadIn)
  FAIL pinmap: west pad 20: layout has lclk (sg13g2_IOPadIn), tests/cases/pinmap/interface_lclk_ing_fp_swapped.rst has ing_fp (sg13g2_IOPadIn)
  FAIL pinmap: the pad order of .../base/6_final.odb differs from tests/cases/pinmap/interface_lclk_ing_fp_swapped.rst in 2 places

The exit code was 1 and no map was written. The other ways in which it cannot run were tried
once each and fail with exit code 1:

=========================================  ===================================================
Input                                      Line printed
=========================================  ===================================================
missing database                           ``FAIL pinmap: database /nonexistent.odb not found``
``openroad`` not on the PATH               ``FAIL pinmap: openroad is not on the PATH``
a pad row that does not parse              ``FAIL pinmap: ...:27: pad row not understood: ...``
synthesized database (no bond pads)        ``FAIL pinmap: pad u_pad_cclk touches 0 bond pads,
                                           not one``
=========================================  ===================================================

Not done
--------

- The map comes from the clean-checkout database. It must be generated again from the final
  routed database of the release run.
- The package numbering (pin 1 at the top of the west side, counter-clockwise, pins 13, 38, 63
  and 88 not connected) is a convention stated in the map. The previous part's pinout was not
  available to check it against.
- The bond-pad centres were not compared with the GDS. They are read from the database that the
  GDS was written from.
