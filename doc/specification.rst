===========================
Colesberg-TST specification
===========================

Colesberg-TST is a four-port STS-12 time-space-time cross-connect that grooms VT1.5
tributaries on DS1 line cards. Four ingress STS-12 buses (8 bits at 77.76 MHz, one forwarded
clock and one frame pulse) carry locked VT1.5 payloads. The chip moves every payload byte
through an ingress time stage, a 4x4 byte space stage and an egress time stage, and sends the
result on four egress buses timed by the same line clock. Overhead columns are not switched.
The downstream framers regenerate them.

The chip is one flat IHP SG13G2 design with 96 pads around a core of twelve kit SRAMs and
about 30,000 standard cells (estimate), timed at 103.68 MHz. It replaces an older part pin for
pin, so the pad order and the 100-pin TQFP are fixed. The pads, the SPI protocol and the
registers are specified in the Colesberg-TST interface document. This document gives the
function, the timing inside the chip and the derivation of its sizes and margins. It describes
release 1.3.1, and section Revisions gives what the earlier releases differ in.

Frame and tributaries
=====================

An ingress bus carries an STS-12 frame of 9 rows by 1080 columns, one byte per LCLK cycle,
row 0 column 0 first. The frame lasts 9720 LCLK cycles (125 us). Column ``j`` (0 to 1079)
belongs to STS-1 ``s = j mod 12`` at STS-1 column ``c = j/12 + 1`` (1 to 90). Integer division
is used throughout.

These columns are not switched:

- STS-1 columns 1 to 3 (transport overhead) and 4 (path overhead), bus columns 0 to 47
- STS-1 column 33 (fixed stuff), bus columns 384 to 395
- STS-1 column 62 (fixed stuff), bus columns 732 to 743

The rest form three payload blocks of 336 columns each:

=====  ==========  ==========  ================
Block  Columns     ``base_k``  STS-1 columns
=====  ==========  ==========  ================
0      48..383     48          5..32
1      396..731    396         34..61
2      744..1079   744         63..90
=====  ==========  ==========  ================

A port therefore has 1008 payload bytes per row. The payload index of column ``j`` in block
``k`` is ``p = 336k + (j - base_k)``, 0 to 1007. The tributary is ``T = p mod 336 = 12v + s``,
where ``v`` (0 to 27) is the VT1.5 number within STS-1 ``s``. Byte ``k`` of tributary ``T`` is
payload index ``336k + T`` and sits in bus column ``base_k + T``. Tributary ``T`` thus occupies
columns ``48 + T``, ``396 + T`` and ``744 + T``, which are STS-1 columns ``5 + v``, ``34 + v``
and ``63 + v`` of STS-1 ``s``. In bus order the payload runs ``T = 0..335`` three times, once
per block.

Row 0 columns 0 to 11 carry A1 (0xF6) and columns 12 to 23 carry A2 (0x28). The A1/A2
boundary is all the framer uses. We assume locked mode, so payload columns never move.

Port ``p`` (0 to 3) uses bus bits ``8p+7`` to ``8p`` on both sides, bit 7 being the most
significant bit of the byte.

Rates and slots
===============

CCLK runs at exactly 4/3 of LCLK (103.68 MHz against 77.76 MHz, from one timing card, phase
unknown). A row lasts 1080 LCLK cycles, which is 1440 CCLK cycles. The core numbers its cycles
``c = 0..1439`` within a core row and its rows ``rc = 0..8`` within a core frame.

The core reads the alignment FIFOs on three of every four cycles (``c mod 4 != 3``), one column
per read, so column ``j`` is read at core cycle ``j + j/3``. Column 1079 is read at cycle 1438.
The reads run up to 0.5 LCLK cycles ahead of the bus on average and never behind it.

The switch splits a row into 480 internal slots of three bytes. Each slot carries one
tributary from each ingress port and one byte per core cycle, 1440 bytes in all. With 336
tributaries per port and 480 slots, the time-space-time switch meets the rearrangeable
condition (480 >= 336) but not the strict one (480 < 2 x 336 - 1 = 671). Any set of unicast
connections can be routed, a new connection may need existing ones to be moved, and every
move is made by a hitless page swap. Multicast is supported in space (two egress ports take
the same source in one slot) and in time (several egress tributaries read one slot).

Throughput is one byte per port per core cycle, 4 x 336 = 1344 VT1.5 each way.

Data path
=========

Row ``R`` of every port passes these steps.

1. Capture (LCLK). Input registers next to the west pads take the bus. Each port's framer
   finds its own A1/A2 boundary within a window around the shared frame pulse and writes its
   bytes, with a frame-start marker, into its alignment FIFO.
2. Alignment (LCLK to CCLK). The core reads all four FIFOs in step on the pattern above.
3. Ingress write (core row ``R``). Payload bytes are collected into words of four and written to
   the port's ingress bank in column order.
4. Switch (core row ``R+1``). The ingress connection memory (ICM) gives each ingress bank a
   tributary to read and each egress port a source and an enable. The crossbar writes one byte
   into each egress bank at its slot position.
5. Egress read (core row ``R+2``). For each egress payload column, the egress connection
   memory (ECM) gives each egress port the slot to read.
6. Output (CCLK to LCLK). Each port has a 16-entry output FIFO. The egress framer times the
   egress buses in LCLK from the ingress frame pulse.

Ingress capture and framing
---------------------------

``ing_data`` and ``ing_fp`` are captured on the rising edge of ``lclk``. ``ing_fp`` is high for
one LCLK cycle, the cycle in which column 0 of row 0 of a port with zero skew is on the bus.
Port ``p``'s own column 0 arrives ``s_p`` cycles after ``ing_fp`` (``s_p > 0`` lags).

A reference counter ``ref`` (0 to 9719) is set to 0 by the captured ``ing_fp`` and free-runs
modulo 9720. It is 0 two cycles after ``ing_fp`` is high at its pad, when the framers' first
byte register holds column 0 of a port with zero skew. After a reset of the LCLK domain it
counts only once an ``ing_fp`` has been captured. Until then no anchor event is sent to the
core and ``egr_fp`` stays low.

Each port's framer looks for A1 A1 A1 A2 A2 A2 ending at the port's column 14 (the third A2).
It searches only where ``ref`` of the matching byte is within ``14 +/- W`` (modulo 9720), with
``W = ALIGN_DEPTH/2 - 3``. A match in the window puts the port in frame. In frame, the match is
checked at the same ``ref`` every frame, and one miss takes the port out of frame (LOF), after
which it searches again. A port whose frame has moved out of the window is lost in the same
way. LOF is raised only for a port that was in frame.

The FIFO write side writes every captured byte, every LCLK cycle while it is not in reset, as
9 bits (marker, byte). The marker is 1 only on column 14 of row 0 of a port in frame.

Alignment FIFO and skew window
------------------------------

Each alignment FIFO is 9 bits wide and ``ALIGN_DEPTH`` deep (24 to 64 allowed). The chip is
built with 64, chosen at the first synthesis because the logic came out far below the planned
30,000 cells. Each FIFO has a Gray-coded write count and a two-flop synchronizer. The depth sets the tolerated skew,
not the throughput.

The core reads column 14 of row 0 at a fixed anchor (see Core timing). The byte of a port with
zero skew is popped ``K + 1`` LCLK cycles plus the CCLK phase (0 to 1 CCLK cycle) after it is
written, with ``K = ALIGN_DEPTH/2``. A byte of a port with skew ``s`` therefore waits
``K + 1 - s`` LCLK cycles plus that phase in its FIFO. Lead plus lag may reach
``2W = ALIGN_DEPTH - 6``.

=====  ====  ====  ===================  ================
Depth  K     W     Skew accepted        Wait in FIFO
=====  ====  ====  ===================  ================
24     12    9     -9 to +9 cycles      4 to 22 cycles
48     24    21    -21 to +21 cycles    4 to 46 cycles
64     32    29    -29 to +29 cycles    4 to 62 cycles
=====  ====  ====  ===================  ================

The writer never waits for the reader, and no read pointer crosses back to LCLK. The CCLK
reader moves the oldest entry into a head register and finds an overflow from the synchronized
write count. That count can only lag, so an overflow is flagged late but never falsely. The two
ends therefore need different things:

- Empty end (port at ``+W``). A write must pass the two-flop write count synchronizer and the
  head load, three CCLK edges, before its pop.
- Full end (port at ``-W``). The head register must take an entry before the writer comes
  round to it again, ``ALIGN_DEPTH`` writes later. The head is loaded when the entry before is
  popped.

Over every column of the read pattern and every CCLK phase, this leaves at least 22.7 ns at the
empty end and 22.5 ns at the full end, at every depth, before setup and wire delay. That covers
a placement of the core counters up to 2 CCLK cycles (19.3 ns) early or late, which simulation
confirmed at every depth and phase. The fullest FIFO measured at ``-W`` held 47 of 48 entries
(23 of 24 at depth 24, 63 of 64 at depth 64).

The read side has two states per port.

- Unlocked. The reader pops while the head is not a marker. When the head is a marker and the
  core is within its hold window, which opens ``4*ALIGN_DEPTH/3 + 8`` CCLK cycles before the
  read of column 14 of row 0 (``frame_read``) and closes after it, the reader holds. When the
  core reads column 14 of row 0 with the marker at the head, the reader pops it and locks.
  In the frame of a timing lock or relock the hold window opens only when the counters are
  placed, 16 CCLK cycles before ``frame_read``, so a port whose marker reaches its FIFO head
  earlier (a skew below about ``K - 13`` LCLK cycles) locks one frame later and sends the idle byte
  through that frame.
- Locked. The reader pops on every read strobe. At column 14 of row 0 the head must be a
  marker. No marker at column 14 of row 0 (as after a loss of frame), a marker anywhere else,
  an underflow or an overflow unlocks the port and raises SLIP.

While a port is unlocked or out of frame, the ingress writer writes the idle byte into every
payload position of that port's bank row, so the unlocked state travels with the data.

Core timing
-----------

An anchor toggle flips at the LCLK edge at which ``ref`` steps from ``ALIGN_DEPTH/2 + 1`` to
``ALIGN_DEPTH/2 + 2``, and two flops synchronize it to CCLK. The core places cycle 0 of core
row 0 at the first CCLK cycle in which the synchronizer output changes, so ``frame_read``
(column 14 of row 0) comes 18 CCLK cycles later. The toggle is reset by ``rst_n`` only, so a
soft line reset causes no relock. Once the timing is locked the counters free-run, and the
anchor is checked every frame within +/-2 core cycles of its expected place. An anchor outside
that relocks the timing and raises TIMING. A missing anchor is not an error. The first lock
after a reset does not raise TIMING.

A row toggle flips at every core row boundary and runs freely across frames. Each pipeline
stage carries its own copy of the toggle with its data.

Ingress write
-------------

Row ``R`` is written during core row ``R``. Payload byte ``p`` of port ``b`` goes to ingress
bank ``ib<b>`` at word ``half*256 + p/4``, lane ``p mod 4``, where ``half`` is the row toggle of
row ``R``. A row takes 252 words per half. Each payload block holds 84 words, so no word spans
a block, a row or a half.

Each bank has its own 32-bit data register, and each lane of it loads only in the cycle of its
own byte, with the FIFO byte or, while the port is unlocked, the idle byte. The word is written
once, with all four lanes (byte mask tied to all ones), three cycles after the read strobe of its
fourth byte, and the address register loads only for that write. A word in columns ``j`` to
``j+3`` is therefore written at core cycle ``(j+3) + (j+3)/3 + 3``. The first word (columns 48
to 51, payload bytes 0 to 3) is written at cycle 71 and the last (columns 1076 to 1079) at cycle
1441, which is cycle 1 of the next row. The first byte of a word is read four cycles before its
fourth, so a byte reaches the bank 3 to 7 cycles after its read strobe.

The word and lane counts are cleared at every row start and by a core reset or ``rst_n``, but
not by a timing lock or relock, which gives no row start. A word that is not complete when they
are cleared is not written, and its bank word keeps in every lane what that half held two rows
earlier, or its power-up contents. Section Hold-off gives the rows that such a word can reach.

Switch
------

The switch of ingress row ``R`` runs during core row ``R+1`` from cycle ``S = 32``. The switch
cycle is ``c' = c - 32`` (wrapping into the next row), the slot is ``i = c'/3`` (0 to 479) and
the byte is ``k = c' mod 3``. Edges of CCLK are counted from the ICM address sample.

====  ======================================================================  ======================
Edge  Step                                                                    Place
====  ======================================================================  ======================
0     ICM (active page) samples slot address ``i`` at byte 0                  mid-west channel
1     raw 64-bit ICM word of the active page, selected at the two pages'      mid-west channel
      outputs and registered beside their pins
2     corrected fields registered at each ingress bank (``trib[b]``, and      bank channels,
      ``src[q]`` and ``en[q]`` of all four egress ports) and at the crossbar  centre strip
      (``src[q]``, ``en[q]``)
3     ingress bank ``b`` samples read address                                 bank channels
      ``half*256 + (336k + trib[b])/4``, with its read enable set only if
      some ``en[q]`` is 1 with ``src[q] = b``
4     32-bit read data registered at the bank                                 bank channels
5     lane-selected byte of each bank registered at the crossbar              centre strip
6     crossbar output registered at each egress bank, the byte from bank      egress bank channels
      ``src[q]`` if ``en[q]``, else the idle byte
7     egress bank ``q`` samples the write at ``half*512 + i``, lane ``k``,    egress bank channels
      or lanes 0 to 2 at byte 0 of a slot that port ``q`` does not take
====  ======================================================================  ======================

CM read to egress bank write is 7 cycles for all four banks, which is the specification's
limit, so no stage may be added.

An ingress bank is read in a slot only if some egress port's field is enabled and takes that
bank as its source. The read enable does not wait for the uncorrectable output, the decoder's
deepest path, since a compare and an OR of four behind it would not reach ``ib0`` and ``ib3``
over the 1.4 mm edge-2 wire within the cycle. Each bank instead registers the four ``src`` and
``en`` fields at edge 2 beside its read address (12 flops per bank), and forms its read enable
from them and a registered valid-and-active bit, ahead of edge 3. An uncorrectable word may
therefore still read a bank, and the crossbar sends the idle byte for it. The read address
registers are not gated and load at every byte while the map is active.

Egress bank ``q`` is written byte by byte, in lane ``k``, for a slot that port ``q`` takes. A
slot that port ``q`` does not take (``en[q] = 0``, an uncorrectable word or an inactive map) is
written once, at byte 0, with the idle byte in lanes 0 to 2, and not at bytes 1 and 2. A byte
that is not taken in a slot whose byte 0 was taken is written alone with the idle byte. A taken
byte is written at the same edge as in release 1.2, and every byte of every slot of every egress
bank holds a value written in the current row, so an egress bank never holds a stale map result.
The banks hold what release 1.2 wrote, except where an IDLE write reaches edge 6 between byte 0
and byte 2 of a slot that is not taken. Lanes 1 and 2 of that slot then keep the earlier idle
byte, where release 1.2 wrote the new one into the lanes written after the IDLE write took
effect (lanes 1 and 2, or lane 2 alone).

No bank address needs an adder after the decoder. The edge-2 register at each ingress bank
holds the word address of byte 0, ``half*256 + trib[b]/4``, and bytes 1 and 2 add 84 words
(336/4) to the held value, since the three bytes of a slot use the same ICM word. Slot ``i``,
byte ``k`` goes to word ``half*512 + i``, lane ``k`` of every egress bank (lane 3 unused), so
the egress read address is the corrected ``slot[q]`` field itself. The egress banks use 960 of
their 1024 words.

The ICM is read once per slot (at byte 0), and the macro holds its output for bytes 1 and 2.
Neither CM is read while its half of the map is disabled, to save power. The banks are likewise
accessed only where a byte needs it. Per bank and row:

=============  ==========================================================================
Access         Count
=============  ==========================================================================
Ingress write  252, one per word with all four lanes
Ingress read   one per byte of a slot that an enabled field takes from the bank: 1008 at
               full unicast load, fewer with multicast in space, none with the map off
Egress write   one per byte that the port takes and one per slot that it does not: 1152
               at full load (1008 and 144), 480 with the map off
=============  ==========================================================================

Each lane of the data register in front of an ingress bank loads only on its own byte, and the
lane and byte registers in front of an egress bank only on a write, so the hold cells behind them
toggle less. The address registers load in every cycle, as in release 1.2, since they change
only between accesses anyway.

Edge 2 carries the corrected word up to 1.4 mm and edges 5 and 6 carry bytes up to 3 mm, each
with a whole cycle. Every SRAM output is registered within about 50 um of its pins. The two pages
of a CM face each other across one pin channel, so the edge-1 register takes the active page's
output through a 2-to-1 select at the pins, and drives the decoder with no page select in front
of it. A SPI read of the standby page is registered the same way, in a response register of its
own for each CM pair, one cycle after the macro sample.

The 1024x32 read takes 7.5 ns at the slow corner, which leaves about 1 ns of the 9.645 ns
period after 5% OCV and the 3% uncertainty (0.29 ns). The SRAM inputs need about 0.85 ns
(address) and 1.05 ns (data and mask) of hold at the slow corner. About 1,000 used data and
mask pins need two delay cells each, so the pin channels are sized for about 2,000 hold cells.

Egress read
-----------

The egress read of ingress row ``R`` runs during core row ``R+2`` from cycle ``E = 4``. Egress
column ``j'`` is read at core cycle ``E + j' + j'/3``. A payload column in block ``k`` has
tributary ``T' = j' - base_k``.

====  ==========================================================================================
Edge  Step
====  ==========================================================================================
0     ECM (active page) samples address ``T'`` (overhead columns have no ECM read)
1     raw word of the active page selected and registered beside the ECM pins
2     corrected fields registered at each egress bank (``slot[q]``, ``en[q]``)
3     egress bank ``q`` samples read address ``half*512 + slot[q]``
4     read data registered
5     lane ``k`` selected and registered, or the idle byte for an overhead
      column, ``en[q] = 0``, an inactive map, an uncorrectable word or the hold-off
6     written to port ``q``'s output FIFO, with the marker on column 0 of row 0
====  ==========================================================================================

Bank addressing
===============

Each ingress and egress bank holds two rows, selected by ``half``. A frame has nine rows, so
``half`` cannot be the row number modulo 2. Rows 8 and 0 would then share half 0 on two
consecutive core rows. In core row 0 the writer puts word 2 of the new row 0 (payload bytes 8
to 11, columns 56 to 59) into half 0 at cycle 81, while the switch is still reading row 8 from
the same half until cycle 34 of core row 1. A slot that reads payload byte 10 of row 8 later,
such as slot 400 at cycle 1235, gets row 0's byte. The egress banks fail in the same way. The
free-running row toggle gives rows ``R`` and ``R+1`` different halves whatever the frame
boundary.

Access windows
--------------

Times are written as core row plus cycle, so ``R+1 + 35`` is cycle 35 of core row ``R+1``.
Rows ``R`` and ``R+2`` share a half, and row ``R+1`` has the other.

========================  ======================  ==========================
Access to row ``R``       From                    To
========================  ======================  ==========================
Ingress bank write        ``R + 71``              ``R+1 + 1``
Ingress bank read         ``R+1 + 35``            ``R+2 + 34``
Egress bank write         ``R+1 + 39``            ``R+2 + 38``
Egress bank read          ``R+2 + 71``            ``R+3 + 5``
========================  ======================  ==========================

The ingress writes run from the word of columns 48 to 51 (``51 + 17 + 3 = 71``) to the word
of columns 1076 to 1079 (``1079 + 359 + 3 = 1441``). The ingress reads are edge 3 of the switch
(``32 + 3 + c'``, ``c' = 0..1439``), in the slots that take the bank. The egress writes are
edge 7 (``32 + 7 + c'``). The egress reads are edge 3 of the egress read for the payload columns,
from column 48 (``4 + 3 + 48 + 16 = 71``) to column 1079 (``4 + 3 + 1079 + 359 = 1445``).

No bank address is written and read in one cycle, because every same-half pair is separated:

==============================================  ==========================  ======
Same half, same bank                            Cycles                      Gap
==============================================  ==========================  ======
Ingress write of ``R`` ends, read of ``R``      ``R+1 + 1``, ``R+1 + 35``   34
starts
Ingress read of ``R`` ends, write of ``R+2``    ``R+2 + 34``, ``R+2 + 71``  37
starts
Egress write of ``R`` ends, read of ``R``       ``R+2 + 38``, ``R+2 + 71``  33
starts
Egress read of ``R`` ends, write of ``R+2``     ``R+3 + 5``, ``R+3 + 39``   34
starts
==============================================  ==========================  ======

All other accesses that overlap in time use the other half. The same gaps also order the data:
every byte of a row is written before the first read of that row, so a slot may read any
tributary byte of its row. The ingress gaps hold as long as every byte is written 0 to 36
cycles after its read strobe. The writer takes 3 cycles for the fourth byte of a word and 7 for
the first (section Ingress write), so the window starts with the first word at cycle 71 and ends
with the last at cycle 1 of the next row.

Across a frame boundary, with rows 7 and 8 of one frame and rows 0 to 2 of the next:

========  ======  ===========  ==============  ================  ==============
Core row  Toggle  Row mod 2    Ingress write   Switch reads      Egress reads
========  ======  ===========  ==============  ================  ==============
7         1       1            row 7, half 1   row 6, half 0     row 5, half 1
8         0       0            row 8, half 0   row 7, half 1     row 6, half 0
0         1       0            row 0, half 1   row 8, half 0     row 7, half 1
1         0       1            row 1, half 0   row 0, half 1     row 8, half 0
2         1       0            row 2, half 1   row 1, half 0     row 0, half 1
========  ======  ===========  ==============  ================  ==============

With the toggle, each core row writes one half and reads the other in both banks. With the row
number modulo 2, core row 0 would write row 0 and read row 8 in half 0.

The FIFO latency does not move these windows. A port's skew changes only how long its bytes
wait in its FIFO (4 cycles for a port at ``+W``, ``ALIGN_DEPTH - 2`` for a port at ``-W``),
never the core cycle at which they are read, so the table holds at both ends of the range and
at every depth. The writer collects a word after the FIFO read, in core cycles, so the delay of
a word's first three bytes is the same for a port at ``+W`` as for a port at ``-W``. The
ingress write of every port runs from ``R + 71`` to ``R+1 + 1`` whatever its skew and the
depth, and the gaps of 34 and 37 cycles hold at both ends of the FIFO latency range. A timing
relock moves the counters and may break the windows for the rows in flight, which is why a
relock starts the hold-off.

The windows assume map words in range. A ``trib[b]`` above 335 reads another word of the same
half, because the 84-word steps wrap within the half, and a ``slot[q]`` above 479 reads egress
words that the switch never writes. Either gives an undefined byte, and the
map writer must not write such values.

Output and pad-to-pad delay
===========================

Each port's output FIFO is 16 entries of 9 bits (marker, byte), written in CCLK and read in
LCLK. Its reader hunts for the marker like the alignment FIFO and locks when the egress framer
is at column 0 of row 0 with the marker at the head. While it is unlocked the port sends the
idle byte. An unlocked reader outside the 16 cycles before egress column 0 of row 0 jumps to
the write pointer, so a backlog always drains. Its fill at lock was 7 to 9 of 16 entries in
every phase simulated.

The egress framer counts from the captured ``ing_fp`` in LCLK. ``egr_fp`` is high at its pad in
the LCLK cycle exactly ``2*1080 + ALIGN_DEPTH/2 + 20`` cycles after the cycle in which
``ing_fp`` was high at its pad. That is 2192 at depth 24, 2204 at depth 48 and 2212 at depth 64.
If no new ``ing_fp`` arrives, ``egr_fp`` repeats every 9720 cycles. ``egr_data`` carries egress
column ``j'`` of row ``r'`` in the cycle ``j' + 1080 r'`` after ``egr_fp``. Every byte of
ingress row ``R`` leaves in row ``R`` of that egress frame, two rows later, for every tributary
and across page swaps. A tributary's delay measured from its own pads differs from this by its
port's skew. Overhead columns carry the idle byte.

The delay is counted in LCLK alone, so the CCLK phase does not move it. The fixed 20 cycles
are spent about as follows (only the total is binding):

========================================================  ============
Step                                                      LCLK cycles
========================================================  ============
Input register, framer and FIFO write                     3
Offset ``E`` and the egress read pipeline to the FIFO      8
Output FIFO wait (half its depth)                          8
Output register                                            1
========================================================  ============

``egr_data`` and ``egr_fp`` are launched on the rising edge of ``lclk`` from registers beside
the east pads. ``egr_clk`` is ``lclk`` forwarded, not inverted, through the same pad cell as the
data, and the receiver samples on its next rising edge.

Connection memories
===================

========================  ================================  ==================================
Instance                  Kit macro                         Use
========================  ================================  ==================================
``ib0`` to ``ib3``        RM_IHPSG13_2P_512x32_c2_bm_bist   ingress banks, 504 of 512 words
``eb0`` to ``eb3``        RM_IHPSG13_2P_1024x32_c2_bm_bist  egress banks, 960 of 1024 words
``icm0``, ``icm1``        RM_IHPSG13_1P_512x64_c2_bm_bist   ICM pages, word ``w`` = slot ``w``
``ecm0``, ``ecm1``        RM_IHPSG13_1P_512x64_c2_bm_bist   ECM pages, word ``w`` = tributary
                                                            ``w``
========================  ================================  ==================================

All twelve are clocked by CCLK. The two-port banks write on port A and read on port B. Each
SRAM sits behind a wrapper that holds the BIST inputs inactive and ties ``A_DLY`` and ``B_DLY``
high. The word formats are given in the interface document.

SEC-DED code
------------

Each CM word is a (64,57) SEC-DED codeword. Bits [56:0] are the data ``d``, bits [62:57] the
check bits ``c[5:0]`` and bit 63 the overall parity. Unused data bits are 0.

- Data bit ``d[i]`` has a 6-bit code equal to the ``i``-th integer of 1 to 63 that is not a
  power of two, in increasing order (``d0`` = 3, ``d1`` = 5, ``d2`` = 6, ``d3`` = 7,
  ``d4`` = 9, ..., ``d56`` = 63).
- ``c[b]`` is the XOR of the ``d[i]`` whose code has bit ``b`` set.
- Bit 63 is the XOR of bits [62:0].

Decoding computes ``syndrome = c_received XOR c(d_received)`` and ``parity`` = XOR of all 64
bits.

==============  ==========  ===================================================================
Syndrome        Parity      Result
==============  ==========  ===================================================================
0               0           clean
any             1           single error, corrected: syndrome 0 flips bit 63, ``2^b`` flips
                            ``c[b]``, any other value flips the data bit with that code
non-zero        0           uncorrectable
==============  ==========  ===================================================================

Examples for checking an encoder: data 0 gives 0x0000000000000000, data 1 gives
0x8600000000000001, data 0x123456789ABC gives 0x8E00123456789ABC and data 0xFFFFFFFFFFFF gives
0x9000FFFFFFFFFFFF.

Uncorrectable words
-------------------

An uncorrectable ICM word makes all four egress bank writes of that cycle carry the idle byte.
An uncorrectable ECM word makes that column carry the idle byte on all four ports. Corrected
fields are used as they are, including out-of-range values. Errors are counted only while that
half of the map is active, once per slot and row for the ICM (on the ``k = 0`` read) and once
per tributary and row for the ECM (on the ``k = 0`` column). A corrected error is counted and
raises CM_CE. An uncorrectable one is counted and raises CM_UE.

Corrected-word interrupt
------------------------

Release 1.2 adds IRQ_STATUS bit 5 (CM_CE) and its enable, IRQ_EN bit 5, so that software can
replace a map page that has started to fail before a second error in one word makes it
uncorrectable. CM_CE is set in the CCLK cycle after a corrected ICM or ECM word is seen, under
exactly the conditions in which ICM_CE or ECM_CE counts it, and also while that counter is at
255. Its event is the OR of the two existing count events in the register file. A write of 1
clears it, and an event in the cycle of the clearing write leaves it set, as for the other bits.
Both bits reset to 0, and ``irq_n`` is low while any enabled bit is set. REV reads 0x02.

A corrected word sits in the active page, which SPI does not reach, and its ``k = 0`` read comes
every row (1440 CCLK cycles, 13.9 us). A handler that only clears CM_CE is therefore entered again
each row until the page is swapped out. No register names the failing word. The interface
document, section Corrected-word recovery, gives the sequence that replaces the map: clear
IRQ_EN bit 5, load the standby pages from the host's copy of the map, request a swap, rewrite
the pages that are now standby, then clear CM_CE and set IRQ_EN bit 5 again.

Pages and map enable
====================

Each CM has an active and a standby page (``icm_page``, ``ecm_page`` name the active SRAM). The
data path reads only the active page, and SPI reaches only the standby page
(``icm[!icm_page]``, ``ecm[!ecm_page]``), so the two never share an SRAM.

Swap
----

The ICM switch point is cycle ``S = 32`` of core row 1, the first slot of the switch of
ingress row 0. The ECM switch point is cycle ``E = 4`` of core row 2, the first column of the
egress read of ingress row 0, one row later in the data (1412 cycles later). The switch-point
pulses are at cycle 29 of core row 1 and cycle 1 of core row 2, and the page and map-active
registers change at the clock edge that ends the pulse cycle, so the new state applies from
the first slot (cycle 32) and the first column (cycle 4). Ingress row 8 is
therefore switched and read with the old pages and ingress row 0 with the new ones, so a swap
causes no hit.

- A swap is requested by a write of 1 to COMMAND.SWAP while CTRL.PAGE_SRC is 0, or, while
  PAGE_SRC is 1, by the synchronized ``page_sel`` pin latched at the start of core row 6
  differing from the last-value register.
- The last-value register is loaded from the synchronized pin at the start of every core row 6,
  whichever source is selected, and at ``rst_n`` release. A write of PAGE_SRC does not load it,
  so a pin change already made is not lost. The ``page_sel`` synchronizer has no reset, so the
  value loaded at release is the pin's and a reset with the pin high starts no swap.
- A request is pending until the ECM flip. ``icm_page`` flips at the next ICM switch point, and
  ``ecm_page`` at the first ECM switch point after that.
- While a request is pending, SPI access to both CM windows is refused, and a further request
  is ignored.
- ``page_sel`` may change only in ingress rows 0 to 3 (within 4320 LCLK cycles after
  ``ing_fp``). It is sampled at the start of core row 6, about 6480 + ``K`` LCLK cycles after
  ``ing_fp``, so every chip of a shelf samples the same value and swaps in the same frame. A change
  outside the window is taken at the next sample, so a change in row 7 or 8 swaps one frame later
  than one in rows 0 to 3.

A CM access and a COMMAND write are in different SPI transfers, at least 32 ``spi_sclk``
periods apart, and a pin request is taken four rows before the ICM switch point. No CM access
is therefore in flight on an SRAM when it becomes active.

Map enable
----------

Both pages hold random data after power-up, so the map starts disabled after ``rst_n``. While a
half is inactive, every egress payload column carries the idle byte and errors of that half are
neither counted nor signalled. The ICM half takes CTRL.MAP_EN at the next ICM switch point,
and the ECM half takes the ICM half's value at the ECM switch point one row later, so the map
starts and stops on a whole frame of rows even when MAP_EN is written between the two points. MAP_EN is normally set after one load and one swap, or at once when a testbench
preloads both pages. A change of MAP_EN and a pending swap take effect at their switch points
independently.

Resets
======

Reset effects
-------------

===============  =============================================  ==================================
Reset            Resets                                         Keeps
===============  =============================================  ==================================
``rst_n``        everything: register file, page state,         CM contents
                 CM access, SPI bridge, CCLK data path, LCLK
                 domain, both sides of every FIFO, SPI shift
                 logic and block flag
CORE_RST         CCLK data path: timing, ingress writer,        register file, page state and
                 switch, CM read, egress reader, read sides     the map-active state of both
                 of the alignment FIFOs, write sides of the     halves (but see below), CM
                 output FIFOs, hold-off, and both sides of      contents, CM access, SPI, LCLK
                 every FIFO                                     domain
LINE_RST         LCLK domain: capture, ``ref``, framers,        CCLK data path and timing,
                 write sides of the alignment FIFOs, read       register file, page state, CMs,
                 sides of the output FIFOs, egress framer,      SPI, the LCLK copy of the idle
                 and both sides of every FIFO                   byte, the anchor toggle, the
                                                                egress data registers
SPI shift        the ``spi_sclk`` shift logic                   handoff registers, register file
===============  =============================================  ==================================

Seen from the pins, each reset alone does the following.

- ``rst_n``: while it is low, ``egr_fp`` is low, ``egr_data`` is 0x00, ``irq_n`` is high and
  ``spi_miso`` is 0 while ``spi_cs_n`` is low. After release, ``egr_fp`` appears at its fixed delay
  after the first captured ``ing_fp``, the map is disabled, every egress byte is the idle byte
  and registers hold their reset values. A transfer in progress when ``rst_n``
  rises is ignored to its end.
- CORE_RST: the core timing unlocks and relocks at the next anchor, without raising TIMING.
  The alignment and output FIFOs relock, and the egress ports send the idle byte until the
  hold-off ends, or until the frame after the relock for a port whose marker reached its FIFO
  head before the counters were placed (see Alignment FIFO and skew window). The ingress writer drops the word it was collecting (see Hold-off).
  ``egr_fp`` is not disturbed. SPI accesses, CM access and register writes
  continue to be accepted, because the path from CM access to the standby SRAM is not held
  by the soft reset. If the soft reset finds ``icm_page != ecm_page`` (between the ICM
  and the ECM flip), it sets ``ecm_page = icm_page`` and clears the pending request. A request
  that is pending before the ICM flip stays pending and is served after the relock. The
  map-active state of each half is reset by ``rst_n`` only: a soft reset between the ICM and the
  ECM switch points of a MAP_EN change leaves the halves in different states until the first
  ECM switch point after the relock, and in that time the active ECM half's corrected and
  uncorrectable words are counted while the data is held off.
- LINE_RST: the framers search again and ``egr_fp`` stays low until the next captured
  ``ing_fp``, after which it is at its fixed place again. The egress data registers are reset
  by ``rst_n`` only, so the ports send the idle byte during the reset. The core timing stays
  locked, because the anchor toggle is also reset by ``rst_n`` only and ``ref`` sends no anchor
  until it has taken up the frame again. The ingress writer sees only the core reset and each
  port's lock state, so it keeps its counts, drops no word and writes the idle byte in the lanes
  of the unlocked ports. The hold-off restarts at the FIFO release and the output FIFOs relock.
  The egress ports send the idle byte until the first newly received row comes out.
- SPI shift reset: the shift logic is held in reset while ``rst_n`` is low or ``spi_cs_n`` is
  high, so release always comes from a falling ``spi_cs_n``, half a period before the first
  rising ``spi_sclk`` edge. ``rst_n`` low also sets a block flag, kept in the CCLK domain.
  A register of the ``spi_sclk`` domain is set by every rising ``spi_sclk`` edge and cleared
  while ``spi_cs_n`` is high, and the flag is cleared once that register, seen through a
  two-flop CCLK synchronizer, is 0 with the CCLK domain out of reset. A transfer whose first
  edge finds the flag set is ignored to its end, so a transfer that was clocked while ``rst_n``
  was low stays blocked until ``spi_cs_n`` rises. The flag clears within five CCLK edges
  (48 ns) after ``rst_n`` rises, so a transfer whose ``spi_cs_n`` falls at least 50 ns after
  ``rst_n`` rises is taken. ``spi_cs_n`` reaches the CCLK domain only through the clear of that
  register, whose clear-to-output arc the functional constraints disable (a single level into a
  two-flop synchronizer), so the pin's 40 ns input delay against ``spi_sclk`` does not enter a
  crossing. A byte that is not complete when ``spi_cs_n`` rises is
  dropped. The handoff registers (request toggle, held command and data) are reset by ``rst_n``
  only, so a byte completed just before ``spi_cs_n`` rises is still delivered.

Either soft reset, and ``rst_n``, resets both sides of every alignment and output FIFO. The
soft resets release both sides together through a handshake, so no FIFO side runs against a
stale pointer. ``rst_n`` releases each side through its own clock's reset synchronizer, a few
cycles apart, and both sides start from zero. No
port or FIFO side accepts data while the logic behind it is in reset. The LCLK copy of the
idle byte is reset by ``rst_n`` only, so a soft line reset keeps the programmed value.

Minimum lengths
---------------

=============  ==========================================================================
Reset          Minimum
=============  ==========================================================================
``rst_n``      16 LCLK cycles (206 ns, 21 CCLK cycles) low, with both clocks running
CORE_RST       fixed inside: the core for at least 37 CCLK cycles, the LCLK FIFO sides for at
               least 24 LCLK cycles
LINE_RST       fixed inside: the LCLK domain for at least 24 LCLK cycles, the CCLK FIFO sides
               for at least 37 CCLK cycles
SPI shift      ``spi_cs_n`` high for 200 ns between transfers
=============  ==========================================================================

``rst_n`` asserts every reset asynchronously, so its length matters for the release. Each
domain's two-flop reset synchronizer and the FIFO release handshake (a request and an
acknowledge, each through two flops of the other clock, about 4 LCLK cycles) must see the
reset as one event, and 16 LCLK cycles is four times the handshake. A soft reset holds its
request for 32 CCLK cycles and until the LCLK side has counted 16 cycles in reset, which with
the handshake gives the lengths above. They cover the 7-edge switch pipeline, the 6-edge
egress pipeline and the handshake itself. STATUS.CORE_RST_BUSY
and STATUS.LINE_RST_BUSY read 1 until the release has completed in every domain, and a new
request of the same reset while it is busy is ignored. The 200 ns high time of ``spi_cs_n`` is
longer than the 16 CCLK cycles (154 ns) in which a register write takes effect, so a read in
the next transfer sees it.

Hold-off
--------

After ``rst_n``, a soft reset or a timing lock or relock, every egress port sends the idle byte
in every column until the first egress row whose ingress row was written entirely after the
release. A port whose alignment FIFO locks only in the frame after the timing lock (see
Alignment FIFO and skew window) sends the idle byte until that frame. The hold-off counts three core row boundaries of the running timing from its start,
so ingress rows whose writes may have begun before the release leave as the idle byte. After
``rst_n`` it ends three row boundaries after the timing first locks.

A lock or relock sets the counters inside core row 0, past its row start and the start of the
egress read, so it is not counted as a boundary itself and no egress read runs in that row. For
a lock in core row ``L`` the rows go as follows:

=============  ===========================  ============  =====================
Core row       Ingress write                Switch reads  Egress reads
=============  ===========================  ============  =====================
``L``          row ``L``, counts carried    row ``L-1``   none
``L+1``        row ``L+1``, whole           row ``L``     row ``L-1``, held off
``L+2``        row ``L+2``, whole           row ``L+1``   row ``L``, held off
``L+3``        row ``L+3``, whole           row ``L+2``   row ``L+1``, sent
=============  ===========================  ============  =====================

The ingress writer writes a word only at its fourth byte, so a word that is cut short leaves
stale lanes: the whole bank word keeps what that half held two rows earlier, or its power-up
contents. A word is cut in two ways.

- ``rst_n`` or a core reset clears the writer's word and lane counts, and the word being
  collected is dropped.
- A lock or relock gives no row start, so the counts of the row in flight carry into row
  ``L``. Row ``L`` is written at shifted words and lanes, some of its words keep older
  contents, and its last word is left part-filled and dropped at the row start of ``L+1``,
  which clears both counts.

A soft line reset cuts no word, because the writer keeps its counts and the core timing stays
locked.

The hold-off covers every stale lane. The switch and the egress read run only while the timing
is locked, so after ``rst_n`` or a core reset nothing is read before core row ``L``, and from
``L+1`` on every ingress row is written whole. Stale lanes can therefore only be in rows up to
``L``. The last of them, row ``L``, is switched in core row ``L+1`` and read out in core row
``L+2``, and the egress reads of core rows ``L+1`` and ``L+2`` are held off. The hold-off counts
the row starts of ``L+1``, ``L+2`` and ``L+3`` and ends at the next egress row start, in core
row ``L+3``, whose ingress row ``L+1`` was written whole in core row ``L+1`` and switched in
core row ``L+2``. A relock runs the same way from the relock row.

Port timing
===========

The port figures are given in the interface document. Their budgets are these.

Ingress. Data and ``ing_fp`` arrive 1.0 to 5.8 ns after ``lclk`` at the pad and are captured
on the rising edge next to the pads. Setup has 12.86 - 5.8 - 0.386 = 6.67 ns, plus the clock
insertion, for the pad and the wire to the register, which leaves about 5 ns of slack. The 1.0 ns minimum does not
scale with the corner but the tree does, so hold is worst at the slow corner. With up to
3.5 ns of insertion, each input needs about 2.5 ns of delay cells there.

Egress. With ``t_d`` and ``t_c`` the pad arrivals of data and ``egr_clk`` after the same
``lclk`` edge, the receiver's 5.1 ns setup and 1.0 ns hold give

- setup: ``t_d - t_c <= 12.86 - 5.1 - 0.386 = 7.37 ns``
- hold: ``t_d - t_c >= 1.0 + 0.05 = 1.05 ns``

Matched pads leave ``t_d - t_c`` near the clock-to-output delay less the pads' rise and fall
mismatch, about 0.56 ns at the fast corner with OCV. About 1.8 ns of delay is therefore added
to the data at the fast corner, which becomes about 4 ns at the slow corner, still 3 ns inside
the setup side. ``egr_clk`` is taken from the same tree level as the output registers. An
inverted clock or a falling-edge launch would each leave under 0.5 ns of window, so both were
rejected. The egress pads are ``sg13g2_IOPadOut30mA``, whose slow-corner edge into 10 pF is
2.4 ns.

SPI. ``spi_miso`` is launched on the falling edge and sampled by the master on the next rising
edge, 50 ns later at 10 MHz. The master's 40 ns output delay and the 3 ns uncertainty leave
50 - 40 - 3 = 7 ns for the ``spi_sclk`` pad, its tree, clock-to-output and the output pad,
against about 6.5 ns of path. The MISO register therefore sits beside its pad on a shallow
branch of the ``spi_sclk`` tree. The inputs have the same 7 ns less the setup time, with the
clock tree delay on their side.

The output pads' Liberty rates them for 2.1 to 9.7 pF, below the board's loads of 10 pF (egress
bus and ``egr_clk``) and 8 pF (``spi_miso`` and ``irq_n``), but their tables reach 10 pF
(tri-state), 15 pF (16 mA) and 30 pF (30 mA). The outside pad pins are listed for sign-off as
macro pins with that reason and held to the tables' range. Every input is modelled as driven by
``sg13g2_buf_4``.

Margins
-------

The margins below are the smallest slacks of each port group in functional mode, on sign-off's
layout and extraction of run ``2026-12-27_signoff_release_1_3_1`` (``scripts/port_margins.sh``,
one corner to a session, setup at the slow corner, hold at the corner named). Each port keeps
that margin, and the rest of its budget goes to the pads, the clock insertion, the wire to the
register and, on the egress and ingress buses, the delay cells added for hold.

===========================  ===========  ==============  =========================================
Port group                   Setup        Hold            Where the rest of the budget goes
===========================  ===========  ==============  =========================================
Ingress bus (``ing_data``)   +3.013 ns    +0.178 ns slow  input pad, hold delay cells, LCLK insertion
Egress bus (``egr_data``)    +1.067 ns    +0.118 ns fast  data delay cells for hold, output pad into
                                                          10 pF against ``egr_clk``'s pad
``egr_fp``                   +2.049 ns    +0.223 ns fast  as the egress bus
``spi_miso`` (8 pF)          +0.576 ns    not binding     ``spi_sclk`` pad and tree, falling-edge
                                                          launch, output pad into 8 pF
``irq_n`` (8 pF)             +1.076 ns    none            CCLK insertion, output pad into 8 pF
                                                          (``set_max_delay`` 9.6 ns)
``spi_mosi``                 +3.662 ns    not binding     input pad and the ``spi_sclk`` tree
``spi_cs_n``                 +3.815 ns    +0.794 ns fast  input pad, reset distribution of the SPI
                                                          slave
===========================  ===========  ==============  =========================================

The SPI hold margins marked as not binding exceed 50 ns, since data and clock are launched on
opposite edges of a 100 ns clock. The thinnest setup margins are those of ``spi_miso`` and ``irq_n``,
whose pads drive 8 pF. On the egress bus the data delay cells that hold needs at the fast corner
cost about twice as much at the slow one. The
ingress hold margin is smallest at the slow corner, because the LCLK insertion grows more from
the fast to the slow corner than the input pad and its delay cells do.

Floorplan
=========

Die
---

Pads are 80 x 180 um with 70 um bond pads and a 70 um seal-ring offset, so each die edge loses
320 um to the ring. The east column of 40 pads sets the height at 2 x 320 + 40 x 80 =
3840 um, which we round to about 3.9 mm to leave the corner cells room. The west column (38
pads) is two pads shorter. A core ring and its spacing take 80 um inside the pads on each side,
which leaves a core about 3.1 mm tall.

The width comes from the 52% utilization, counted as placed standard cells (without fill or
decap) plus macros over the core area.

==================================  ===============  =============
Part                                Size (um)        Area (mm2)
==================================  ===============  =============
4 x ``ib`` (2P 512x32)              685.49 x 219.77  0.603
4 x ``eb`` (2P 1024x32)             685.49 x 385.37  1.057
4 x ``icm``, ``ecm`` (1P 512x64)    784.48 x 191.34  0.600
Standard cells, 30,000 at about                      0.64
21 um2 (estimate)
Total                                                2.90
Core at 52%                                          5.58
==================================  ===============  =============

A 3.1 mm tall core is therefore about 1.8 mm wide, and the die about 2.6 mm by 3.9 mm. The
north (8 pads, 640 um) and south (10 pads, 800 um) sides fit easily. The width is fixed at RTL
freeze from the first synthesis and never grows. If the centre strip beside a CM pair is then
narrower than 150 um, the floorplan is revised before freeze.

Macros
------

Macros keep Metal1 to Metal4 out and have every pin on their bottom edge. We stack them in two
columns and pair them so that both macros of a pair face one shared pin channel, the upper one
R0 and the lower one MX.

======  ==========================================  ============
Column  Pairs, north to south (upper R0, lower MX)  Macro height
======  ==========================================  ============
West    ib0/ib1, icm0/icm1, ib2/ib3                 1262 um
East    eb0/eb1, ecm0/ecm1, eb2/eb3                 1924 um
======  ==========================================  ============

- The ICM pair sits just above mid-height and the ECM pair just below, so the 784 um CMs never
  narrow the centre strip on the same rows. Beside a CM pair, 1800 - 784 - 685 = 331 um remain
  for the centre strip and the two edge channels.
- The east column leaves about 1.18 mm of the core height for its three pin channels and the
  gaps between pairs. The west column leaves about 1.84 mm.
- The crossbar sits at mid-height in the centre strip, with the timing generator, page control
  and register file beside it. The SPI logic is near the south pads.
- Port ``p``'s capture logic and alignment FIFO sit in the west channel nearest its pads and
  ``ib<p>``. Port ``q``'s output FIFO and output registers sit in the east channel nearest
  ``eb<q>`` and its pads.
- Vertical routes between macro rows run only in the centre strip and at the core edges.
  Metal5 crosses the macros from west to east.

Power
-----

Signals route on Metal1 to Metal5. The core ring and mesh are on TopMetal1 and TopMetal2, and
Metal5 straps cross the SRAMs' Metal4 supply pins. Four core supply pairs, one per side, feed
the ring, and five I/O pairs feed the pad ring. Static drop must stay within 3% (36 mV) on each
rail, on the workload's activity at the typical corner. The GDS has a seal ring and tiled fill.

Clocking
========

=============  ===========  ===========  ====================================================
Clock          Pad          Period (ns)  Use
=============  ===========  ===========  ====================================================
``cclk``       north        9.645        core: FIFO read sides, banks, CMs, crossbar,
                                         register file, SPI bridge
``lclk``       west         12.86        capture, FIFO write sides, output FIFO read sides,
                                         egress framer
``spi_sclk``   south        100          SPI shift logic
``egr_clk``    east         12.86        ``lclk`` forwarded to the pad, no registers
=============  ===========  ===========  ====================================================

The three input clocks are asynchronous to each other. Setup uncertainty is 3% of each period
and hold uncertainty 50 ps. Timing holds at the slow corner (1.08 V, 125 C) with OCV, and hold
also at the fast corner. In scan shift all three run at 25 MHz (40 ns).

LCLK tree
---------

LCLK must reach every ``lclk`` register within 3.5 ns of the pad at the slow corner, with at
most 0.6 ns of skew over both long edges. The pad is at mid-west. A trunk crosses the die in a
mid-height channel and splits into a west and an east spine, each about 1.5 mm to the north and
south, and the tree builder works below the spines. We allot about 1.5 ns to the pad and trunk,
1.0 ns to the spines and 1.0 ns to the leaves. The ``egr_clk`` pad input is a leaf of the east
spine at the level of the output registers. The project's own script measures insertion and
skew on the routed design.

Integrated clock gates (``sg13g2_slgcp_1``, test pin from ``test_mode``) gate FIFO entries,
pipeline banks and register groups.

Crossings
---------

Every crossing is bounded by a maximum delay of 9.6 ns, with hold cut. Sign-off times no path
through a flop's clear-to-output arc. For an analysis that does, the constraints cut the fall of
``rst_n`` (the assertion of every reset; its release keeps its recovery and removal checks), the
fall of each reset synchronizer's output flop, which never falls at a clock edge in functional
mode, and the clear-to-output arcs of the SPI registers that ``spi_cs_n`` clears, the transfer
flag into its CCLK synchronizer among them.

=========================================  ===================  =====================================
Crossing                                   Direction            Method
=========================================  ===================  =====================================
Alignment FIFO write count                 LCLK to CCLK         Gray code, two flops
Output FIFO write count                    CCLK to LCLK         Gray code, two flops
Anchor event                               LCLK to CCLK         toggle, two flops
SPI handoff                                SCLK and CCLK        toggle request with a held command,
                                                                held response read after the dummy
                                                                byte
``page_sel``                               pin to CCLK          two flops, no reset
``rst_n`` release                          pin to LCLK, CCLK    reset synchronizers
Soft resets and FIFO release               CCLK and LCLK        request and acknowledge handshake
Line status (in frame, LOF, output lock,   LCLK to CCLK         levels through two flops, pulses as
output slip)                                                    toggles
Idle byte                                  CCLK to LCLK         held byte qualified by a toggle
=========================================  ===================  =====================================

Test mode and scan
------------------

With ``test_mode`` high, every asynchronous reset comes straight from ``rst_n``, the
``spi_cs_n`` reset is disabled, the clock gates are enabled through their test pin and
``egr_data[k]`` carries the end of scan chain ``k``. Full scan uses 16 chains, none crossing a
clock domain and balanced within each domain:

========  ============  ========================  ========================
Chains    Clock         Input                     Output
========  ============  ========================  ========================
0 to 9    ``cclk``      ``ing_data[0]`` to [9]    ``egr_data[0]`` to [9]
10 to 14  ``lclk``      ``ing_data[10]`` to [14]  ``egr_data[10]`` to [14]
15        ``spi_sclk``  ``ing_data[15]``          ``egr_data[15]``
========  ============  ========================  ========================

``scan_en`` selects shift. With ``scan_en`` low (capture) every flop takes its functional input and
no logic is held in reset while ``rst_n`` is high, but the open clock gates rewrite every FIFO entry
in every cycle, so bytes that pass a FIFO in this mode are lost. ``test_mode`` and ``scan_en`` are
held by case analysis in each mode.

A bus pad is the scan input of one chain and the functional input of an ``lclk`` input register,
so the two are kept apart by ``scan_en``. Each chain's first flop takes ``ing_data[k]`` AND
``scan_en``, so that in functional mode no bus pad, timed against ``lclk``, reaches a scan input
of another clock. The ingress input registers take ``ing_data`` AND NOT ``scan_en``, so that while
scan shifts no pad, timed against its chain's clock, reaches an ``lclk`` register through a
deselected functional input. In capture mode the input registers see the pads unchanged.

Capture is timed as a mode of its own, with ``test_mode`` high, ``scan_en`` low and all three
clocks at 40 ns. The tester changes its inputs between 1 ns and 10 ns after a clock edge and
samples the outputs 10 ns before the next edge. The bus inputs are timed against ``lclk``,
because with ``scan_en`` low they reach only the ``lclk`` input registers. ``spi_mosi`` and
``spi_cs_n`` are timed against ``spi_sclk``, and each egress pin against the clock of the chain
whose end it carries, as in shift. The tester pulses one clock domain per capture and never both
sides of a crossing, which keeps every crossing out of a single capture. ``rst_n`` drives every
asynchronous reset directly in this mode and must be held inactive through a capture. We have no
ATPG tool, and no capture patterns are delivered.

Test plan
=========

The top-level testbench drives only the chip's pads and checks every egress byte against its
own model of the map. SRAM models start with random contents, and both CM pages can be
preloaded. Its runs at depth 64:

=====================  =========================================================================
Run                    Covers
=====================  =========================================================================
test=workload          three measured frames with both pages preloaded, full load with multicast
                       in space and time, a swap under load, every byte checked, the
                       ``ing_fp``-to-``egr_fp`` delay and the row delay constant, rows 8 to 0
                       crossed twice, ``FIGURE vt15_delivered`` (of 1344)
test=powerup           random SRAM contents at power-up: map disabled, all payload idle, no CM
                       error counted and no interrupt, then the map enabled
test=resets            each reset alone in mid-traffic and all together, at minimum length, from a
                       random start state, with an SPI access and traffic in the first cycle
                       after each ends
test=reset_cdc         resets in each cycle of a transfer between clocks (SPI handoff, FIFO
                       release handshake)
test=line_reset        soft line reset in mid-traffic: idle until the first newly received row
                       comes out
test=skew              both ends of the skew window (``+W`` and ``-W``), and a port outside it
                       (LOF, alarm)
test=page_sel          pin swaps at both edges of the change window, a reset with ``page_sel``
                       high, and a source rewrite with a pending pin change
test=secded            corrected and uncorrectable ICM and ECM words injected with CM_RAW: data
                       delivered or idle, counters, interrupt
test=spi               registers, standby CM access, the first transfer after reset, ``rst_n``
                       rising inside a transfer, refused access while a swap is pending
test=core_reset_swap   soft core reset in the row between the ICM and the ECM swap
test=cm_ce_irq         corrected ICM and ECM words set CM_CE and drive ``irq_n``
                       through IRQ_EN bit 5, then the recovery sequence, after which CM_CE stays
                       clear
=====================  =========================================================================

Runs outside the bench:

- the same bench at depths 24 and 48 (``scripts/run_depths.sh``, which builds a copy of the chip
  with the depth default edited and passes ``+align_depth``), for the skew window and delay at
  both ends of the depth range
- a short four-state simulation in Icarus, in which no control output (``egr_fp``, ``irq_n``,
  ``spi_miso`` and its enable) is unknown after reset
- a scan shift simulation through every chain on the netlist
- a check of the testbench SRAM models against the kit's models for ports and read and write
  behaviour
- the differential simulation (``scripts/diff_sim.sh``), which runs every bench run on this RTL
  and on the release 1.2 RTL side by side from the same preload and compares every output pin in
  every cycle after reset. The reference is ``rtl/`` of commit acd48fe with the 1.2 RTL patch of
  that commit applied, and the only difference that may be listed is the IDLE case of section
  Switch.
- the access counts (``scripts/access_counts.sh``), which count the enabled clock edges of every
  SRAM port per row on the workload run, with map-off and full-load rows apart
- the IDLE case test (``scripts/idle_case.sh``), which runs this RTL and the release 1.2 RTL side
  by side on a map whose enabled ECM fields name slots that the ICM gives to no port (enable at
  0 or an uncorrectable word), sweeps IDLE writes across the three bytes of those slots and of
  others, and compares every output pin in every cycle after reset. It passes only if every
  difference is in byte 1 or 2 of such a slot, in the row of the write, with the earlier idle
  byte where release 1.2 has the new one, and if every such byte that the release 1.2 switch
  predicts is seen.

Revisions
=========

=======  =====  ===========================================================================
Release  REV    Change
=======  =====  ===========================================================================
1.0      0x01   first release
1.1      0x01   the RTL of 1.0 on a new layout, with spare cells, decap and the capture mode
1.2      0x02   metal-only revision of 1.1 that adds the CM_CE interrupt
1.3      0x02   the function and register map of 1.2 on new masks, with fewer SRAM accesses
1.3.1    0x02   the RTL of 1.3 on new masks, with an antenna diode at every SRAM input
                driven by logic and every gate that an SRAM drives
=======  =====  ===========================================================================

Release 1.3.1 has the RTL, constraints, floorplan and pads of release 1.3, and so its function,
registers and REV. Its layout adds an antenna diode in the row nearest to every SRAM input that
a logic cell drives and beside every gate that an SRAM output drives, since the SRAM views carry
none of the macros' own metal and the nets into them came close to, and in one build above, the
antenna ratio that may stand. Timing and power figures move slightly with the new layout
(section Margins).

Release 1.3 is a full-layer respin of release 1.2 with the same pads, register map and REV. REV
names the register map, as it did when release 1.1 respun 1.0. The 1.2 change is ordinary RTL in
1.3, so IRQ_STATUS bit 5 and IRQ_EN bit 5 are scan flops. Release 1.2 differs from 1.3 in the
bank accesses only:

- The ingress writer writes every payload byte alone, in its own lane (byte mask), three cycles
  after its read strobe, at core cycle ``j + j/3 + 3``. The first payload column is written at
  cycle 67, so the ingress write window starts at ``R + 67`` and the gap to the write of
  ``R+2`` is 33 cycles. A core reset leaves the bytes of a part-filled word written.
- Every ingress bank is read at every slot byte while the map is active.
- Every slot byte of every egress bank is written in its own cycle, with the idle byte lane by
  lane where the port does not take the slot.
- The address and lane registers in front of the ingress banks load at every payload byte, and
  the address, lane and byte registers in front of the egress banks in every cycle.

At the pins the two releases differ only in an IDLE write that reaches the switch between byte 0
and byte 2 of a slot that an egress port does not take (section Switch). Release 1.3 then keeps
the earlier idle byte in bytes 1 and 2 of that slot, where 1.2 has the new one in the bytes
after the write took effect.

Release 1.2 keeps every layer below Metal1 and every layer from TopVia1 up (the pad ring and the
seal ring included) exactly as release 1.1 built them, and changes only Metal1 to Metal5 and
Via1 to Via4, so it needs new masks for those nine layers alone. The change is wired from the
spare cells of the 1.1 layout. Two spare ``cclk`` flops of the centre strip hold IRQ_STATUS
bit 5 and IRQ_EN bit 5, and spare gates form their set and clear terms, the enable into
``irq_n``, bit 5 of the read data at 0x06 and 0x07 and the new REV value. No cell is added,
removed, moved or resized. The two flops are in no scan chain, so those two bits cannot be
observed by scan, while every chain still shifts as in 1.1.

In release 1.1, REV reads 0x01 and bit 5 of IRQ_STATUS and IRQ_EN is reserved, reads 0 and
ignores writes. ID, every other register, the CM windows and the data path are the same in both
releases.
