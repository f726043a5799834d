Dev run
=======

Run: the flow in the working tree's build folder at commit 0646a3b (synthesis with every
register kept, the field gate moved without its buffer, the ECO stage), with the ECO stage run
by hand once its script had been edited during the run (its database was complete; the
script then stopped on the edit), then ``scripts/signoff_all.sh`` with 7 jobs. Not a clean
checkout.

::

    SIGNOFF FAIL colesberg (not signed off): 25 passed; failed: rtl, slack, record;
    open: clocks, electrical
    PASS  scan_shift
    PASS  reset_4state
    PASS  lclk_tree
    PASS  check_targets
    PASS  views
    PASS  pinmap

rtl and slack failed only on their stale pending rows (both passed), and record because the run
was not recorded. Clocks were open on the port-register skew (1.345 ns, ``eb1.rd_addr[3]`` on
the field clock, which led to the buffer beside the field gate in commit beee270) and on one
clock pin's slew (190.09 ps at typical); electrical on the fanout of two clock roots (16).
DRC, LVS (28 of 28) and antenna passed. The port margins at 8 pF in the specification's section Port timing come from this
run's extraction.
