=======================
Colesberg-TST interface
=======================

Colesberg-TST is a four-port STS-12 VT1.5 cross-connect in a 100-pin TQFP. It is seen at 96
pads: the four ingress buses and their clock on the west edge, the four egress buses and their
forwarded clock on the east edge, the core clock and the chip controls on the north edge, and
the SPI port on the south edge. This document specifies the pads, the bus timing, the SPI
protocol, the registers and the connection memory words, and the outcome wherever two requests
can meet. Function and internal timing are in the Colesberg-TST specification.

The document describes releases 1.3 and 1.3.1, which differ only in their layout (antenna
diodes at the SRAMs). Release 1.2 has the same pads, timing, protocol and registers, and differs
only in one case of an IDLE write, noted at IDLE. Release 1.1 differs
from both in REV and in bit 5 of IRQ_STATUS and IRQ_EN, as noted at those registers.

Pads
====

There are 78 signal pads and 18 supply pads, in the order of the part that Colesberg-TST
replaces. The package pins follow the pad ring in the same cyclic order, and the four pins left
over are not connected. The package pin and bond-pad position of every pad are listed in the
Colesberg-TST pad-to-package map, which is generated from the routed layout.

=====  =====  ======  ======================================================================
Side   Pads   Signal  Supply pairs
=====  =====  ======  ======================================================================
West   38     34      one I/O (IOVDD, IOVSS), one core (VDD, VSS)
East   40     34      two I/O, one core
North  8      4       one I/O, one core
South  10     6       one I/O, one core
=====  =====  ======  ======================================================================

Every input uses ``sg13g2_IOPadIn``. The egress outputs and ``egr_clk`` are specified into
10 pF, and ``spi_miso`` and ``irq_n`` into 8 pF (one host pin and a short trace on the card).
The board is modelled as driving each input through ``sg13g2_buf_4``.

West side, north to south
-------------------------

==  ================  ======  =====================  ====================================
#   Pad               Dir     Cell                   Function
==  ================  ======  =====================  ====================================
1   ``ing_data[7]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 7, scan input 7
2   ``ing_data[6]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 6, scan input 6
3   ``ing_data[5]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 5, scan input 5
4   ``ing_data[4]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 4, scan input 4
5   ``ing_data[3]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 3, scan input 3
6   ``ing_data[2]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 2, scan input 2
7   ``ing_data[1]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 1, scan input 1
8   ``ing_data[0]``   in      ``sg13g2_IOPadIn``     ingress port 0, bit 0, scan input 0
9   ``IOVDD``         supply  ``sg13g2_IOPadIOVdd``  pad ring supply
10  ``IOVSS``         supply  ``sg13g2_IOPadIOVss``  pad ring ground
11  ``ing_data[15]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 7, scan input 15
12  ``ing_data[14]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 6, scan input 14
13  ``ing_data[13]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 5, scan input 13
14  ``ing_data[12]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 4, scan input 12
15  ``ing_data[11]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 3, scan input 11
16  ``ing_data[10]``  in      ``sg13g2_IOPadIn``     ingress port 1, bit 2, scan input 10
17  ``ing_data[9]``   in      ``sg13g2_IOPadIn``     ingress port 1, bit 1, scan input 9
18  ``ing_data[8]``   in      ``sg13g2_IOPadIn``     ingress port 1, bit 0, scan input 8
19  ``ing_fp``        in      ``sg13g2_IOPadIn``     ingress frame pulse
20  ``lclk``          in      ``sg13g2_IOPadIn``     line clock, 77.76 MHz
21  ``VDD``           supply  ``sg13g2_IOPadVdd``    core supply
22  ``VSS``           supply  ``sg13g2_IOPadVss``    core ground
23  ``ing_data[23]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 7
24  ``ing_data[22]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 6
25  ``ing_data[21]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 5
26  ``ing_data[20]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 4
27  ``ing_data[19]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 3
28  ``ing_data[18]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 2
29  ``ing_data[17]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 1
30  ``ing_data[16]``  in      ``sg13g2_IOPadIn``     ingress port 2, bit 0
31  ``ing_data[31]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 7
32  ``ing_data[30]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 6
33  ``ing_data[29]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 5
34  ``ing_data[28]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 4
35  ``ing_data[27]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 3
36  ``ing_data[26]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 2
37  ``ing_data[25]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 1
38  ``ing_data[24]``  in      ``sg13g2_IOPadIn``     ingress port 3, bit 0
==  ================  ======  =====================  ====================================

East side, north to south
-------------------------

==  ================  ======  =======================  ====================================
#   Pad               Dir     Cell                     Function
==  ================  ======  =======================  ====================================
1   ``egr_data[7]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 7, scan output 7
2   ``egr_data[6]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 6, scan output 6
3   ``egr_data[5]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 5, scan output 5
4   ``egr_data[4]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 4, scan output 4
5   ``egr_data[3]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 3, scan output 3
6   ``egr_data[2]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 2, scan output 2
7   ``egr_data[1]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 1, scan output 1
8   ``egr_data[0]``   out     ``sg13g2_IOPadOut30mA``  egress port 0, bit 0, scan output 0
9   ``IOVDD``         supply  ``sg13g2_IOPadIOVdd``    pad ring supply
10  ``IOVSS``         supply  ``sg13g2_IOPadIOVss``    pad ring ground
11  ``egr_data[15]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 7, scan output 15
12  ``egr_data[14]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 6, scan output 14
13  ``egr_data[13]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 5, scan output 13
14  ``egr_data[12]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 4, scan output 12
15  ``egr_data[11]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 3, scan output 11
16  ``egr_data[10]``  out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 2, scan output 10
17  ``egr_data[9]``   out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 1, scan output 9
18  ``egr_data[8]``   out     ``sg13g2_IOPadOut30mA``  egress port 1, bit 0, scan output 8
19  ``egr_fp``        out     ``sg13g2_IOPadOut30mA``  egress frame pulse
20  ``egr_clk``       out     ``sg13g2_IOPadOut30mA``  lclk forwarded, not inverted
21  ``VDD``           supply  ``sg13g2_IOPadVdd``      core supply
22  ``VSS``           supply  ``sg13g2_IOPadVss``      core ground
23  ``egr_data[23]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 7
24  ``egr_data[22]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 6
25  ``egr_data[21]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 5
26  ``egr_data[20]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 4
27  ``egr_data[19]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 3
28  ``egr_data[18]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 2
29  ``egr_data[17]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 1
30  ``egr_data[16]``  out     ``sg13g2_IOPadOut30mA``  egress port 2, bit 0
31  ``IOVDD``         supply  ``sg13g2_IOPadIOVdd``    pad ring supply
32  ``IOVSS``         supply  ``sg13g2_IOPadIOVss``    pad ring ground
33  ``egr_data[31]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 7
34  ``egr_data[30]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 6
35  ``egr_data[29]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 5
36  ``egr_data[28]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 4
37  ``egr_data[27]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 3
38  ``egr_data[26]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 2
39  ``egr_data[25]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 1
40  ``egr_data[24]``  out     ``sg13g2_IOPadOut30mA``  egress port 3, bit 0
==  ================  ======  =======================  ====================================

North side, west to east
------------------------

=  =============  ======  =====================  =============================
#  Pad            Dir     Cell                   Function
=  =============  ======  =====================  =============================
1  ``rst_n``      in      ``sg13g2_IOPadIn``     chip reset, active low
2  ``test_mode``  in      ``sg13g2_IOPadIn``     test mode, high for scan
3  ``IOVDD``      supply  ``sg13g2_IOPadIOVdd``  pad ring supply
4  ``IOVSS``      supply  ``sg13g2_IOPadIOVss``  pad ring ground
5  ``cclk``       in      ``sg13g2_IOPadIn``     core clock, 103.68 MHz
6  ``VDD``        supply  ``sg13g2_IOPadVdd``    core supply
7  ``VSS``        supply  ``sg13g2_IOPadVss``    core ground
8  ``page_sel``   in      ``sg13g2_IOPadIn``     page select shared by a shelf
=  =============  ======  =====================  =============================

South side, west to east
------------------------

==  ============  ======  ==========================  ===========================
#   Pad           Dir     Cell                        Function
==  ============  ======  ==========================  ===========================
1   ``spi_sclk``  in      ``sg13g2_IOPadIn``          SPI clock, up to 10 MHz
2   ``spi_cs_n``  in      ``sg13g2_IOPadIn``          SPI chip select, active low
3   ``spi_mosi``  in      ``sg13g2_IOPadIn``          SPI data in
4   ``spi_miso``  tri     ``sg13g2_IOPadTriOut30mA``  SPI data out
5   ``IOVDD``     supply  ``sg13g2_IOPadIOVdd``       pad ring supply
6   ``IOVSS``     supply  ``sg13g2_IOPadIOVss``       pad ring ground
7   ``VDD``       supply  ``sg13g2_IOPadVdd``         core supply
8   ``VSS``       supply  ``sg13g2_IOPadVss``         core ground
9   ``scan_en``   in      ``sg13g2_IOPadIn``          scan enable
10  ``irq_n``     out     ``sg13g2_IOPadOut16mA``     interrupt, active low
==  ============  ======  ==========================  ===========================

Line buses
==========

Port ``p`` (0 to 3) uses ``ing_data[8p+7:8p]`` and ``egr_data[8p+7:8p]``, bit 7 being the most
significant bit of the byte. Column and tributary numbering are given in the specification,
section Frame and tributaries.

=====================  ===========================================================================
Signal                 Timing
=====================  ===========================================================================
``lclk``               77.76 MHz (12.86 ns), times both the ingress and the egress buses
``ing_data``,          valid from 1.0 ns to 5.8 ns after the rising edge of ``lclk`` at its pad,
``ing_fp``             captured on the rising edge
``ing_fp``             high for one cycle per frame (every 9720 cycles), in the cycle in which
                       column 0 of row 0 of a port with zero skew is on the bus
``egr_clk``            ``lclk`` forwarded, not inverted
``egr_data``,          launched on the rising edge of ``lclk``, for a receiver that samples on the
``egr_fp``             next rising edge of ``egr_clk`` with 5.1 ns setup and 1.0 ns hold
``egr_fp``             high for one cycle per frame, in the cycle that carries column 0 of row 0,
                       at the fixed delay after ``ing_fp`` given in the specification, section
                       Output and pad-to-pad delay
=====================  ===========================================================================

The egress buses carry the idle byte in every overhead column, in every column of a disabled
tributary and while a port is unlocked or held off. Each ingress port may lead or lag
``ing_fp`` by up to ``W`` cycles, as derived in the specification, section Alignment FIFO and
skew window.

Control pins
============

=============  ========================================================================
Pin            Function
=============  ========================================================================
``cclk``       core clock, 103.68 MHz (9.645 ns), from the same timing card as ``lclk``
``rst_n``      chip reset, active low, asynchronous, minimum length in the
               specification, section Resets
``page_sel``   page select shared by the chips of a shelf, used when CTRL.PAGE_SRC is
               1, change window in the specification, section Swap
``test_mode``  0 for normal operation, 1 for scan
``scan_en``    scan shift enable, held low while ``test_mode`` is 0
``irq_n``      interrupt, active low, driven high and low (see Interrupt)
=============  ========================================================================

With ``test_mode`` high, ``ing_data[15:0]`` are the scan inputs and ``egr_data[15:0]`` the scan
outputs, as listed in the specification, section Test mode and scan.

SPI port
========

The SPI port is a slave in mode 0 (CPOL 0, CPHA 0), MSB first, with ``spi_cs_n`` active low.
``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge of ``spi_sclk`` and ``spi_miso``
is launched on the falling edge. ``spi_miso`` is high-impedance while ``spi_cs_n`` is high and
driven while it is low, at 0 while ``rst_n`` is low. The master must not sample it at the first
rising edge of a transfer (see Timing).

Transfers
---------

=========  ============================================================================
Transfer   Bytes on ``spi_mosi``
=========  ============================================================================
Write      0x02, address [15:8], address [7:0], data, data, ...
Read       0x03, address [15:8], address [7:0], dummy byte, then one byte per data byte
=========  ============================================================================

- The address is incremented after each data byte, from 0xFFFF to 0x0000.
- ``spi_miso`` is 0 from the second rising edge to the end of the dummy byte, and to the end of
  a write. In a read, data byte ``n`` returns address ``A + n``.
- A read fetches one byte beyond the last one clocked out. A read that ends at 0x0FFF thus
  fetches 0x1000, which sets IRQ_STATUS.REFUSED while a swap is pending.
- Any other command byte makes the transfer ignored to its end, with ``spi_miso`` at 0.
- A transfer that ends inside a byte drops that byte.
- A transfer that is clocked while ``rst_n`` is low is ignored to its end. The first transfer
  after ``rst_n`` is taken when ``spi_cs_n`` falls at least 50 ns after ``rst_n`` rises. One
  that starts earlier but has no ``spi_sclk`` edge while ``rst_n`` is low may be taken or
  ignored (the order is free).

Timing
------

=================================================  =============================================
Figure                                             Value
=================================================  =============================================
``spi_sclk`` frequency                             up to 10 MHz, idle low, 50% duty
``spi_mosi``, ``spi_cs_n`` after a falling edge    valid 0 to 40 ns after the falling edge of
                                                   ``spi_sclk`` at its pad
``spi_miso`` at the master                         needed 40 ns before the rising edge, held
                                                   0 ns after it
First rising edge at which ``spi_miso`` is valid   the second of the transfer (bit 6 of the
                                                   command byte)
``spi_cs_n`` falling to the first rising edge      at least half a period (50 ns at 10 MHz)
Last rising edge to ``spi_cs_n`` rising            at least half a period
``spi_cs_n`` high between transfers                at least 200 ns
Register write takes effect                        within 16 CCLK cycles of the byte's last
                                                   rising edge
=================================================  =============================================

The falling ``spi_cs_n`` turns the ``spi_miso`` driver on. That path is timed with the same 40 ns
input delay as every ``spi_cs_n`` path, which leaves it no time before the master's 40 ns setup
at the first rising edge, so it is timed to the second rising edge instead. Bit 7 of the command
byte is therefore the only bit in which ``spi_miso`` is not defined.

Address map
-----------

=================  ===================================================
Addresses          Contents
=================  ===================================================
0x0000 to 0x00FF   registers (8 bits) at 0x00 to 0x0D
0x1000 to 0x1FFF   ICM standby page, word ``w`` at 0x1000 + 8w
0x2000 to 0x2FFF   ECM standby page, word ``w`` at 0x2000 + 8w
all others         read 0x00, writes ignored
=================  ===================================================

Registers
=========

A register read captures the register in one CCLK cycle, during the byte before the one that
shifts it out (the dummy byte for the first). Reserved bits read 0 and ignore writes. Event bits
and counters are set only while the logic that reports them is out of reset.

Every register is 8 bits wide, and the reset values below are those after ``rst_n``. Writes to
the read-only registers and to the unused addresses 0x0E to 0xFF are ignored. A read has no side
effect, except that a refused read of a CM window sets IRQ_STATUS.REFUSED.

REV names the register map, not the layout. Releases 1.2 and 1.3 read 0x02 and have the
corrected-word interrupt (IRQ_STATUS.CM_CE and IRQ_EN bit 5). They have the same register map
and the same behaviour at the pins, apart from the IDLE case noted at IDLE, so REV does not
tell them apart and software has no need to. Release 1.1 reads 0x01, and there bit 5 of
IRQ_STATUS and IRQ_EN is reserved, reads 0 and ignores writes. ID (0xC5), every other register,
the CM windows and the data path are the same in all three.

========  ==============  ==============  =======  ==============================================
Address   Name            Access          Reset    Contents
========  ==============  ==============  =======  ==============================================
0x00      ID              RO              0xC5     device identifier
0x01      REV             RO              0x02     register map revision (0x01 in release 1.1)
0x02      CTRL            RW              0x00     map enable, page source, raw CM access
0x03      COMMAND         W, reads 0x00            swap and soft resets
0x04      STATUS          RO              0x00     pages, swap, map, timing, reset state
0x05      LOCK            RO              0x00     port lock state
0x06      IRQ_STATUS      W1C             0x00     interrupt events
0x07      IRQ_EN          RW              0x00     interrupt enables
0x08      IDLE            RW              0xFF     idle byte
0x09      ICM_CE          RO, write       0x00     corrected ICM words
                          clears
0x0A      ICM_UE          RO, write       0x00     uncorrectable ICM words
                          clears
0x0B      ECM_CE          RO, write       0x00     corrected ECM words
                          clears
0x0C      ECM_UE          RO, write       0x00     uncorrectable ECM words
                          clears
0x0D      PORT_ALARM      W1C             0x00     per-port alarms
========  ==============  ==============  =======  ==============================================

CTRL (0x02)
-----------

=====  ========  ==========================================================================
Bit    Name      Function
=====  ========  ==========================================================================
0      MAP_EN    1 enables the map. The ICM half follows at the next ICM switch point and
                 the ECM half one row later.
1      PAGE_SRC  swap source: 0 for COMMAND.SWAP, 1 for the ``page_sel`` pin
2      CM_RAW    1 stores the 64 staged bits of a CM write as they are, without encoding
7:3              reserved
=====  ========  ==========================================================================

COMMAND (0x03)
--------------

Writing 1 to a bit starts its action. Writing 0 does nothing. Bits written together act
together.

=====  ========  ==========================================================================
Bit    Name      Function
=====  ========  ==========================================================================
0      SWAP      requests a page swap, ignored while PAGE_SRC is 1 or a swap is pending
1      CORE_RST  soft core reset, ignored while STATUS.CORE_RST_BUSY is 1
2      LINE_RST  soft line reset, ignored while STATUS.LINE_RST_BUSY is 1
7:3              reserved
=====  ========  ==========================================================================

STATUS (0x04)
-------------

=====  =============  =======  ===================================================================
Bit    Name           Reset    Meaning
=====  =============  =======  ===================================================================
0      ICM_PAGE       0        active ICM page
1      ECM_PAGE       0        active ECM page
2      SWAP_PENDING   0        a swap is pending, from the request to the ECM flip
3      MAP_ACTIVE     0        the ICM half of the map is active
4      TIMING_LOCK    0        the core timing is locked to the anchor
5      CORE_RST_BUSY  0        a soft core reset has not yet been released in every domain
6      LINE_RST_BUSY  0        a soft line reset has not yet been released in every domain
7                     0        reserved
=====  =============  =======  ===================================================================

LOCK (0x05)
-----------

=====  ===============================================================================
Bit    Meaning
=====  ===============================================================================
3:0    ingress port ``p`` is locked (bit ``p``): in frame and its alignment FIFO locked
7:4    output FIFO of egress port ``q`` is locked (bit ``4 + q``)
=====  ===============================================================================

IRQ_STATUS (0x06) and IRQ_EN (0x07)
-----------------------------------

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it. IRQ_EN has the same
bits.

=====  ========  =================================================================================
Bit    Name      Set when
=====  ========  =================================================================================
0      CM_UE     an uncorrectable ICM or ECM word is counted (only while that half of the map is
                 active)
1      LOF       an ingress port that was in frame goes out of frame, including a frame that
                 moves out of the skew window
2      SLIP      a locked alignment FIFO or output FIFO loses lock (no marker at column 14 of
                 row 0, as after a loss of frame, marker out of place, underflow or overflow)
3      TIMING    the locked core timing sees its anchor outside +/-2 cycles and relocks
4      REFUSED   an SPI access to a CM window is refused because a swap is pending
5      CM_CE     a corrected ICM or ECM word is seen where ICM_CE or ECM_CE counts, also with the
                 counter at 255 (from release 1.2, reserved in release 1.1)
7:6              reserved
=====  ========  =================================================================================

CM_CE is set in the CCLK cycle after a corrected word is seen, under exactly the conditions in
which ICM_CE or ECM_CE counts it (see Error counters): that half of the map is active, and the
word is the ``k = 0`` read of an ICM slot or the ``k = 0`` column of an ECM tributary. Its event
is the OR of the two counters' events, so neither a counter at 255 nor a clearing write of the
counter stops it. CM_CE resets to 0 and is cleared by writing 1, and IRQ_EN bit 5 (reset 0)
enables it onto ``irq_n`` like the other bits.

IDLE (0x08)
-----------

The byte sent in every overhead column, disabled tributary, unlocked port and hold-off, and
written into the ingress bank rows of unlocked ports. A new value is used from within 16 CCLK
cycles of the write. Bytes already in the pipeline may carry either value.

The idle byte also fills every slot that the ICM does not give to an egress port (its ``en[q]``
at 0, or an uncorrectable word), and an egress tributary whose ECM field is enabled and names
such a slot carries it. Release 1.3 writes the idle byte into all three bytes of such a slot at
once, at byte 0 of the slot in the switch. An IDLE write that takes effect between byte 0 and
byte 2 of that slot therefore leaves the earlier value in bytes 1 and 2 of the tributary in that
row, where release 1.2 sends the new value from the first byte after the write takes effect
(bytes 1 and 2, or byte 2 alone). This is the one difference between releases
1.2 and 1.3 that can be seen at the pins.

Error counters (0x09 to 0x0C)
-----------------------------

Each counter is 8 bits and saturates at 255. A write of any value clears it. The ICM counters
count once per slot and row (on the ``k = 0`` read) and the ECM counters once per tributary and
row (on the ``k = 0`` column), only while that half of the map is active. A bad word is
therefore counted nine times per frame.

PORT_ALARM (0x0D)
-----------------

=====  ===============================================================================
Bit    Set when
=====  ===============================================================================
3:0    ingress port ``p`` went out of frame, including a move out of the skew window
       (bit ``p``)
7:4    output FIFO of egress port ``q`` slipped (bit ``4 + q``)
=====  ===============================================================================

A port that has never been in frame since reset raises no alarm. It shows as 0 in LOCK.

Connection memory windows
=========================

The windows reach only the standby page of each CM. Word ``w`` (0 to 511) sits at
``base + 8w`` with byte offset 0 holding bits [63:56] and offset 7 bits [7:0]. The data path
uses ICM words 0 to 479 and ECM words 0 to 335. The other words are stored but never read by
the data path.

- Write. Written bytes are staged, and the word is written to the SRAM when offset 7 is
  written. In normal mode the SRAM gets the SEC-DED codeword (see the specification, section
  SEC-DED code) of the staged data bits, ICM bits [47:0] or ECM bits [39:0], with the other
  data bits forced to 0 and the staged check and parity bits ignored. With CTRL.CM_RAW set, the
  64 staged bits are stored as they are. One staging register serves both windows. Its bytes
  are kept between transfers and reset to 0 by ``rst_n``. The mode and the page in force when
  offset 7 is taken apply.
- Read. A read returns the raw stored 64 bits, check bits included. The word is fetched when
  the read reaches offset 0, at the first data byte of the transfer, or at the first byte after
  a pending swap has emptied the read buffer.
- Refused. While a swap is pending, every CM byte is refused: writes are neither staged nor
  stored, reads return 0x00 and IRQ_STATUS.REFUSED is set.

In normal mode the ICM data occupies offsets 2 to 7 and the ECM data offsets 3 to 7.

ICM word (slot ``i``)
---------------------

=======  ===========  ==========================================================================
Bits     Field        Meaning in slot ``i``
=======  ===========  ==========================================================================
8:0      ``trib[0]``  tributary (0 to 335) that ingress bank 0 reads
17:9     ``trib[1]``  tributary that ingress bank 1 reads
26:18    ``trib[2]``  tributary that ingress bank 2 reads
35:27    ``trib[3]``  tributary that ingress bank 3 reads
37:36    ``src[0]``   ingress port that egress port 0 takes
38       ``en[0]``    egress port 0 takes ``src[0]`` (else the idle byte)
40:39    ``src[1]``   ingress port that egress port 1 takes
41       ``en[1]``    enable for egress port 1
43:42    ``src[2]``   ingress port that egress port 2 takes
44       ``en[2]``    enable for egress port 2
46:45    ``src[3]``   ingress port that egress port 3 takes
47       ``en[3]``    enable for egress port 3
56:48                 0
62:57    ``c[5:0]``   check bits
63                    overall parity
=======  ===========  ==========================================================================

ECM word (tributary ``T'``)
---------------------------

=======  ===========  ==========================================================================
Bits     Field        Meaning for egress tributary ``T'``
=======  ===========  ==========================================================================
8:0      ``slot[0]``  slot (0 to 479) that egress port 0 reads
9        ``en[0]``    egress port 0 carries that slot (else the idle byte)
18:10    ``slot[1]``  slot that egress port 1 reads
19       ``en[1]``    enable for egress port 1
28:20    ``slot[2]``  slot that egress port 2 reads
29       ``en[2]``    enable for egress port 2
38:30    ``slot[3]``  slot that egress port 3 reads
39       ``en[3]``    enable for egress port 3
56:40                 0
62:57    ``c[5:0]``   check bits
63                    overall parity
=======  ===========  ==========================================================================

A connection from ingress port ``b``, tributary ``T``, to egress port ``q``, tributary ``T'``,
through slot ``i`` sets ``trib[b] = T``, ``src[q] = b`` and ``en[q] = 1`` in ICM word ``i``, and
``slot[q] = i`` and ``en[q] = 1`` in ECM word ``T'``. In one slot an ingress port carries one
tributary and an egress port takes one source. A ``trib`` above 335 or a ``slot`` above 479
gives an undefined byte and must not be written.

Map load and page swap
======================

A new map is written into the standby pages and made active by a swap. After the swap the
standby pages hold the map that was active before it, not the one just loaded, so the next map
must be written in full, or at least in every word where it differs from that older map.

1. Read STATUS until SWAP_PENDING is 0, and clear IRQ_STATUS.REFUSED.
2. Write ICM words 0 to 479 and ECM words 0 to 335. A word is stored when its offset 7 is
   written, so one write transfer from 0x1000 to 0x1EFF loads the ICM page (3840 bytes, about
   3.1 ms at 10 MHz) and one from 0x2000 to 0x2A7F the ECM page (2688 bytes, about 2.2 ms). In
   normal mode the offsets that hold no data may carry any value.
3. Read IRQ_STATUS. REFUSED at 1 means that a swap was pending during the load, some bytes were
   dropped and the load must be repeated. A read-back returns the stored codewords.
4. Request the swap. With CTRL.PAGE_SRC at 0, write 1 to COMMAND.SWAP. With PAGE_SRC at 1,
   change ``page_sel`` within the window given in the specification, section Swap.
5. Read STATUS until SWAP_PENDING is 0. ICM_PAGE and ECM_PAGE then show the new pages. The ICM
   flips at the next ICM switch point, which comes once a frame, and the ECM one row later, so
   a COMMAND.SWAP is complete within one frame and one row (about 139 us), and a pin swap about
   70 us after its sample in core row 6.

After ``rst_n`` the map is disabled, so the first load ends with a write of CTRL.MAP_EN = 1
(with PAGE_SRC and CM_RAW unchanged). The ICM half starts at the next ICM switch point and the
ECM half one row later, and STATUS.MAP_ACTIVE shows the ICM half. MAP_EN may be written in any
transfer after the COMMAND.SWAP write, since a later write never takes effect at an earlier
switch point, so the map never starts on the random page. With the pin as source, MAP_EN is
written once STATUS.SWAP_PENDING has been seen at 1. Writing MAP_EN = 0 sends the idle byte on
every egress tributary from the next switch points on.

Once the map is active, a corrected word is counted in ICM_CE or ECM_CE, with IRQ_STATUS.CM_CE
from release 1.2, and an uncorrectable one in ICM_UE or ECM_UE, with IRQ_STATUS.CM_UE. A faulty
word of the active page can only be replaced through the standby page and a swap.

Corrected-word recovery
-----------------------

CM_CE tells software that a page has begun to fail while its words can still be corrected, so
that the map can be replaced before a second error in one word makes it uncorrectable. The
failing word is in the active page, which SPI cannot reach, and it is read again every row
(1440 CCLK cycles, about 14 us), so CM_CE is set again about 14 us after a clear until the
page is replaced. No register names the failing word, so the whole map is written again from
the host's copy. With IRQ_EN bit 5 set, the interrupt handler does the following:

1. Clear IRQ_EN bit 5 (write IRQ_EN with the other bits unchanged), so that the failing word
   does not hold ``irq_n`` low during the recovery. CM_UE and the other interrupts stay enabled.
2. Load both standby pages with the map in force, from the host's copy, as in steps 1 to 3 of
   the map load.
3. Request a swap and wait for it, as in steps 4 and 5. The failing page is now the standby
   page.
4. Rewrite the pages that are now standby with the same map. Both pages then hold the map as
   written, so a later load may again write only the words that differ.
5. Write 1 to IRQ_STATUS bit 5 to clear CM_CE, then set IRQ_EN bit 5 again.

CM_CE then stays clear unless a word of the new active pages is corrected. ICM_CE and ECM_CE
show which of the two memories the corrected words came from.

Interrupt
=========

``irq_n`` is low exactly when ``(IRQ_STATUS & IRQ_EN) != 0``. It is driven from a CCLK register,
so it follows a change of either register by one CCLK cycle. The pad (``sg13g2_IOPadOut16mA``)
drives both levels, so ``irq_n`` cannot be wired with other outputs. After ``rst_n`` it is high.

Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as follows.

==========================================  ======================================================
Requests                                    Outcome
==========================================  ======================================================
SPI access to a CM window while a swap is   refused: writes ignored, reads 0x00,
pending                                     IRQ_STATUS.REFUSED set
COMMAND.SWAP and a ``page_sel`` change      CTRL.PAGE_SRC selects exactly one source, and the
                                            other is ignored
PAGE_SRC write and the row 6 sample         the source in force at the sample decides. A write
                                            within 16 CCLK cycles of it may fall on either side.
                                            The last-value register is loaded either way.
CM access in the cycle of a ``page_sel``    the order is free: the byte is taken (a write is
swap request (row 6 sample)                 stored in the page that this swap makes active) or
                                            refused with IRQ_STATUS.REFUSED set
``page_sel`` change while the core timing   not sampled. The change is taken at the first row 6
is unlocked (STATUS.TIMING_LOCK at 0)       sample after the timing locks, possibly a frame later
                                            than on the other chips of the shelf.
Swap request while one is pending           ignored
Swap or MAP_EN write near a switch point    a write whose last rising edge is more than 16 CCLK
                                            cycles before the switch point takes effect there,
                                            and one whose last edge is after it takes effect at
                                            the next. Between, the order is free.
MAP_EN change and a pending swap            both take effect at their switch points,
                                            independently
Register read while the register updates    a counter or status read returns the value before or
                                            after the update, never a mix, because the read
                                            captures the register in one CCLK cycle
Counter write-to-clear and an increment in  the clear wins and the event is lost. A
the same cycle                              corrected word still sets CM_CE (from release 1.2).
IRQ_STATUS or PORT_ALARM write of 1 and a   the event wins and the bit stays set
new event in the same cycle
Counter at 255 and a new event              the counter stays at 255. A corrected word still
                                            sets CM_CE (from release 1.2).
Soft reset during an SPI transfer,          every later byte is taken: CM access, register reads
including one written earlier in the        and writes go on, and the register file is not
same transfer                               reset. A swap that is pending and not yet half done
                                            stays pending through a CORE_RST, so CM access stays
                                            refused until the ECM flips after the relock.
COMMAND.CORE_RST while CORE_RST_BUSY        ignored (LINE_RST while LINE_RST_BUSY likewise)
CORE_RST and LINE_RST written together      both resets run, and each busy bit clears on its own
                                            release
COMMAND.SWAP written with CORE_RST          the request is kept and served at the first ICM
                                            switch point after the timing relocks
Soft core reset between the ICM and the     ``ecm_page`` is set to ``icm_page`` and the pending
ECM flip                                    request is cleared
``rst_n`` during a transfer                 the transfer is ignored to its end
CM_RAW change and a staged word             the mode at the offset 7 write applies
IDLE write and bytes in flight              bytes already in the pipeline may carry either
                                            value, and all three bytes of a slot that the ICM
                                            does not give to a port carry one value (see IDLE)
SPI write of a CM word while the data path  never on one SRAM: the data path reads the active
reads the same word                         page and SPI reaches the standby page, so the new
                                            word is first used after the next swap
Two egress ports on one source in a slot    both get the same byte (multicast in space)
Two egress tributaries on one slot          both get the same bytes (multicast in time)
==========================================  ======================================================
