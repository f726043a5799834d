Registers merged by synthesis
=============================

Runs: ``signoff run --only rtl`` on the synthesized netlist of the clean-checkout run (commit
266494a), then on a netlist synthesized with every register kept (commit 6d5944a). Both are
synthesis-only databases (``1_synth.odb``) named in a scratch copy of the sign-off
configuration, so no layout was involved.

Cause
-----

The rtl check of the clean-checkout run failed on the routed netlist. The same check on that
run's synthesized netlist, before scan, placement or any repair, failed with the same figures,
so the cause lies in synthesis:

::

    FAIL  rtl          5 of 6 items passed, 78 s
            fail registers: 2438 of 5556 registers' next states differ from the RTL: ...
            note: 91 registers of the RTL have no partner: ...u_out_fifo.write_run,
                  ...u_out_fifo.write_count[4], ...u_out_fifo.fetch_gray[4], ...
            note: 69 registers of the final netlist have no partner:
                  ...u_out_fifo.u_write_sync.d[0], ...

The synthesized netlist had 24 flops fewer than the RTL has register bits. Yosys's
``opt_merge`` joins flops with the same clock, reset and next state, and the RTL has three
kinds of them:

- the top bit of each FIFO's binary count and of its Gray count (``write_count`` and
  ``write_gray``, ``fetch_count`` and ``fetch_gray``), which are equal by construction;
- the ``write_run`` flags of the four align FIFOs and of the four output FIFOs, which leave
  the same reset together;
- bit 0 of the SPI bridge's ``settle`` register, which also turns to one in the first cycle
  after reset release.

One more bit, ``response_sram[2][0]`` of the CM read, is read by nothing; synthesis had removed
it, and it is now kept as well. The merged flop carries one of the names, and the check found no partner for the others. All
that they feed (FIFO entries, heads and pointers, 2399 registers) was left unmatched, and the
SPI and CM-access registers that read them were reported to differ.

Fix
---

``flow/colesberg/synth.tcl`` now marks every register ``keep`` straight after ``proc``, so
that no optimization pass merges two of them. The cost is 24 flops, 23 of them merged before and one unread.

=============================  ==========================  ==========================
                               before (266494a)            after (6d5944a)
=============================  ==========================  ==========================
flops in the synthesized       5609                        5633
netlist
rtl check                      FAIL, 2438 of 5556          PASS, 7 of 7 items
                               registers not proved
compare points on random runs  n/a                         1 of 20580
                                                           (``u_core.cm_req_wdata[57]``)
=============================  ==========================  ==========================

The check was not run on a routed netlist of the new synthesis here; that is the next full
run's rtl row.
