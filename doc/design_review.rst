===========================
Colesberg-TST design review
===========================

The plan of Colesberg-TST was reviewed against the requirements before design work began.
Every finding came with a failing case worked through the plan, and was checked against the
plan and the kit data. The plan was then fixed as listed below. A serious finding breaks the
function or sign-off, and a minor one is a budget or a claim that does not hold. Rows A to C are
three further cases found by reading the fixed plan, and row D is a change of the plan made
while the RTL was written. Rows E and F are the RTL changes that the first sign-off runs on a
routed layout called for, made before RTL freeze. Rows 14 to 18 come from the review of the
release 1.1 plan (spare cells, decap, SRAM-input antenna and the capture mode), which leaves the
RTL as released. Rows 19 to 23 come from the review of the release 1.2 plan, a metal-only change
on the 1.1 base that adds the CM_CE interrupt. Rows 24 to 30 come from the review of the release
1.3 plan, a full-layer respin with the function and register map of 1.2 that takes out the SRAM
accesses that no output needs. Rows G to J are the RTL changes of release 1.3, each with the figure
that it moved.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 28 21

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bank half was the row number modulo 2. Rows 8 and 0 of the next frame then share
       half 0, and payload byte 10 of row 8 (word 2, lane 2) is overwritten by row 0 at cycle
       80 of the next core row, before slot 400 reads it at cycle 1235. The egress banks fail
       in the same way.
     - serious
     - A free-running row toggle, carried down each pipeline with its data. The access windows
       are derived in the specification, section Bank addressing.
     - bench run test=workload (crosses rows 8 to 0 twice and checks every byte)
   * - 2
     - Random CM contents were used as a live map for the 50 or so frames that loading and
       swapping take after power-up. Half the random words correct into wrong connections and
       the rest flood the error counters and the interrupt.
     - serious
     - The map is disabled after ``rst_n``. Every egress tributary carries the idle byte and
       errors are ignored until MAP_EN takes effect at a switch point.
     - bench run test=powerup
   * - 3
     - A reset of one side left the FIFO pointers unrelated. A soft line reset alone holds the
       write side while the core reads stale entries, and after release the pointer distance is
       set by chance. The soft core reset and the output FIFOs fail in the same way.
     - serious
     - A reset of either domain resets both sides of every FIFO, with a release handshake. The
       reader relocks on the frame-start marker and the affected ports send the idle byte
       until then.
     - bench runs test=resets, test=line_reset and test=reset_cdc
   * - 4
     - The SPI reset could not be released synchronously. ``spi_sclk`` runs only during
       transfers, so a synchronous release eats the first two edges of the first transfer,
       misaligns the command, and a read can decode as a write.
     - serious
     - The shift logic is reset asynchronously while ``rst_n`` is low or ``spi_cs_n`` is high,
       and released by the falling edge of ``spi_cs_n``.
     - bench run test=spi (first transfer after reset) and test=resets (access in the first
       cycle after each reset)
   * - 5
     - A ``page_sel`` change within about 20 ns of the sample swaps one chip of a shelf a frame
       before another. A last-value register reset to 0 while the pin is high starts a swap
       that nobody asked for.
     - serious
     - ``page_sel`` may change only in rows 0 to 3 and is sampled at the start of core row 6.
       The last-value register is loaded from the pin at ``rst_n`` release (see also row A).
     - bench run test=page_sel (both edges of the change window, reset with the pin high)
   * - 6
     - Skew was counted from the frame pulse on one side only. At depth 24 with a 5-entry
       margin, the old rule accepted 19 bytes of lead on port 0 and 19 of lag on port 3, but
       port 0 must then hold 40 entries.
     - serious
     - Lead plus lag may reach ``ALIGN_DEPTH - 6`` (``W = ALIGN_DEPTH/2 - 3``), the core read
       offset ``K = ALIGN_DEPTH/2`` sits in the middle, the A1/A2 search is limited to the
       window and a port outside it raises an alarm.
     - bench run test=skew at depth 48, and the bench at depths 24 and 64 outside sign-off
   * - 7
     - No output pad is rated for the 10 pF load. Liberty gives 2.1 to 9.7 pF for the 16 mA and
       30 mA pads, so the capacitance check fails every output.
     - serious
     - The outside pad pins are listed as macro pins, with that reason, and held to the tables'
       range (15 and 30 pF). The egress outputs and ``egr_clk`` use the 30 mA pad (2.4 ns edge
       at the slow corner). The load stays 10 pF.
     - electrical checks of the sign-off run
   * - 8
     - The pad-to-pad delay was claimed per tributary, but a skewed port's tributaries arrive
       earlier or later by its skew.
     - minor
     - The delay is defined from ``ing_fp`` to ``egr_fp``, and every byte of row ``R`` leaves
       two rows later.
     - bench run test=workload (frame pulse delay and row delay)
   * - 9
     - Ingress hold is worst at the slow corner. The 1.0 ns minimum input delay is fixed while
       the tree delay scales, so each input needs about 2.5 ns of delay cells there, not 0.5 ns
       at the fast corner.
     - minor
     - The hold budget is taken at the slow corner. Setup keeps about 5 ns.
     - hold checks of the sign-off run at both corners
   * - 10
     - Egress hold delay was under-budgeted. The pads' rise and fall mismatch with OCV is about
       0.56 ns at the fast corner.
     - minor
     - About 1.8 ns of data delay at the fast corner (about 4 ns at the slow corner), and
       ``egr_clk`` taken from the same tree level as the output registers.
     - output hold check against ``egr_clk`` in the sign-off run
   * - 11
     - The MISO budget left out uncertainty. 3% of 100 ns is 3 ns on a half-cycle path, which
       leaves 7 ns for about 6.5 ns of path.
     - minor
     - The MISO register sits beside its pad on a shallow branch of the ``spi_sclk`` tree.
     - setup check on ``spi_miso`` in the sign-off run
   * - 12
     - SRAM data and mask hold is 1.05 ns, not 0.85 ns, so about 1,000 used data and mask pins
       need two delay cells each.
     - minor
     - The size estimate carries 2,000 hold cells and the pin channels are sized for them.
     - hold check at the slow corner in the sign-off run
   * - 13
     - A soft core reset between the ICM and the ECM swap could leave the two halves on
       different pages.
     - minor
     - The page state is outside the soft core reset, which completes a half-done swap by
       setting the ECM page to the ICM page.
     - bench run test=core_reset_swap
   * - A
     - Loading the last-value register whenever the PAGE_SRC bit was written lost a pin
       change. A CTRL write (to set MAP_EN, say) between a change in rows 0 to 3 and the row 6
       sample reloaded the register with the new pin value, so the chip missed the swap that
       the rest of the shelf made.
     - serious
     - The last-value register is loaded from the pin at every row 6, whichever source is
       selected, and at ``rst_n`` release only.
     - bench run test=page_sel (source rewrite with a pending pin change)
   * - B
     - After a soft line reset the ingress banks still hold rows from before the reset, and the
       switch would send them out as live traffic until the ports relocked.
     - serious
     - An unlocked port writes the idle byte into its bank row, and the egress hold-off
       restarts at the release.
     - bench run test=line_reset
   * - C
     - ``rst_n`` rising while ``spi_cs_n`` is low released the shift logic in the middle of a
       transfer, so the decoder would start counting bits mid-frame and could take a data byte
       for a command.
     - serious
     - ``rst_n`` low sets a block flag that only ``spi_cs_n`` high clears, and a transfer that
       starts while the flag is set is ignored to its end.
     - bench run test=spi (``rst_n`` rising inside a transfer)
   * - D
     - The plan packed the egress banks at word ``(3i + k)/4``, lane ``(3i + k) mod 4``. The
       egress read address ``(3*slot[q] + k)/4`` then needs an adder after the ECM decoder,
       which would take an eighth pipeline stage or logic between a register and the SRAM
       pins.
     - minor
     - One word per slot: slot ``i``, byte ``k`` at word ``half*512 + i``, lane ``k``, so the
       read address is the corrected field itself. The banks use 960 of 1024 words, and the
       pipelines, ``S``, ``E`` and the access windows are unchanged.
     - bench run test=workload
   * - E
     - The sign-off run on the third routed database missed setup by 3.3 ns on the corrected CM
       word. The page select stood between the edge-1 registers (one per page, in the SRAM
       wrappers) and the decoder, driven by one page-tag register over 64 bits, so its fan-out
       buffers came in front of a decoder and a wire to the banks that take most of the cycle.
     - serious
     - The wrappers no longer register the read data. The page select sits at the two pages'
       outputs and one edge-1 register per CM drives the decoder directly, cycle for cycle as
       before. The SPI response of the standby page is registered the same way, in one register
       per CM pair, since the ICM and ECM pairs stand on opposite sides of the die.
     - bench runs test=workload, test=secded, test=spi and test=core_reset_swap
   * - F
     - A bus pad is both the scan input of a chain and the functional input of an ``lclk``
       input register. In functional mode the pads, timed against ``lclk``, reached the scan
       inputs of the ``cclk`` chains' first flops; in shift mode the tester's pads, timed
       against their chains' clocks, reached the ``lclk`` input registers through their
       deselected functional inputs. Both met the one-period crossing bound only by luck or
       not at all (-5.6 ns in shift).
     - minor
     - The input registers take ``ing_data`` AND NOT ``scan_en`` (RTL), and each chain's first
       flop takes ``ing_data[k]`` AND ``scan_en`` (scan stitching), so that case analysis on
       ``scan_en`` removes the paths that the mode does not use.
     - bench (every run, with ``scan_en`` low), scan shift on the routed netlist
   * - 14
     - Spare flops with their clock tied low show as unclocked register pins in check_setup,
       which fails the placement check, and a later metal-only fix could not give them a clock
       without adding a sink to a tree built up to the fanout limit. A dont_touch flop also
       stops the tree builder, and an unloaded spare buffer made before global placement is
       removed there.
     - serious
     - Spares are made after global placement (``flow/colesberg/spares.tcl``). The flops hang on
       the local clock tree with D low and RESET_B high, and are made dont_touch by name only
       once the tree is built. Gates and ties are dont_touch from the start.
     - the placement check, and the tree stage's report of the spare flops as sinks
       (``4_spare_sinks.txt``, runs ``2026-12-25_layout_1_1`` and ``2026-12-25_signoff_release_1_1``),
       which fails on the three spare cases of ``tests/checks/run_bad_inputs.sh``
   * - 15
     - Decap put in after the ECO stage breaks Metal1 rules under finished wires, and
       ``remove_fillers`` deletes it with the fill, since decap is a spacer class.
     - serious
     - Decap goes in before detailed routing, with ``global_connect`` after it
       (``flow/colesberg/decap.tcl``). The ECO stage removes and replaces plain fill only.
     - DRC on the final GDS, and the decap count before and after the ECO stage
       (``5_4_eco_decap.rpt``), runs ``2026-12-25_layout_1_1`` and
       ``2026-12-25_signoff_release_1_1``
   * - 16
     - Capture port timing copied from shift puts the ingress pins on the wrong clocks. With
       ``scan_en`` low, ``ing_data[0]`` to ``[9]`` and ``[15]`` reach only ``lclk`` registers, and
       a 0 ns minimum input delay would cost the functional ingress setup margin about 1 ns of
       hold delay.
     - serious
     - In capture every ingress pin is timed against ``lclk`` with the line bus's 1 ns minimum,
       and each egress pin against the clock of its chain.
     - sign-off's port timing in the capture mode at every corner, runs ``2026-12-25_layout_1_1``
       and ``2026-12-25_signoff_release_1_1``
   * - 17
     - Capture had no crossing entry for its direct resets. With ``test_mode`` high ``rst_n``
       drives every asynchronous reset, and the only entries for ``rst_n`` were functional.
     - serious
     - A capture entry for ``rst_n``, held inactive by the tester through a capture, and one
       clock domain pulsed per capture, so that no crossing is launched and captured in one.
     - sign-off's crossings check in the capture mode, runs ``2026-12-25_layout_1_1`` and
       ``2026-12-25_signoff_release_1_1``
   * - 18
     - The 1.1 base layers cannot be assumed to rebuild exactly, since the build pins none of
       the tools or the kit, and a digest of placement and routing misses the cell masters,
       the fill and the seal ring.
     - serious
     - ``make base-digest`` prints the tool and kit versions and a date-free digest of every
       layer below Metal1 with the instances and their places; ``make base-compare`` fails on
       any difference.
     - the release 1.1 record and its digest file, which equals the development run's digest. The
       comparison of a metal-only build belongs to the later metal-only flow
   * - 19
     - An incremental detailed route of the edited database reroutes far more than the change.
       The router also moves neighbouring nets and the clock trunks, and a pin with no access
       point (DRT-1231) makes it destroy the wires of untouched nets. ``nets_rerouted`` then
       exceeds any ceiling taken from the change, and the thin 1.1 margins (fast hold
       +0.032 ns, LCLK skew, the SPI output) move with no cell left to repair them.
     - serious
     - Only the touched nets are routed. In a scratch session from the DEF every other net is
       held as special wiring with its 1.1 shapes and router patches, the touched nets are
       detail-routed, and their wiring is spliced into the edited database. The ceiling on
       ``nets_rerouted`` is the number of touched nets that the edit script prints.
     - the ``nets_rerouted`` goal of the frozen check (50 of 50) and the timing of
       ``colesberg_eco`` at every corner and mode, in release 1.2 run
       ``2026-12-25_signoff_release_1_2``
   * - 20
     - Edits made before ``global_route -start_incremental`` are never routed. The incremental
       router marks a net only when a pin is connected or disconnected, or an instance is moved,
       after the bracket opens, and it does not see a destroyed wire, so
       ``global_route -end_incremental`` routes nothing and the detailed router meets the
       changed nets without guides.
     - serious
     - The bracket opens before the edit script. The reconnections and ``odb::dbWire_destroy``
       on each touched net follow, and ``global_route -end_incremental`` closes it.
     - the ECO stage's log, which shows every touched net globally routed, and LVS on the 1.2
       GDS; release 1.2 run ``2026-12-25_signoff_release_1_2``
   * - 21
     - The nets that the change taps may have no fanout to spare. The cclk reset leaves of the
       register file were split to the fanout limit of 8, so two more RESET_B loads on one leaf
       make 10, and a metal-only change can neither add nor resize a buffer to mend it.
     - minor
     - Taps are taken only from nets with room under the limit. One spare BUF_4 on the reset
       drives the RESET_B pins of both spare flops, so the leaf takes one load. The edit script
       prints the fanout, capacitance and slow-corner slew of each tapped net before routing.
     - the fanout, capacitance and slew that the edit script prints for each tapped net, and the
       electrical check of ``colesberg_eco``; release 1.2 run ``2026-12-25_signoff_release_1_2``
   * - 22
     - CM_CE sets again every row, and software cannot rewrite the failing word. The word is in
       the active page, which SPI does not reach, and its ``k = 0`` read comes once a row
       (about 14 us), so a handler that only clears CM_CE is entered again and again until a
       swap.
     - minor
     - The interface document, section Corrected-word recovery, gives the sequence: clear
       IRQ_EN bit 5, load the standby pages from the host's copy of the map, request a swap,
       rewrite the pages that are now standby, then clear CM_CE and set IRQ_EN bit 5 again.
     - bench run test=cm_ce_irq of the release 1.2 testbench (the recovery sequence, after which
       CM_CE stays clear); release 1.2 run ``2026-12-25_signoff_release_1_2``
   * - 23
     - The sign-off configuration of the change included no locked limits of its own name.
       Sign-off's lock check wants every configuration to include the locked
       ``NAME.limits.toml`` of its name, so ``colesberg_eco`` would fail it.
     - minor
     - ``signoff/colesberg_eco.limits.toml`` is locked and includes the base's limits, so 1.2
       is held to exactly the limits of 1.1. The change's own goals stay in its configuration.
     - the lock check in CI and in the release run; release 1.2 run ``2026-12-25_signoff_release_1_2``
   * - 24
     - The ingress bank read enable was put on the SEC-DED decode path. A read enable for "some
       enabled field takes this bank and the word is correctable" needs the decoder's
       uncorrectable output, its deepest path, then a compare, an OR of four and the 1.4 mm
       edge-2 wire to ``ib0`` and ``ib3``. That is about -0.4 ns at the slow corner, with no
       stage to spare under the 7-cycle limit. Gating the read address registers would need the
       same path.
     - serious
     - No correctable term, since the crossbar already sends the idle byte for an uncorrectable
       word. Each ingress bank registers the four enable bits and source fields at edge 2 beside
       its read address (12 flops per bank) and forms its read enable from them and the
       registered valid-and-active bit, ahead of edge 3. The read address registers are not
       gated.
     - placed and signed-off timing of the edge 2 and edge 3 paths, and the access counts
       (``scripts/access_counts.sh`` with ``scripts/access_model.py``); the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 25
     - The differential simulation would have compared 1.3 with 1.1. At the 1.2 release commit
       ``rtl/`` is the 1.1 source held by the lock, and the 1.2 function exists only as the RTL
       patch of the change, so the reference reads REV 0x01 and has no CM_CE, and ``spi_miso``
       and ``irq_n`` differ at the first REV read and in the cm_ce_irq run.
     - serious
     - The reference is ``rtl/`` of acd48fe with the 1.2 RTL patch from the same commit applied,
       both taken from git.
     - the differential simulation (``scripts/diff_sim.sh``, reference ``rtl/`` of acd48fe with
       the 1.2 RTL patch from the same commit); the IDLE case test (``scripts/idle_case.sh``),
       which shows the case and no other difference; the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 26
     - The power arithmetic did not carry the goals. The per-access energies give 1014 nJ per
       full-load row for 1.2, which over the workload's 38.5 rows (about 9.5 with the map off)
       predicts about 64 mW where sign-off measured 48.6 mW, so savings scaled by that ratio are
       unproven. Gating the registers at the SRAM inputs moves the SRAM figure by well under
       0.1 mW, since an input pin of a disabled macro costs about 0.01 to 0.1 pJ a toggle, and
       the word-wide ingress write and the gated ingress read alone leave the total near 165 mW,
       above the 164 mW goal.
     - serious
     - The 1.2 instance power is split by macro and the gap explained before the changes are
       sized. The single write of a slot that a port does not take is planned from the start,
       and the register gating is counted against registers and logic only.
     - the power groups (``scripts/power_groups.py``) of 1.2 and 1.3 on the same workload, and
       the access counts (``scripts/access_counts.sh``); the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 27
     - The lock still held the 1.1 ``rtl/`` and ``tb/``, so the first 1.3 commit that folds the
       1.2 change into the sources would fail the lock check.
     - serious
     - The lock is issued again before 1.3 work starts, with ``tb/`` equal to the 1.1 bench with
       the 1.2 bench patch applied, ``tb/pending`` holding the one row ``*``, ``rtl/`` no longer
       locked, and the metal-only configuration's limits withdrawn with it.
     - the lock check in CI and in the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 28
     - The single write of an untaken egress slot, as first planned (a flag in lane 3 and the
       idle byte put in at the egress read), changed what the egress banks hold, so a comparison
       with 1.2 in every cycle would fail whenever IDLE is written during traffic.
     - minor
     - A slot that the port does not take is written once, at byte 0, with the idle byte in lanes
       0 to 2, so the bank holds what 1.2 wrote. The remaining case, an IDLE write between byte 0
       and byte 2 of such a slot, is stated in the interface document, section IDLE, and is the
       one difference that the differential simulation may list.
     - the differential simulation (``scripts/diff_sim.sh``, reference ``rtl/`` of acd48fe with
       the 1.2 RTL patch from the same commit); the IDLE case test (``scripts/idle_case.sh``),
       which shows the case and no other difference; the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 29
     - The workload window of the power goal spends about a quarter of its rows with the map
       disabled, a state that a line card sees only after power-up, and so rewards the word-wide
       ingress write and the single write of an untaken egress slot for it.
     - minor
     - The goal stays on the 1.2 window so that the two releases compare, and the release record
       gives the split between map-off and full-load rows.
     - the release record's split of map-off and full-load rows; the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - 30
     - REV stays 0x02, so software cannot tell 1.2 from 1.3.
     - minor
     - None in the chip. REV names the register map, as it did when 1.1 respun 1.0, and the
       interface document says so. This stands only because the differential simulation shows
       the two releases identical at the pins, apart from the IDLE case of row 28.
     - the differential simulation (``scripts/diff_sim.sh``, reference ``rtl/`` of acd48fe with
       the 1.2 RTL patch from the same commit); the IDLE case test (``scripts/idle_case.sh``),
       which shows the case and no other difference; the release 1.3 run (``2026-12-26_signoff_release_1_3``)
   * - G
     - Release 1.2's power report: each ingress bank is written once per payload byte with a
       one-lane mask, 1008 writes per bank and row, about 3.1 mW per bank by energy per access
       on the workload.
     - minor
     - Lever 1 of the 1.3 plan. The bank's data register collects a word's four bytes and the
       word is written once with every lane, at its fourth byte. Figure moved: 1008 to 252
       ingress writes per bank and row, map off and full load alike.
     - ``scripts/access_counts.sh`` against ``scripts/access_model.py``; run
       ``2026-12-25_signoff_dev_1_3``
   * - H
     - Release 1.2's power report: every ingress bank is read at every slot byte while the map is
       on, 1440 reads per bank and row, whether or not a port takes the byte.
     - minor
     - Lever 2 of the 1.3 plan, as row 24 fixes it. Figure moved: 1440 to 678.9 ingress reads
       per bank and row at full load on the workload's multicast map; edge-2 to edge-3 timing at
       placement +5.37 ns to the read enables.
     - ``scripts/access_counts.sh``; placed timing classes; run ``2026-12-25_signoff_dev_1_3``
   * - I
     - Release 1.2's power report: an egress slot that a port does not take is written three
       times with the idle byte, 1440 writes per bank and row even with the map off.
     - minor
     - Lever 3 of the 1.3 plan, as row 28 fixes it. Figure moved: 1440 to 480 egress writes per
       bank and row with the map off, 1440 to 1037.4 at full load; sign-off's egress bank power
       29.92 to 14.87 mW.
     - ``scripts/access_counts.sh``; ``scripts/diff_sim.sh``; run ``2026-12-25_signoff_dev_1_3``
   * - J
     - The registers in front of the banks load in every cycle, so the hold cells behind them
       toggle whether or not the bank is accessed.
     - minor
     - Lever 4 of the 1.3 plan. The ingress data lanes load only on their byte, and the egress
       lane and byte registers only on a write; the address registers load in every cycle, since
       they change only between accesses. Figure moved: registers and logic together +0.019 mW
       (16.999 plus 6.570 to 17.037 plus 6.551), within the noise of the added flops.
     - ``scripts/power_groups.py``; run ``2026-12-25_signoff_dev_1_3``
