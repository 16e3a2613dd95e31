==========================================
Yvetola-FSR frame-synchronizing router
==========================================

Yvetola-FSR takes three SD-SDI streams (ITU-R BT.656 timing, 10-bit samples at
27 MHz) from a serial PHY macro, checks their EDH, and stores each stream in its
own ring in one x32 SDR SDRAM. Three playout ports read the rings a programmed
number of frames behind the writers, on an output timing that the PHY's
transmit PLL locks to the genlock reference. Each output can take any source and
switches on the switching line without splicing samples. Timing references and
EDH packets are regenerated on every output. Configuration and status are
reached over an SPI target.

This document is the specification. Pins, registers and the order of colliding
requests are in the interface specification (``doc/interface.rst``). The
design review table is in ``doc/design_review.rst``.

.. contents::
   :local:
   :depth: 1

Levels and names
================

The chip is built flat, as one level, ``fsr_chip``. It holds the pad ring, the
PHY macro ``u_phy`` (module ``sdi_phy``) and the digital core ``u_core``
(module ``fsr_core``).

========================  ===========================================================
Unit                      Job
========================  ===========================================================
``ingest_port`` x3        TRS search, EDH check, dense packing of 16 samples into 5
                          words, elastic buffer write, frame records
``playout_port`` x3       buffer read, unpacking, TRS and EDH regeneration, black
                          output
``output_timing``         sample and line counters of the output raster
``elastic_buffer`` x6     SRAM wrapper, Gray pointers and synchronizers, fill levels,
                          frame marks
``calendar_arbiter``      slot table, round ordering, refresh slots, frame-store
                          addresses, frame selection, port reset drain
``sdram_controller``      initialization, commands, open-row table, timing counters,
                          DQ I/O registers, read capture
``spi_target``            SPI mode 0 target on ``spi_sclk``
``register_file``         configuration, status, error counters, interrupt
``phy_wrapper``           test wrapper on every PHY core pin
``clock_reset``           clock divider, test clock muxes, reset synchronizers
wrappers                  SRAM (``sram_2p_512x32``), clock gate (``clock_gate``),
                          clock mux (``clock_mux``), synchronizer
                          (``sync_bit``), reset synchronizer (``reset_sync``)
========================  ===========================================================

The sizing parameter is ``SLOT_ENTRIES``, the depth of the slot table. It is
set after the first synthesis (see `Size`_).

Clocks
======

===============  ==================================  ==============================  =============================================
SDC name         Source                              Period                          Domain
===============  ==================================  ==============================  =============================================
``clk_core``     port ``clk_core``                   8.333 ns (func), 40 ns (shift)  arbiter, register file, address generation
``clk_mem``      clk_core divided by 2               16.667 ns                       SDRAM controller, SDRAM I/O registers,
                                                                                     core-side ports of all six buffers
``clk_sdram``    output port ``sdram_clk``,          16.667 ns                       forwarded to the SDRAM
                 clk_mem inverted
``clk_rx0..2``   PHY pins ``RX0_CLK``..``RX2_CLK``   37.037 ns                       ingest port i, write side of ingest buffer i
``clk_tx``       PHY pin ``TX_CLK``                  37.037 ns                       output timing, playout ports, read side of
                                                                                     the playout buffers
``clk_spi``      port ``spi_sclk``                   100 ns or more                  SPI target
``clk_genlock``  port ``genlock_clk``                37.037 ns                       the PHY's ``REF_CLK`` only
===============  ==================================  ==============================  =============================================

clk_core, clk_mem and clk_sdram are one family. Every other pair of clocks is
asynchronous and crosses only through the elastic buffers, two-flop
synchronizers and the held-data handshakes described below.

The divider is a toggle register on clk_core followed by the clock mux wrapper.
In test mode the mux selects clk_core itself, and every other register clock
(receive, transmit, SPI) is also taken from clk_core by its own clock mux, so
that the whole core is one scan clock domain.

Signals from clk_core logic into clk_mem logic change only on the core cycle
that ends at a clk_mem rising edge (the arbiter keeps a phase register in step
with the divider), so each value is seen by exactly one clk_mem edge. Signals
from clk_mem into clk_core are levels or are sampled on the same phase. No
multicycle path is declared between the two clocks.

The buffers' core-side ports run on clk_mem because the SRAM read access is
6.56 ns at the slow corner, which leaves no time for wire at 120 MHz. Read
data is registered at the macro pins.

Video format
============

Both SD raster standards are supported. The standard in use is chosen by
``CONTROL.STANDARD`` and applies to all inputs and outputs. Line numbers are
those of the standard. A line begins with its EAV.

===================================  ============  ============
Quantity                             625 lines     525 lines
===================================  ============  ============
samples per line                     1728          1716
EAV                                  samples 0-3   samples 0-3
SAV                                  284-287       272-275
active samples                       288-1727      276-1715
first line of the frame (F 1 to 0)   1             4
words per frame, padded              337,504       281,536
===================================  ============  ============

Samples per line are fixed by the standard. Lines per frame, field and
blanking boundaries, the EDH lines, the switching word and the frame length in
words are registers whose reset values are the standard's (see the interface
specification), so that benches can run short frames of full-length lines.

TRS words are ``3FF 000 000 XYZ`` with ``XYZ = {1, F, V, H, P3, P2, P1, P0, 0,
0}``, ``P3 = V^H``, ``P2 = F^H``, ``P1 = F^V``, ``P0 = F^V^H``.

Frame store
===========

SDRAM geometry
--------------

The SDRAM is 4M x 32: 4 banks, 4096 rows, 256 columns, CAS latency 2, burst
length 8, at 60 MHz. Source s owns bank s as one ring of 2^20 words. Bank 3 is
unused. A ring word address ``a[19:0]`` maps to row ``a[19:8]`` and column
``a[7:0]``. Every burst starts at an address with ``a[2:0] = 0``.

Packing
-------

Sixteen samples s0..s15 (160 bits) fill five words w0..w4. Bit k of the group
is bit ``k mod 10`` of sample ``k div 10``, and word i holds group bits
``32i+31`` down to ``32i``. A frame begins with the first word of its frame
start EAV, so every frame starts on a group boundary. At the end of a frame the
last group is completed with zero samples and the frame is padded with zero
words to a multiple of 8 words. A 625-line frame is 1,080,000 samples, 337,500
words, 337,504 padded. A 525-line frame is 900,900 samples, 281,535 words,
281,536 padded.

Frames and records
------------------

An ingest port starts a frame at the EAV whose F bit is 0 following an EAV
whose F bit is 1. It writes the frame's words, completes and pads it, and then
posts a frame mark through its elastic buffer. The mark says whether the frame
was complete: its padded length equals ``FRAME_WORDS`` of the standard and
every line had the standard's length. Words beyond ``FRAME_WORDS`` are not
written, and such a frame is incomplete.

The elastic buffer holds back the read side's view of the write pointer at the
mark until the read side has taken the mark. The arbiter therefore sees every
word of a frame before its mark and none of the next frame's words before it.

The arbiter keeps for each source s:

- ``write_address``: ring address of the next burst to write;
- ``frame_start``: ring address where the frame being written began;
- ``complete[0]`` and ``complete[1]``: the starts of the last and the
  previous complete frames, each with a valid bit.

On a complete mark, ``complete[1] <= complete[0]``, ``complete[0] <=
frame_start`` and ``frame_start <= write_address``. On an incomplete mark the
writer rewinds: ``write_address <= frame_start``, and the next frame is written
over the rejected one. A frame abandoned by a receive reset is rewound the
same way. A receive reset keeps ``write_address``, ``frame_start`` and the
records; only ``rst_n`` clears them.

Frame selection
---------------

Each output port fetches frames in sequence into its playout buffer. When its
fetch address reaches the end of a frame, the next frame is chosen for the
port's source: ``complete[offset - 1]`` of that source as it is at that moment.
This repeats or drops a frame when the input and output rates differ. The
decision is made once per source and output frame and reused by every output
on that source, so outputs on one source read the same words. The arbiter
numbers output frames by a frame parity bit that the output timing sends
across, so that the first port to reach the end of a frame makes the decision
and later ones reuse it. At each output frame start the arbiter clears every
decision made for an older frame, so a decision is never reused two frames
later, when with offset 2 its frame may already be overwritten.

Decisions for the next output frame are made only in the closing line, the
last line of the output frame (the line before ``FIRST_LINE``), which the
output timing also sends across. A fetch reaches the end of its frame in that
line anyway, since it runs at most a buffer (512 words) ahead of playout and a
line holds 540 words (536 for 525 lines). A port with no fetch under way (just
enabled, out of reset, or after a black frame) asks for its decision when the
closing line begins, and starts to play at the next output frame start. Asked
any earlier, its choice would be older than the rule intends, and another
output on the source would reuse it at its own frame end: with real frames and
offset 2 the writer would then overrun the frame being read (see Ring
invariant).

The offset is ``OFFSET_TWO[s] ? 2 : 1`` frames, and the offset in use for
source s is taken from ``OFFSET_TWO[s]`` at each complete frame mark of s (1
after reset). A change therefore counts from the source's next complete frame.
Raising it repeats one frame and lowering it drops one, and while the source
records no new frame (its lane in receive reset, for example) its outputs go
on repeating their frame, never an older one.

If the chosen record is not valid (no complete frame yet, or only one with
offset 2), the port fetches nothing for that frame. Its playout port then finds
no data at its next output frame start and sends a black frame.

Switching
---------

A write to ``OUTPUT_SOURCE`` is applied by the fetch of each output at the
switch word ``SWITCH_WORD`` of the frame being fetched. The switch word is a
multiple of 40 words (128 samples), so that a burst boundary and a sample
boundary coincide there. Its reset value is the first such boundary in the
active part of the switching line: 2,800 words (line 6, sample 320) for 625
lines and 3,320 words (line 10, sample 328) for 525 lines. From the switch word
on, the port fetches the new source's current decision for the same output
frame (made then, if no other output has made it) at the same word offset.
A switch never splits a sample or a burst. A switch to black (source 3),
or from black to a source, is applied at the next frame decision instead,
so that an output turns black, or starts to play, at an output frame start
and never runs dry in mid-frame. So is a switch to a source whose decision
for the frame finds no valid record: the port plays its old source to the end
of the frame and takes the new source at the next decision, which gives a
black frame if that source still has no complete frame.

Ring invariant
--------------

With offset 2 the writer may enter the ring region of the frame being read,
but always behind the reader. Let F be the frame length in words and p the
writer's progress through its frame (0 to 1). The distance from the write
address forward to any read address still to be fetched in the current frame
is at least ``2^20 - (2 + p) F`` words, 36,064 words for 625 lines at p = 1.
The testbench asserts that no word is written between the moment its frame is
chosen for playout and the moment it is read.

The memory round
================

Slot table
----------

The slot table has ``SLOT_ENTRIES`` entries of 4 bits. ``SLOT_LENGTH`` entries
are used, from entry 0, and the table wraps. Codes 0 to 2 name ingest ports 0
to 2 (writes), codes 4 to 6 name playout ports 0 to 2 (reads), code 15 ends a
round, and every other code is an empty slot. A round is the set of ports named
between two end codes. A port named twice in one round is granted once. The
arbiter alone orders a round's bursts; the order of entries has no effect.
Reset contents: entries 0 to 6 are ``0 1 2 4 5 6 15`` and every other entry is
15, with ``SLOT_LENGTH = 7``.

Rounds
------

At a round boundary the arbiter takes the ports named by the next round and
grants each one that is ready:

- an ingest port is ready when its port is enabled and out of reset and its
  buffer holds at least 8 words before any mark (or holds a mark);
- a playout port is ready when its port is enabled and out of reset, a frame is
  chosen, and its buffer has room for 8 words beyond the words in flight.

When all three reads of a round are of one source and fall in three different
rows, the read of the port whose buffer holds the most words (the least room
less the bursts in flight, the higher port on a tie) is not granted and waits
for the next round. Reads of one source that share a frame are ahead by as
many words as their buffers hold, so the port held back is the one furthest
ahead, and the others reach its row before its buffer runs dry.

Refresh falls due 840 memory cycles after the previous AUTO REFRESH and is
inserted at the next round boundary, before the round's bursts. The SDRAM
allows 64 ms for 4096 rows, 15.625 us or 937 cycles between AUTO REFRESH
commands. The longest wait from due to AUTO REFRESH is a round of 56 cycles
and the refresh's precharge of all banks, 64 cycles in the round model, so the
refresh may fall due at most 873 cycles after the last one. We take 840,
leaving 33 cycles, and the bench fails any interval over 937 cycles.

Writes go first, then reads. The bursts are ordered by these rules:

- the first burst of a round (a write, or a read in a round without writes)
  is to a bank other than that of the previous round's last burst, where any
  order allows it;
- the last write's bank differs from the first read's bank;
- in a round without reads, the last write is to a bank that no output's fetch
  reads, where the round's writes allow it (after the first rule), so that the
  next round's reads can change row behind that write;
- reads of one source stand together, and among them a read in the row of
  that source's last read goes first, so a source changes row at most once a
  round.

Rows are left open. The controller issues
the next burst's precharge and activate during the current burst when it is to
another bank. When no order avoids two successive bursts to different rows of
one bank, the controller waits out tWR, tRP and tRCD for the row change.

Budget
------

=========================================================  ==============
Round item                                                 Memory cycles
=========================================================  ==============
six bursts of 8 words                                      48
write to read turnaround (CAS latency)                     2
read to write turnaround                                   1
refresh, 10 cycles every 16 rounds at most                 0.63
total, against 56                                          51.6
=========================================================  ==============

At 51.6 cycles a port is offered 8 words per 860 ns, 9.3 Mword/s, against the
8.44 Mword/s of 270 Mb/s (27 Msample/s x 10 bits / 32). 56 cycles is the
longest round at which every port still keeps up (8 words per 933 ns is 8.57
Mword/s). A row change between two reads of one source costs 4 cycles, which
the 4.4 spare cycles cover. A second one would not fit, so a round never
grants reads of one source in three rows. A 512-word buffer holds 60.7 us of one stream, far
above the two rounds (2 us) that a port can wait.

Round boundaries are not visible at the pins, so the bench's figure
``round_cycles_max`` is taken from the arbiter's own measure. It is
``ROUND_MAX`` read at the end of the six-line window, the longest six-burst
round since reset, plus the refresh share seen at the pins over the window.
A round cut short by demand is not measured, so a writes-only round followed
by a reads-only one is bounded by the ordering rule above and checked at the
pins instead. At
full rate most rounds of the window are cut short by demand into rounds of
writes and rounds of reads, so ``ROUND_MAX`` is not cleared at the window's
start. A refresh costs the cycles from its PRECHARGE ALL to the next READ or
WRITE, and the share is their sum divided by the rounds in the window. The
rounds are counted from below, as the largest of the window's bursts divided
by six, the writes to any one bank and the writes that follow a read, so the
share is never understated. The bench also checks rounds at the pins. Writes
go first, so a write that follows a read starts a round. Where six bursts lie
between two such writes, each burst comes at the first cycle that the SDRAM
allows after the one before (8 cycles, 11 from a read to a write, 12 or 13 when
their bank changes row) and no refresh lies between them, the round has no idle
cycle and must span at most 56 cycles.

SDRAM controller
================

The controller runs on clk_mem and executes the arbiter's burst commands in
order. It uses these timings, in memory cycles of 16.667 ns:

=======  ======  ==========================================
Name     Cycles  Meaning
=======  ======  ==========================================
CL       2       CAS latency
tRCD     2       activate to read or write
tRP      2       precharge to activate
tRAS     3       activate to precharge
tRC      5       activate to activate, one bank
tRRD     1       activate to activate, two banks
tWR      2       last write data to precharge
tRFC     5       refresh to any command
tMRD     2       mode register set to any command
tREFI    840     refresh falls due (937 allowed between commands)
=======  ======  ==========================================

Initialization after reset: CKE high and NOP for 6,000 cycles (100 us),
PRECHARGE ALL, 8 AUTO REFRESH, MODE REGISTER SET with ``A = 0x023`` (burst
length 8, sequential, CAS latency 2, burst writes). Then ``STATUS.SDRAM_READY``
is set. Ingest ports discard input until it is set, and then begin at the next
frame start.

Read data is captured on the clk_mem falling edge 25 ns after the clk_mem edge
whose inverted copy launches it, retimed to the rising edge, and written to the
playout buffer. The first word of a burst reaches the buffer 5 memory cycles
after the READ command, inside the 7 allowed.

Resets
======

``rst_n`` resets every domain through its own reset synchronizer (asynchronous
assertion, release after two edges of the domain's clock). In test mode each
domain's reset is the ``rst_n`` pad alone, and the lock and enable terms are
masked.

=================================  =========================================================
Reset                              What it does
=================================  =========================================================
``rst_n``                          every domain; the SDRAM is initialized again and all
                                   frame records are cleared
receive lane i (``RXi_LOCKED``     ingest port i and both sides of ingest buffer i; the
low or ``INGEST_EN[i]`` 0)         arbiter abandons the frame being written and rewinds to
                                   its start, and keeps the records. Outputs playing source
                                   i repeat its last complete frame. Ingest restarts at the
                                   next frame start.
transmit (``TX_LOCKED`` low)       output timing, all playout ports and both sides of the
                                   three playout buffers, and the arbiter's fetch state.
                                   Playout restarts at the next output frame start.
output j (``OUTPUT_EN[j]`` 0)      playout port j and both sides of playout buffer j, and
                                   port j's fetch state
SPI (``spi_cs_n`` high)            the SPI target's bit counter and shift register only
=================================  =========================================================

A port reset reaches the arbiter through a synchronizer into clk_core. The
arbiter stops granting the port at once and waits until the controller reports
that every burst of the port, including read data still returning, has ended.
Only then is the buffer's core side reset. The far side (receive or transmit)
is held in reset while its own reset term or the core side's reset is
asserted. Each side sees the other side's reset through a synchronizer, and
neither side transfers until both are out of reset. So no stale word of a
burst granted before the reset can enter the buffer after it.

The SPI target's bit counter and shift register are held in reset while
``rst_n`` is low or ``spi_cs_n`` is high, and released by ``spi_cs_n`` falling,
because ``spi_sclk`` is idle outside a transaction.

The first EDH comparison after an ingest reset is skipped, and the first EDH
packet after a playout reset carries its CRC-valid flags clear.

EDH
===

Each field's two CRCs (active picture AP, full field FF) use the CRC-CCITT
polynomial x^16 + x^12 + x^5 + 1 over all ten bits of each sample, least
significant bit first, starting from zero at the first sample of the field.
AP covers the active samples of the field's active lines. FF covers every
sample of the field's active lines except the EAV and SAV words. A field's
CRCs travel in the EDH packet on the EDH line of the following field, in its
HANC, ending on the sample before SAV. The format is in the interface
specification.

An ingest port compares the received CRCs against its own and counts AP and
FF mismatches per lane. A packet whose valid flag is clear is not compared. A
playout port computes both CRCs of each output field and inserts a new packet
with the valid flags set.

Test
====

Scan is full. Sixteen chains are stitched by placement after the first global
placement, with scan inputs on ``sdram_dq[15:0]`` and outputs on
``sdram_dq[31:16]``. Clock gates have a test enable. Test mode selects clk_core
for every register clock, bypasses the reset synchronizers, turns the data pads
to scan, holds the SRAM enables low while ``scan_en`` is high, and wraps the
PHY: the PHY's outputs into the core are replaced by wrapper registers and its
inputs are held at safe values. No chain ends on a synchronizer's first stage.
The SDRAM command, address and mask pins follow the scan flops that drive
them, so the SDRAM sees no valid command sequence in test mode; it is out of
use from the start of test mode until the chip's next reset, whose release
starts its initialization afresh.
The shift mode is timed with ``scan_en`` free, so capture paths between the
former clock domains are timed on the one test clock.

Size
====

Cell counts are estimates. ``SLOT_ENTRIES`` is set after the first synthesis
to bring the logic cells (with scan flops and clock gates, without synthesis
buffers) nearest 31,000. Each entry costs 22 to 24 cells:

==============  ===========
SLOT_ENTRIES    Logic cells
==============  ===========
32              27,017
64              27,682
96              28,406
128             29,157
==============  ===========

These are the first synthesis of the full RTL. The setting is 128, the largest
accepted, and the design is still below the plan, so the planned size is
corrected to about 29,600 logic cells: the synthesis of the current RTL at
128 entries gives 29,578 logic cells with 6,807 registers and 33 clock gates,
plus 1,564 synthesis buffers. Neither padding nor cutting was done.

Pin budgets
===========

The SDRAM outputs are launched by I/O registers on clk_mem and sampled by the
SDRAM on the rising edge of ``sdram_clk``, which is clk_mem inverted, half a
cycle (8.33 ns) later. Less the SDRAM's 6.0 ns setup, 2.33 ns are left for the
clock-to-output of the register and the difference of the two pad delays.
The forwarded clock and the I/O registers share the clk_mem tree, so the pad
delays cancel except for their load and OCV, which leaves about 1.3 ns for
address and command and 1.0 ns for DQ at the slow corner. The data pads'
enable arc alone takes 4.64 ns at 10 pF, so each pad's enable comes from its
own gate beside the pad. Hold is met by half a cycle against the 1.0 ns
required.

Read data is valid at the pins from 7.5 ns after one SDRAM edge to 2.5 ns
after the next, about 20.8 to 30 ns after the launching clk_mem edge with pad
delays, and is captured on the clk_mem falling edge at 25 ns.

The PHY's receive data is valid 15 ns after ``RXi_CLK``, which leaves about
20 ns of the 37 ns period for the capture register; transmit data is
required 18.5 ns before ``TX_CLK``, which leaves about 17 ns after the
launching edge. SPI inputs arrive within 45% of the ``spi_sclk`` period and
MISO must be valid 50% before the sampling edge; MISO is launched on the
rising edge, one full period ahead of the host's sampling edge.

Outline
=======

The die is the larger of two outlines, each with bond pads and seal ring:

- The pad ring. The south edge holds 40 pads of 80 um (32 data, 4 masks and
  two I/O supply pairs) and 6 um of 1 um fillers beside the supply pads,
  3,206 um in all. The west edge holds 24 pads and 5 um of fillers, 1,925 um.
  Each edge adds a 180 um corner cell, the 70 um bond pad and the 70 um seal
  ring offset at both ends, 640 um. This gives 3,846 x 2,565 um.
- The core that 52% starting utilization needs. Synthesis with scan flops
  gives 0.659 mm2 of standard cells, which need 1.267 mm2 at 52%. The six
  SRAMs and the PHY take 1.264 mm2 and the PHY's 40 um keep-out 0.071 mm2, so
  the core needs 2.602 mm2. At the pad ring's aspect that is a core of about
  1,976 x 1,317 um, and with the 25 um core margin and the pad ring about
  2,666 x 2,007 um.

The pad ring governs. The die is 3,846 x 2,565 um, 9,864,990 um2, with an
aspect of 1.50 (at most 1.8 allowed). Its core is 3,156 x 1,871 um
(5.90 mm2). ``make check-outline`` recomputes both outlines from the placed
layout and the synthesized netlist.

RTL freeze
==========

RTL freeze is declared on the RTL of commit 0c7652f. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Three have been made:

=======  ===============================================  ==========================
Commit   Change                                           Reason
=======  ===============================================  ==========================
5d5bbca  the packer pads an overflowed frame to a whole   the slots run of 7b0fc04
         burst of the words the buffer kept               fails: a source stops for
                                                          good after one overflow
47e9631  the arbiter holds back one of three reads of     the switching run of
         one source in three rows                         64b7cca fails: a round of
                                                          59 cycles
next     decisions only in the closing line; a switch     review of the frame
         to a source without a frame waits for the next   selection and the round
         decision; the offset in use is taken at a        (design review, second
         complete mark; a writes-only round ends on a     round); the failing runs
         bank that no output reads                        are named in its table
=======  ===============================================  ==========================
