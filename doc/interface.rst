=======================
Interface specification
=======================

This is what can be seen at the pins and registers of ``fsr_chip``. The
behaviour behind it is in the specification (``doc/plan.rst``).

Pins
====

Pad ring
--------

94 pads. The pad order along each edge is fixed by the previous part's
package.

.. list-table::
   :header-rows: 1
   :widths: 10 80 10

   * - Edge
     - Pads, in order
     - Count
   * - south
     - west to east: ``sdram_dq[0..7]``, ``sdram_dqm[0]``, I/O pair,
       ``sdram_dq[8..15]``, ``sdram_dqm[1]``, ``sdram_dq[16..23]``,
       ``sdram_dqm[2]``, I/O pair, ``sdram_dq[24..31]``, ``sdram_dqm[3]``
     - 40
   * - west
     - south to north: ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``,
       ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[0..1]``,
       ``sdram_a[0..11]``, I/O pair, core pair
     - 24
   * - north
     - west to east: core pair, ``phy_rx_p/n[0]``, ``phy_rx_p/n[1]``,
       ``phy_rx_p/n[2]``, ``AVDD_RX``, ``AVSS_RX``, ``AVDD_TX``, ``AVSS_TX``,
       ``phy_tx_p/n[0..2]``
     - 18
   * - east
     - south to north: ``clk_core``, ``genlock_clk``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``irq``,
       ``test_mode``, ``scan_en``, core pair
     - 12

The serial and analog supply pads are the kit's analog pad cell, which joins
the pad to the PHY and to no core rail.

Digital pins
------------

===================  ===  ===================================================================
Pin                  Dir  Function
===================  ===  ===================================================================
``clk_core``         in   120 MHz core clock; 25 MHz or less in scan shift
``rst_n``            in   asynchronous reset, active low
``genlock_clk``      in   27 MHz genlock reference, to the PHY's ``REF_CLK`` only
``spi_sclk``         in   SPI clock, 10 MHz or less, idle low (mode 0)
``spi_cs_n``         in   SPI select, active low
``spi_mosi``         in   SPI data in, sampled on rising ``spi_sclk``
``spi_miso``         out  SPI data out, changed on rising ``spi_sclk``; low while
                          ``spi_cs_n`` is high
``irq``              out  interrupt, active high: ``|(IRQ_STATUS & IRQ_ENABLE)``
``test_mode``        in   0 in operation; 1 selects the scan configuration
``scan_en``          in   scan shift enable, used only in test mode
``sdram_clk``        out  60 MHz SDRAM clock, inverted clk_mem
``sdram_cke``        out  clock enable, high from reset release on
``sdram_cs_n``       out  chip select (commands are decoded as in any SDR SDRAM)
``sdram_ras_n``      out  row strobe
``sdram_cas_n``      out  column strobe
``sdram_we_n``       out  write enable
``sdram_ba[1:0]``    out  bank (bank s is source s)
``sdram_a[11:0]``    out  address
``sdram_dqm[3:0]``   out  byte masks; high during initialization, low otherwise
``sdram_dq[31:0]``   io   data; in test mode ``[15:0]`` are scan inputs and ``[31:16]`` scan
                          outputs of the 16 chains
===================  ===  ===================================================================

Timing at the pins
------------------

=====================================  =====================================================
Interface                              Budget
=====================================  =====================================================
SDRAM outputs (address, command, DQ,    valid 6.0 ns before and -1.0 ns after the rising
DQM) against ``sdram_clk``              ``sdram_clk`` edge, 10 pF load
SDRAM read data against ``sdram_clk``  valid from 7.5 ns after one rising edge to 2.5 ns
                                       after the next
``spi_cs_n``, ``spi_mosi``             set up within 45% of the ``spi_sclk`` period before
                                       its rising edge
``spi_miso``                           valid 50% of the period before the rising edge that
                                       samples it
PHY receive data                       valid 15 ns after ``RXi_CLK`` rises
PHY transmit data                      required 18.5 ns before ``TX_CLK`` rises
=====================================  =====================================================

PHY core pins
-------------

The PHY macro ``sdi_phy`` is 800 x 450 um, core pins on its south side with
lane 0 to the west, serial and analog supply pins on its north side.

=====================  ===  ========================================================
Pin                    Dir  Function
=====================  ===  ========================================================
``RXi_CLK``            out  recovered 27 MHz clock of lane i
``RXi_DATA[9:0]``      out  received sample, valid 15 ns after ``RXi_CLK`` rises
``RXi_LOCKED``         out  lane i is locked; ``RXi_CLK`` may stop while low
``RXi_ENABLE``         in   enables lane i (``CONTROL.INGEST_EN[i]``)
``TXi_DATA[9:0]``      in   sample to send, sampled on ``TX_CLK`` rising
``TXi_ENABLE``         in   enables transmitter i (``CONTROL.OUTPUT_EN[i]``)
``TX_CLK``             out  27 MHz transmit clock, locked to ``REF_CLK``; may stop while
                            ``TX_LOCKED`` is low
``TX_LOCKED``          out  transmit PLL is locked
``REF_CLK``            in   genlock reference
=====================  ===  ========================================================

SPI transactions
================

The target uses mode 0: ``spi_sclk`` idles low, both sides sample on the rising
edge, and ``spi_miso`` changes on the rising edge right after the host has
sampled it. A transaction is 56 bits, most significant bit first, while
``spi_cs_n`` is low:

======  ======================================================================
Bits    Content
======  ======================================================================
1       ``W``: 1 for a write, 0 for a read
2-16    register word address ``A[14:0]``
17-24   turnaround; MOSI is ignored and MISO is 0
25-56   data ``D[31:0]``: written from MOSI, or read on MISO
======  ======================================================================

A read samples the register between bits 16 and 24. A write takes effect at
its register within 5 core cycles after the 56th rising edge, and ``irq``,
which is registered, within 6. Bits after the 56th
are ignored, and a transaction that ends before the 56th bit has no effect.
``spi_cs_n`` must stay low for at least one ``spi_sclk`` period after the 56th
rising edge and high for at least one period between transactions. Unused
addresses read 0 and ignore writes.

Registers
=========

All registers are 32 bits. Unnamed bits read 0.

===============  ==========  ====  =============  ==================================================================
Address          Name        Acc   Reset          Fields
===============  ==========  ====  =============  ==================================================================
0x0000           ID          RO    0x46535201     chip identification
0x0001           CONTROL     RW    0x00000000     [2:0] ``INGEST_EN`` per lane; [6:4] ``OUTPUT_EN`` per output;
                                                  [8] ``STANDARD`` (0: 625 lines, 1: 525 lines)
0x0002           STATUS      RO    --             [2:0] ``RX_LOCKED``; [4] ``TX_LOCKED``; [8] ``SDRAM_READY``;
                                                  [18:16] ``SOURCE_VALID`` (a complete frame is recorded);
                                                  [22:20] ``OUTPUT_PLAYING`` (not sending black)
0x0003           IRQ_STATUS  RW1C  0              [2:0] ``EDH_ERROR`` per lane; [6:4] ``INGEST_OVERFLOW``;
                                                  [10:8] ``PLAYOUT_UNDERFLOW``; [14:12] ``RX_LOCK_LOST``, set at
                                                  every fall of ``RXi_LOCKED``, also while the lane is disabled;
                                                  [16] ``TX_LOCK_LOST``; [22:20] ``FRAME_REJECTED`` per source;
                                                  [24] ``SDRAM_READY`` (set when it rises)
0x0004           IRQ_ENABLE  RW    0              same bits as IRQ_STATUS
0x0005           OFFSETS     RW    0              [2:0] ``OFFSET_TWO`` per source (0: offset 1 frame, 1: 2 frames)
0x0006           OUTPUT_SRC  RW    0x00000210     [1:0], [5:4], [9:8]: source of outputs 0, 1, 2 (3: black)
0x0007           SLOT_LEN    RW    7              [7:0] ``SLOT_LENGTH``, 1 to ``SLOT_ENTRIES``
0x0008-0x000A    EDH_COUNT   RO    0              per lane: [15:0] AP errors, [31:16] FF errors, saturating;
                                                  a write of any value clears
0x000C-0x000E    FRAME_CNT   RO    0              per source: [15:0] complete frames, [31:16] rejected frames,
                                                  wrapping; a write clears
0x000F           ROUND_MAX   RO    0              [15:0] the longest time, in memory cycles, from the first READ
                                                  or WRITE of a six-burst round to the first of the next round,
                                                  over rounds that are followed by no refresh and by a round
                                                  that grants something; a write clears
0x0010-0x001B    GEOM_625    RW    see below      geometry of the 625-line standard
0x0020-0x002B    GEOM_525    RW    see below      geometry of the 525-line standard
0x0100-          SLOT        RW    see plan       slot table entry k at 0x0100 + k, [3:0]
===============  ==========  ====  =============  ==================================================================

Geometry registers, at offset n from the block's base:

===  ================  =======  ==========  ==========  =====================================================
n    Name              Field    625 reset   525 reset   Meaning
===  ================  =======  ==========  ==========  =====================================================
0    LINES             [9:0]    625         525         lines per frame
1    FIRST_LINE        [9:0]    1           4           first line of field 1 (frame start, F falls)
2    FIELD2_LINE       [9:0]    313         266         first line of field 2 (F rises)
3    ACT1_FIRST        [9:0]    23          20          first active line of field 1 (V falls)
4    ACT1_LAST         [9:0]    310         263         last active line of field 1
5    ACT2_FIRST        [9:0]    336         283         first active line of field 2
6    ACT2_LAST         [9:0]    623         525         last active line of field 2
7    EDH1_LINE         [9:0]    5           9           line of field 1's EDH packet
8    EDH2_LINE         [9:0]    318         272         line of field 2's EDH packet
9    SWITCH_WORD       [18:0]   2800        3320        switch point, words from frame start, multiple of 40
10   FRAME_WORDS       [18:0]   337504      281536      padded frame length in words, multiple of 8
11   (reserved)                 0           0
===  ================  =======  ==========  ==========  =====================================================

Lines are numbered 1 to LINES and wrap. V is 0 on the active lines and 1 on
the others. F is 0 from FIRST_LINE to FIELD2_LINE - 1 and 1 elsewhere. H is 1
in EAV and 0 in SAV. ``STANDARD`` and the geometry registers are static
configuration: they may be written only while every port that uses them is
disabled (``INGEST_EN`` and ``OUTPUT_EN`` clear), and what a port does in a
frame during which they change is undefined. After ports have run, a change of
``STANDARD`` or the geometry needs ``rst_n`` before any port is enabled again,
since the frame records still hold frames of the old format.

EDH packet
==========

The packet has 23 words and ends on the sample before SAV of its EDH line:
``000 3FF 3FF``, DID ``1F4``, DBN ``200``, DC ``110``, 16 user words, checksum.

=========  =====================================================
User word  Content (bits 7:2 unless given)
=========  =====================================================
0          AP CRC [5:0]
1          AP CRC [11:6]
2          AP CRC [15:12] in bits 5:2; bit 7 AP valid
3          FF CRC [5:0]
4          FF CRC [11:6]
5          FF CRC [15:12] in bits 5:2; bit 7 FF valid
6          ANC flags (0)
7          FF flags (0)
8          AP flags (0)
9-15       reserved, ``200``
=========  =====================================================

In every user word bit 8 is the even parity of bits 7:0 and bit 9 is its
inverse. The checksum is the sum of bits 8:0 of DID through the last user word,
modulo 512, with bit 9 the inverse of bit 8.

Where requests meet
===================

==========================================  ======================================================
Case                                        Outcome
==========================================  ======================================================
SPI write to a slot entry in the core       the arbiter reads the old entry in that cycle and the
cycle in which the arbiter reads it         new one from the next read on; a round already taken
                                            is not changed
SPI write to OUTPUT_SRC during a frame      applied by each output's fetch at the next switch word
change                                      whose burst it has not yet granted, in the frame that
                                            the fetch is in then; to or from black (3), or to a
                                            source with no frame
                                            for that output frame, at the next frame decision
output enabled, or switched from black,     the output decides in the closing line of the output
in mid-frame                                frame and plays from the next frame start
first output enabled, every other           the output raster, held while every output is
disabled                                    disabled, starts at ``FIRST_LINE`` about four
                                            ``TX_CLK`` cycles later with the standard and geometry
                                            of then; that frame is black
SPI write to OFFSETS                        used from the source's next complete frame on; no
                                            output goes back to an older frame
two outputs on one source                   one frame decision per source and output frame; both
                                            read the same words
three outputs on one source, in three       the read of the output whose buffer holds the most
SDRAM rows                                  words waits for the next round
refresh due while a burst is due            refresh goes first at the round boundary; the burst
                                            waits for the next round boundary at most
reset of one side of a buffer               both sides are held in reset until the other side and
                                            all bursts of the port have ended
two ports granted the same bank             the arbiter orders them; the controller waits for the
                                            row change if no order avoids it
SPI write and read of the same register     the order of the two transactions on the bus decides
SPI clear of a counter while it counts      the clear wins in that cycle; the next event counts
IRQ_STATUS write-1 while the event recurs   the event wins; the bit stays set
==========================================  ======================================================
