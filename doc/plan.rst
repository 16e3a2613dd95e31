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
A switch never splits a sample or a burst. The source of the switch-word burst
is decided once, when that burst is granted: a write seen by then switches
the whole frame from the switch word, and a later one waits for the next
frame's switch word. A switch to black (source 3),
or from black to a source, is applied at the next frame decision instead,
so that an output turns black, or starts to play, at an output frame start
and never runs dry in mid-frame. So is a switch to a source whose decision
for the frame finds no valid record: the port plays its old source to the end
of the frame and takes the new source at the next decision, which gives a
black frame if that source still has no complete frame. An output that sends
a black frame has no fetch, so a switch written during that frame also waits
for the next decision.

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
between two end codes. The wrap from the last used entry to entry 0 also ends
a round. A port named twice in one round is granted once. The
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
refresh may fall due at most 873 cycles after the last one. The arbiter takes 840,
leaving 33 cycles, and the bench fails any interval over 937 cycles.

Writes go first, then reads. The bursts are ordered by these rules:

- the first burst of a round (a write, or a read in a round without writes)
  is to a bank other than that of the previous round's last burst, where any
  order allows it;
- the last write's bank differs from the first read's bank;
- in a round without reads, the last write is to a bank that no output's fetch
  reads, where the round's writes allow it, so that the next round's reads can
  change row behind that write;
- reads of one source stand together and are grouped by row. The source's lead
  row goes first: the row of its last read if a read of the round is in it,
  else the row of its lowest read port. So two reads in one row never stand
  apart, and a source changes row at most once between its reads.

A read outside its source's lead row waits one round, never two in a row,
while another output of that source, whose fetch is in the lead row, is
named by the round but waits only for room in its buffer. Granted alone, it
would end the round in its own row, and the partner's read, granted in the
next round, would change the row back. Held back, it joins the partner's read
in the next round, behind it.
The partner waits for room only while its buffer is ahead of its stream, so
it is ready again within a round or two, and the read held back loses one
round (1 us) of a buffer that holds 60 us.

A round whose only write is to the bank of the previous round's last burst, a
read in another row, would start with that row change, which counts against
the round before. Its write waits one round, never two in a row, and then
joins the next round's writes.

Where the first rule and a later one conflict, the first wins. This happens
only in a round of fewer than three writes, whose spare cycles then take the
row change, while the round before it may be a full one.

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
A round cut short by demand is not measured, nor a six-burst round followed
by a round that grants nothing, since the cycles up to the next grant are
then spent waiting for demand. So a writes-only round followed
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
between two such writes, three of them writes to the three banks, each burst
comes at the first cycle that the SDRAM allows after the one before (8 cycles,
11 from a read to a write, 12 or 13 when their bank changes row) and no
refresh lies between them, the bench requires the six bursts to span at most
56 cycles. At full rate such bursts may be three or four rounds (such as
W0 | W2 | W1 R0 R0 R0), where a lone write follows no bank rule, so the
ordering rules are not judged at the pins. Each round is within 56 cycles, but
six such bursts across a round boundary can take more. With outputs 0 and 2 on
source 0 and their fetches in adjacent rows, a round W1 W0 W2 R0 R2 followed
by a round of R0 alone takes 59 cycles, with two row changes of bank 0, and no
port loses throughput. The bench would fail such a span, and none of its runs
has produced one. Six such bursts with fewer writes hold more than three
reads, so they span the reads of more than one round (a round reads once for
each output), and are not judged.

SDRAM controller
================

The controller runs on clk_mem and executes the arbiter's burst commands in
order. clk_mem rises at the core edge that ends a ``mem_phase`` cycle, where
a clk_mem register takes the old value of a core register in the layout but
the new one in a zero-delay simulation. The arbiter's command and mark take
are therefore copied at the core edge between two clk_mem rising edges, so
that the controller and the ingest buffers take them one memory cycle after
they are set in both. It uses these timings, in memory cycles of 16.667 ns:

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

A port's reset term (``RXi_LOCKED`` and ``INGEST_EN[i]``, or ``TX_LOCKED`` and
``OUTPUT_EN[j]``) resets the port and both sides of its buffer at once, for a
pulse of any width. Each side sees the other side's term through a reset
synchronizer, which any pulse asserts, and then a plain synchronizer, and
stays in reset until that view has cleared. The core side's view is the
arbiter's, so it rises within 3 memory cycles of the term and lasts at least
2. The arbiter holds the port from then until the view has cleared and
nothing of the port is left: a burst granted before the reset is skipped at
its turn, bursts already issued have ended at the controller, including read
data still returning, and for an output the fetch engine has finished. The
hold keeps the core side in reset, and the far side leaves reset only after
it has seen the hold end. During the hold the arbiter rewinds an ingest port's
write address to its frame start and clears an output's fetch state. A write
burst issued in the cycles before the hold begins carries zeros from the
buffer in reset into the abandoned frame, which is written again from its
start. Read data of an output's burst is dropped. Neither side transfers
until both are out of reset, so no stale word of a burst granted before the
reset can enter the buffer after it.

The output timing is held at line 0 while every ``OUTPUT_EN`` bit is clear,
and starts at ``FIRST_LINE`` about four clk_tx cycles after the first output is
enabled. It takes the standard and geometry into clk_tx once, at that start.
Any line at or past ``LINES`` ends the frame.

The event toggles of the ports (EDH errors, overflow, underflow) and their
synchronizers are reset by ``rst_n`` alone, so a port reset reports no event.

The register file takes each lock flag first through a reset synchronizer,
which a low level of any width clears at once and which releases two clk_core
edges after the flag rises, and then through a plain synchronizer. Every fall
of a flag, however short, therefore reaches ``STATUS`` as a low level of at
least two cycles and sets its ``RX_LOCK_LOST`` or ``TX_LOCK_LOST`` bit.

The SPI target's bit counter and shift register are held in reset while
``rst_n`` is low or ``spi_cs_n`` is high, and released by ``spi_cs_n`` falling,
because ``spi_sclk`` is idle outside a transaction.

After an ingest reset no EDH packet is compared, and after a playout reset
every EDH packet goes out with both valid flags clear, while its field began
before the port left reset. The CRC words of such a packet are free.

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
FF mismatches per lane. A packet is compared when it lies outside the active
samples, starts 000 3FF 3FF 1F4, has DC 110 and a right checksum. DBN, the
flag words and whether it ends on the sample before SAV are not checked. A
packet whose valid flag is clear is not compared. A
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
corrected to about 29,600 logic cells, from a synthesis of the RTL of that
time at 128 entries (29,578 logic cells with 6,807 registers and 33 clock
gates, plus 1,564 synthesis buffers). The synthesis of run 24 at 128 entries
gives 30,302 logic cells with 6,903 registers and 33 clock gates, plus 1,701
synthesis buffers, and that of run 33 30,766 logic cells with 6,958
registers, plus 1,704 synthesis buffers and tie cells. Neither padding nor
cutting was done.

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

Floorplan
=========

The floorplan is laid out by script on the core that the pad ring leaves,
3,155.5 x 1,871.1 um. Positions here are in um from the core's south-west
corner, which lies at (345.12, 347.76) on the die. Measured figures that
name run 33 are from a full layout and sign-off of commit 56a0d1d from a
clean clone. Its RTL is that of run 32 (commit cd1e852, the RTL repaired
after release 1.2 with the spare step of 7c0e8f1, ``runs/017-rtl-repairs.rst``,
``runs/018-spares-reach.rst``), and each lock flag now passes a reset
synchronizer of the register file, eight flops in all. The cells by band, the
nets across the rows, the I/O register distances, the congestion markers, the
clock tree cells, the distribution nets and the spare clusters are printed
from its build by ``make report-floorplan``
(``scripts/floorplan_figures.py``, ``scripts/distribution_nets.py``).
Run 28 was the release run of 1.2 (commit dda1ec5, tag v1.2,
``runs/016-distribution-trees-and-spares.rst``). Figures that name run 24 are
from the release run of 1.1 (commit 4feec90,
tag v1.1), and those that name run 26 from the same layout rebuilt from a
clean clone of f01a00c on a new machine (the current by pad and the SRAM
supply pin drop by ``make report-pad-currents``). Every layout from run 15
(commit 47e9631, ``runs/006-three-rows.rst``) to run 33 keeps this
floorplan, grid, pad ring and routing set-up. The RTL of run 24 adds the
arbiter's partner-row rule (f92ce77) and the three-bit counts of bursts in
flight (8a9d503), and its ECO stage the scan data delays of f6cacf5 and the
upsized reset buffers of 4feec90, so the cells and slack that
``runs/runs.rst`` gives for runs 15 to 22 are not run 24's. Run 28 has the
RTL of run 24, with the planned distribution trees and the spare clusters of
release 1.2 in its layout, run 32 the repaired RTL in that layout, and run
33 the lock flags' reset synchronizers besides. The layout picture,
``doc/layout.png``, is run 33's.

======================================  =========================  ======================  ==================
Block                                   x                          y                       Orientation
======================================  =========================  ======================  ==================
playout buffers 0, 1, 2                 189.6, 1,235.0, 2,280.5    249.5 to 469.3          MX, pins north
ingest buffers 0, 1, 2                  189.6, 1,235.0, 2,280.5    1,001.7 to 1,221.5      R0, pins south
PHY ``u_phy``                           1,177.9 to 1,977.9         1,421.1 to 1,871.1      R0, pins south
PHY keep-out                            1,137.9 to 2,017.9         1,381.1 to 1,871.1
DQ and DQM I/O registers                38 to 3,101                64 to 94
address and command I/O registers       69 to 104                  in front of their pads
======================================  =========================  ======================  ==================

The x column of the buffers gives each one's west edge. The buffers are
685.49 um wide, so the rows end at 2,966.0 um and leave 189.6 um at each end.

Macro rows
----------

Each elastic buffer is one two-port SRAM of 685.49 x 219.77 um. All 376 of
its signal pins, both ports with both clocks, lie along one long edge on
Metal2, and Metal1 to Metal4 are blocked over the whole macro. The two ports
belong to different units. Port A of an ingest buffer is written by ingest
port i on clk_rx i, and port B is read by the SDRAM controller on clk_mem. A
playout buffer is written on port A by the controller and read on port B by
its playout port on clk_tx. In front of every buffer's pins the layout therefore
needs the same mix of logic: the controller's core side and the arbiter on
clk_mem, and one port.

Both rows face one band between them. The ingest row stands upright
with its pins south, and the playout row is mirrored about the x axis so that
its pins face north. All twelve buffer ports and the clk_mem logic that
serves them then lie in one band of 532 um, and no buffer pin faces the PHY
or the pads. Six buffers in one row would need 4,113 um of the core's
3,156 um, so each row holds three, 2,056.5 um of macros. Buffer i of both
rows stands in one column, so that ingest buffer i and playout buffer i face
each other across the band.

The ingest row is the one next to the PHY. Each receive lane brings its own
recovered clock from the PHY's south edge, and its domain (ingest port i and
port A of ingest buffer i) should stay compact, while the three playout ports
share clk_tx with the output timing. In run 33 the receive trees reach their
port registers at 0.85 to 1.05 ns at the slow corner, and clk_tx at 1.26 ns.

The heights of the rows follow from the bands that they leave:

- The south band, 0 to 249.5 um, holds the I/O register windows of the data
  pads (100 um deep, see `I/O register columns`_), the capture and retiming
  registers, and the fan-out of the DQ bus along 3,206 um of pads. The 40 um
  below the playout row is macro halo without rows.
- The middle band, 469.3 to 1,001.7 um, holds the arbiter, the controller,
  the register file and most of the port logic.
- The band under the PHY, 1,221.5 to 1,381.1 um, holds the 34 PHY wrapper
  registers and the receive side of the ingest ports.

===============  ========  =======  ===============  ===========
Band (run 33)    Height    Cells    Cell area (um2)  Row use
===============  ========  =======  ===============  ===========
south            249.5     3,626    70,431           10.1%
playout row      219.8     2,416    43,402           23.1%
middle           532.4     25,862   467,917          31.5%
ingest row       219.8     2,252    48,836           25.5%
under the PHY    159.6     4,116    83,519           20.3%
beside the PHY   490.0     3,236    64,457           5.8%
===============  ========  =======  ===============  ===========

The cells are counted by their placed origin in the final DEF of run 33,
filler and decap cells left out and spare and tie cells in, and row use is
their area over the rows that lie in the band. The six bands hold 778,562 um2
together (769,720 um2 in run 28). The middle band
stays under the placer's target density of 0.35 (``PLACE_DENSITY``), which
run 2 lowered from 0.45 for the congestion between the rows
(``runs/001-first-route.rst``).

The placer does not keep every port at its own buffer's pins. It pulls the
registers of ingest ports 1 and 2 north of the ingest row, into the band under
the PHY and beside it. About half of the registers of playout ports 0 and 1
lie south of the playout row, and most of the rest in the channels beside it.
Their buffer data then crosses the rows through the channels. Timing closes
with it in run 24, so the placer is left free there.

The rows are placed by ``flow/macros.tcl``, which finds the buffers by their
instance names, centres each row on the core and snaps it to the site grid.
Row heights and the channel width are settings of ``flow/config.mk``
(``PLAYOUT_ROW_Y``, ``INGEST_ROW_Y``, ``BUFFER_CHANNEL``).
``flow/check_macros.tcl`` stops the flow on a macro outside the core, off the
site grid, in another orientation or overlapping another, and
``scripts/check_floorplan.py`` holds the rows, columns, channels and
orientations to this section in continuous integration. The macros check of
run 24 passed 11 of 11 items.

Channels
--------

Metal2 and Metal4, the vertical layers, are blocked over the SRAMs, so every
north-south net crosses a buffer row in one of the two channels or in the
189.6 um strips at the row's ends. Metal5 is free over the SRAMs apart from
their supply stripes, so east-west buses pass over the buffers.

The data flow fixes what must cross:

- the playout row: the 32-bit write data from the ingest buffers' port B down
  to the DQ output registers, the 32-bit read data from the retiming registers
  up to the playout buffers' port A, four byte enables, four masks and the
  16 scan chains;
- the ingest row: the PHY's 75 core pins, which are per lane a receive
  clock, 10 receive bits, lock and enable, 10 transmit bits and enable, and
  the shared ``TX_CLK``, ``TX_LOCKED`` and ``REF_CLK``.

That is 88 nets for the playout row and 75 for the ingest row. A channel of
100 um has 208 tracks on each vertical layer, and the router keeps 35% of
Metal2 and 85% of Metal4 (``flow/fastroute.tcl``), about 250 nets in all, so
the routing of a whole row would fit in under 40 um. The width is set by what
else a channel and the row's ends must hold. The rows leave 1,099 um of the
core's width. Each end needs the 100 um I/O band of the west or east edge and
the 40 um macro halo. The ends get 189.6 um and the two channels 360 um
each (``BUFFER_CHANNEL``), which holds the 40 um halo on both sides, where no
rows are made, and 280 um of rows for the ports' cells.

The nets that cross each row in run 33 were counted as the distinct nets with
a Metal2 or Metal4 wire across the row's middle line in the final DEF:

==========================  ==========  =========  =========  ==========
Row                         West strip  Channel 1  Channel 2  East strip
==========================  ==========  =========  =========  ==========
playout row (y 359.4)       26          257        289        18
ingest row (y 1,111.6)      18          279        302        22
==========================  ==========  =========  =========  ==========

The channel counts are three to four times those of the data flow, because port logic
lies on both sides of each row and repair buffers split the long nets. The
busiest channel in run 24, the playout row's second, used 69 of its 262
usable Metal2 tracks and 169 of its 637 usable Metal4 tracks, and the ingest
row's first 79 and 160. The first global route of run 33 marks 94 gcell
edges (47 in run 28), 65 of them in the middle band, where the port logic
meets the buses, 20 in the south band, four in the playout row, three in the
ingest row, one under the PHY and one beside it. After the repairs at global
route 78 remain (36 in run 28), 53 of them in the middle band. Of the 78,
eight name a net of a planned distribution tree among their sources and six
a tie net of a spare cluster (the congestion reports of run 33's global
route stage). The rest were not traced. All of them are over the derated
capacity that the router plans with: its log ends with 104 tracks of
overflow on 94 edges and none short of the real tracks, and detailed routing
ends without a violation.

I/O register columns
--------------------

Every digital pad has a window of the core's edge band in front of it, as
wide as the pad (80 um) and 100 um deep (``IO_BAND``), and the registers and
gates that drive or take its signal are held in it (``flow/io_regions.tcl``).
The window takes the cells within three levels of fan-in of the pad's data
and enable pins and two levels of fan-out of its input. Side windows begin
above the south band, so that no two windows meet. A cell that serves several
pads of one byte, such as the byte's output enable, joins the window of the
middle pad. Clock cells stay with their trees.

The windows come from the SDRAM output budget. At the slow corner the data
pad's enable arc alone takes 4.48 ns at the board load, and 8.33 ns less the
SDRAM's 6.0 ns setup leave 2.33 ns for the register, its gate, the wire and
the difference between the data and clock pads. Run 2 missed it by 1.0 ns
with the enable registers left to the placer, up to 1.7 mm from their bytes
(``runs/001-first-route.rst``). The ECO stage (``flow/eco_output_enables.tcl``)
now also gives each data pad its own enable gate 10 um inside the core in
front of it, fed by a buffer at the byte's middle, and moves every load that
is not on the way to the pad behind a buffer of its own.

In run 24, 141 cells are held in front of 65 pads, 9 of them at the middle of
several, and the ECO stage added the 32 enable gates and split side loads off
80 nets. In run 26, by the origin of each register, the DQ output registers
sit 90.7 to 94.5 um from the core's south edge, the DQ capture registers 86.9
to 94.5 um and the masks 79.4 to 83.2 um. The address and bank registers stand
79.7 to 82.6 um from the west edge at the height of their pads, and the
command and clock enable registers 69.6 to 83.0 um. The SPI output and the
interrupt registers sit 96.0 to 99.8 um from the east edge. In run 33 the
DQ output registers sit 86.9 to 94.5 um from the south edge, the capture
registers as in run 26 and the masks 86.9 to 90.7 um. The address and bank
registers stand 80.2 to 82.6 um and the command and clock enable registers
56.6 to 83.0 um from the west edge, and the SPI output and interrupt
registers both 99.8 um from the east edge. The worst output path of run 24 spends 0.96 ns from
the register's clock pin to the pad's input at the slow corner, and the 91 port
registers of clk_mem arrive within 0.154 ns of each other (limit 0.5 ns;
0.111 ns in run 33).
``scripts/check_floorplan.py`` holds every SDRAM output register within 250 um
of its pad.

PHY keep-out and supplies
-------------------------

The PHY (800 x 450 um) stands flush with the core's north edge, in R0 with
its core pins south, centred under the span of the pads that its north pins
reach (``flow/macros.tcl``). That centre is at 1,577.9 um, over the middle
buffer column.

The keep-out is made three ways, all 40 um (``PHY_KEEP_OUT``):

- a hard placement blockage from 40 um outside the PHY up to the core's north
  edge, so nothing is placed between the PHY and its pads either
  (``flow/macros.tcl``);
- no rows within 40 um of any macro, so no Metal1 rail enters the keep-out
  (``flow/macros.tcl``);
- every VDD and VSS shape cut back from the zone after the grid is built
  (``flow/pdn_finish.tcl``, 470 shapes in run 24), see `Power grid`_.

The four analog supplies run from the PHY's TopMetal2 pins straight to their
analog pads on TopMetal2 alone, 10 um wide, inside the grid's opening. A via
stack just outside each pad drops to the pad's Metal2 pin
(``flow/analog_supplies.tcl``). Each via of the stack is one via of many cuts,
because the kit wants two cuts under metal wider than 1.4 um and the router
judges each via alone. Single-cut arrays gave 468 markers in run 1
(``runs/001-first-route.rst``). The supply nets keep their own names and
join no core rail.

``make check-phy`` (``scripts/check_phy.py``) passed on run 24: the keep-out
from (1,483.04, 1,728.86) to (2,363.04, 2,258.86) on the die holds none of
296,777 cells and 3,158,951 grid shapes, and the 604 analog supply shapes meet
none of 4,530,519 other wires and vias. The PHY and its keep-out take
0.431 mm2, the keep-out alone 0.071 mm2.

Power grid
==========

The core grid is built by ``flow/pdn.tcl``, cut back at the PHY and checked
by ``flow/pdn_finish.tcl``. The static drop budget is 3% of 1.2 V, 36 mV on
each rail. The chip is flat, so the whole budget belongs to this level.

=======================  ====================  ========  =============  ===============
Element                  Layer                 Width     Pitch per net  Resistance
=======================  ====================  ========  =============  ===============
core ring                TopMetal1, TopMetal2  8 um      one ring       1.07 mOhm/um
straps, north-south      TopMetal1             20 um     100 um         1.05 mOhm/um
straps, east-west        TopMetal2             20 um     100 um         0.73 mOhm/um
rails                    Metal1                0.44 um   7.56 um        0.31 Ohm/um
SRAM stripes             Metal5                4 um      20 um          26 mOhm/um
=======================  ====================  ========  =============  ===============

The resistances follow from the kit's sheet resistances (0.021, 0.0145, 0.135
and 0.103 Ohm per square); the ring's is its two layers together. The ring
(2 um offset, 8 um, 5 um, 8 um) fits the 25 um between core and pads, 2 um
clear of the pads. Its lines stand 5 um apart, the kit's space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (TM2.bR, a
recommended rule, which ``make check-top-metal2`` checks on the final GDS).
It joins the pads' own supply rails on the top metals only, since stubs on
lower layers short the pads' signal pins.

Current
-------

The workload draws 26.0 mW from the core rails at the typical corner, of
124.1 mW in all (power check of run 24, 98.1 mW in the pads), so 21.7 mA flows
in each rail. All six core supply pads stand in the north half of the die
(west edge top, north edge west of the PHY pads, east edge top), because the
south edge is full with the data pads and their I/O supplies. In run 26 the
drop solver fed VDD with 11.30 mA from the west pad, 9.42 mA from the east pad
and 0.93 mA from the north pad, and VSS with 9.82, 11.60 and 0.24 mA, summed
from its current tables over the resistors that leave each bond pad
(``make report-pad-currents``).

Sizing
------

The grid is sized from the cell outward:

- Rails. A rail has a via stack to each TopMetal1 strap of its net, so no
  point of it is more than 50 um from a tap. The largest rail current of run
  24 is 48 uA at a tap (``make check-em``). With the current falling to zero
  halfway, the rail adds at most 48 uA x 0.31 Ohm/um x 50 um / 2 = 0.37 mV. The
  same pitch holds the rails' electromigration use at 10.9% of their 0.44 mA
  limit, and the pitch is chosen for that, since the rail's current grows with
  the distance between taps.
- Straps. The 31 TopMetal1 straps of a net carry the current from the north
  to the southern rows. Over the core's height they have 0.021 x 1,871 /
  (31 x 20) = 0.063 Ohm together, and with the current taken off evenly along
  them the drop to the south edge is 21.7 mA x 0.063 Ohm / 2 = 0.68 mV. The
  TopMetal2 straps spread the current east and west from the ring.
- Ring. The rest is the way from three pads around the ring. The solver puts
  2.5 mV of VDD's drop already at the pads' own supply pins in the south-west
  corner, so the ring and the pads' rails carry most of it.

The IR check of run 24 measures 3.08 mV on VDD and 2.05 mV on VSS (0.257% and
0.171%), worst at an XNOR gate and an inverter east of the core's centre.
Static drop scales with current, so the grid holds the 3% up to about 11 times
the workload's current. Halving the straps would add about 0.7 mV. The current
check of run 24 finds every wire and via within its DC limit, at worst 10.9% on
Metal1, 5.1% on Via4 and 4.8% on TopVia2.

SRAM grid
---------

The SRAMs take their supplies on Metal4 stripes that run the macro's height
(40 ``VDD!``, 40 ``VSS!`` and 32 ``VDDARRAY!``). A grid of its own (``sram``
in ``flow/pdn.tcl``) lays Metal5 stripes of 4 um every 20 um per net over each
SRAM, which cross every Metal4 stripe at 11 points and reach a TopMetal1 strap
of their net within 50 um. The macros draw 0.60 mW on the workload (the PHY's
views state no power), and the worst SRAM supply pin drops 2.83 mV on VDD and
1.81 mV on VSS in run 26 (``make report-pad-currents``), close to the cells
around it. The stripes take 8 um of every 20 um of
Metal5 over the buffers, which leaves 60% of it to the buses that pass over
them.

Opening at the PHY
------------------

After the grid is built, ``flow/pdn_finish.tcl`` cuts every VDD and VSS shape
back from a zone reaching from 40 um around the PHY to the die's north edge.
Rails, straps and the ring keep their parts outside the zone, and vias and
via patches in it go whole. The ring is therefore open across the PHY's north
side, and the straps below the PHY end 40 um from it. The cut comes after building,
because straps stopped by an obstruction overran it and left rails at its
edge without vias. The cells east and west of the PHY are fed by the
TopMetal2 straps below the keep-out and by the ring's ends. The script then
stops the flow on any supply pin not on a supply net and checks that every
grid shape joins its net. The grid check of run 24 passed 19 of 19 items.

Clock trees
===========

Each clock has its own tree from its root, built with the sink clustering
size of 8 that the kit's fanout limit sets, balanced levels and repaired
clock nets (``flow/config.mk``). ``flow/cts_repair.tcl`` then reads the
constraints again with every clock propagated and repairs the functional and
the shift mode, and ``flow/report_clocks.tcl`` reports the sinks that this
plan places.

============  ===========================================  ==========  ================
Clock         Root                                         Tree cells  Arrival, slow
============  ===========================================  ==========  ================
clk_core      pad ``u_pad_clk_core``                       426         2.36 ns
clk_mem       ``u_mem_clock_mux`` after the divider        218         4.05 ns
clk_rx0..2    ``u_rx_clock_mux_0..2`` from ``RXi_CLK``     124, 113,   1.05, 0.85,
                                                           110         1.02 ns
clk_tx        ``u_tx_clock_mux`` from ``TX_CLK``           369         1.26 ns
clk_spi       ``u_spi_clock_mux`` from the ``spi_sclk``    15          1.30 ns
              pad
============  ===========================================  ==========  ================

Tree cells are the tree builder's buffers reached from each root through
other tree buffers in run 33's final netlist. The arrivals are the clocks
check's means over each clock's port registers in run 33. The tree builder's
rule routes 22 trunk nets at double spacing, 18 of them in clk_core, clk_mem
and clk_tx. The worst clock slew in run 33 is 54.3 ps at the typical corner
(limit 150 ps).

The trees of run 24 are later than those of runs 21 and 22, which had the
same settings. There the tree builder took inverters for 515 of its cells
(``inv_2`` to ``inv_16``, 65 to 92 ps a stage on the clk_core trunk at slow),
and in run 24 buffers only (118 to 157 ps a stage) at about the same depth.
In run 28 the builder took inverters again, for 540 of its cells, and in
run 33 for 533 of its 1,537 cells. The trees of run 33 are earlier than run
24's (clk_core 2.36 ns against 2.76 ns, clk_mem 4.05 ns against 5.12 ns).
At the tree stage's own report the clk_core registers' arrivals went from
2.15 to 2.57 ns up to 2.52 to 3.04 ns, and clk_mem's source latency from
2.93 to 3.29 ns up to 3.65 to 4.09 ns. Nothing in the flow's settings
changed between them, so the choice of cells is the builder's own, on a
netlist that differs by the wider counts of 8a9d503.

clk_mem starts at the memory clock mux, whose input is the divider register,
a leaf of the clk_core tree. On the worst output path of run 33 its latency
adds the clk_core tree (2.48 ns at slow), the register (0.38 ns), the mux
(0.25 ns) and its own tree (1.12 ns), about 4.2 ns at the SDRAM registers. Every SDRAM path is timed with it, and
the forwarded clock shares it.

Forwarded clock
---------------

The SDRAM samples on the rising edge of ``sdram_clk``, half a memory cycle
after the I/O registers launch on clk_mem. The budget holds only if the
forwarded clock leaves the chip with the data's insertion delay, so it is
made from clk_mem by an inverter behind a wrapper (``clock_invert``, instance
``u_core/u_sdram/u_sdram_clock_out``) that the tree builder balances as one
more sink of clk_mem, and it leaves through the same 30 mA output pad as the
address and commands. ``flow/io_regions.tcl`` leaves the inverter to its
tree, and the placer puts it in the south-west corner
beside the command registers and the ``sdram_clk`` pad.

==========  ==================  ====================  ====================
Corner      Inverter input      SDRAM I/O registers   ``sdram_clk`` at pin
==========  ==================  ====================  ====================
slow        4.20 ns             4.16 to 4.25 ns       8.20 ns
typical     2.71 ns             2.68 to 2.74 ns       5.17 ns
fast        1.86 ns             1.84 to 1.90 ns       3.63 ns
==========  ==================  ====================  ====================

The first two columns are late arrivals with the 5% derate, from a timing
session on run 33's netlist and sign-off parasitics, loaded as ``make
report-read-window`` loads them. The last is sign-off's own clock arrival at
the port, from the clk_core edge at its pin. In run 33 the inverter input
arrives 0.023 to 0.039 ns after the earliest of the 59 output registers, inside
their spread, at every corner (0.011 to 0.026 ns in run 28). In run 24 it arrived 0.01 to 0.02 ns before
the earliest (5.24 ns against 5.27 to 5.35 ns at slow). Because launch and
forwarded clock share the path through the clk_core tree, the divider and the
root buffer of the clk_mem tree, the timer gives back 0.36 ns of reconvergence
pessimism on the worst output path at slow in run 33 (0.40 ns in run 28). The SDRAM
budget itself is in the integration notes (section SDRAM interface).

Test mode
---------

In test mode every register clock is clk_core through the clock muxes, so
the whole core is one tree from the clk_core pad. In shift at slow it reaches
the 6,958 port registers at 2.33 ns on average, within 0.669 ns of each other
(limit 1.2 ns, run 33; 2.40 ns and 0.670 ns in run 28).

Reset distribution
------------------

The reset, scan enable and test-mode nets are not clocks, so the tree builder
does not see them, and the resizer's repair would make each a line of small
buffers (``rst_n`` reached its 45 pins 31 buffers deep in run 24, scan_en its
6,904 pins 31 deep). Since release 1.2 each of them is built as a planned tree
right after the global placement, before any repair
(``flow/distribution.tcl``):

- The roots are found by query: input pads whose pins, through buffers and
  inverters, are over 32 and none a clock pin (``rst_n``, ``scan_en``,
  ``test_mode``), the output of every reset synchronizer's bypass mux, and any
  other net whose pins are over 32 register resets (``rst_n`` gated with the
  SPI chip select, 58 resets).
- The pins are traced through what synthesis left, and split by polarity.
  Buffers and inverters on the way are removed.
- The pins are grouped by location into groups of at most eight (the kit's
  fanout limit), and the groups again, until one root buffer (or inverter,
  for the inverted pins) drives them. Groups below the root span at most
  1,500 um.
- Each buffer is placed at the median of its parent and its children, where
  their wires meet on the way from the root, and the root stands at the
  driver, for a pad just inside the core in front of it.
- Each buffer is sized for a quarter of its Liberty load limit, from 5 fF a
  pin and the wire of 1.5 times the group's half perimeter (buf_2 to buf_16).
- Nets above the leaves that span 150 um or more are trunks, which the router
  keeps on Metal4 and Metal5 where it can (a hook of the router's, see
  ``tools/README.rst``).
- Every buffer and net of a tree is marked dont_touch, so no optimization or
  repair changes it.

Hold on the trees is settled once the clock trees stand
(``flow/distribution_hold.tcl``, called from ``flow/cts_repair.tcl`` before
each repair). For each tree it adds delay cells at the root, one at a time,
until the worst hold slack on its pins reaches 0.2 ns, while setup keeps
1.0 ns. In run 33 one reset tree needed a delay cell for its removal
checks, the SPI reset term (+0.19 ns before, +0.41 ns after), and the others
had +0.38 ns and more. scan_en took three delay cells for shift hold
(-0.41 ns before, +0.33 ns after, on placement parasitics), where run 28 took
two.

In run 33 the report finds 35 distribution nets. The 19 of over 32 pins are
below, and 18 of them are planned trees in full. The test-mode tree carries
four buffers of the ECO stage in front of the data pads' enable gates. The
other 16 are the outputs of the event and peer reset synchronizers, with two
or three pins each. Every net but three lies within two levels of the
fanout-limited least depth, ceil(log8(pins)). scan_en lies three levels
deeper, which are its three root delay cells. The event resets of receive
lane 0 and of the transmit domain, three pins each, lie three and four
levels deeper, behind chains of the repair's slew buffers. The figures are at the slow
corner on sign-off's extracted parasitics (``make report-floorplan``):

========================  =====  =======  =====  =====  ===========  ===========
Root                      Pins   Buffers  Depth  Least  Delay (ns)   Spread (ns)
========================  =====  =======  =====  =====  ===========  ===========
``scan_en`` pad           6,959  1,001    8      5      4.207        0.767
core reset                2,281  328      4      4      1.653        1.458
playout read resets (3)   612    90       4      4      1.169-1.643  0.111-0.531
ingest write resets (3)   559    82       4      4      1.220-1.494  0.152-0.276
memory reset              405    59       3      3      1.163        0.341
``test_mode`` pad         291    47       4      3      1.841        0.994
transmit reset            140    22       3      3      0.799        0.083
``rst_n`` pad             93     17       3      3      1.112        0.453
ingest read resets (3)    90     15       3      3      0.863-1.177  0.199-0.247
playout write resets (3)  63     9        2      2      0.544-0.642  0.039-0.118
SPI reset term            58     10       3      2      1.321        0.120
========================  =====  =======  =====  =====  ===========  ===========

The depths of scan_en and the SPI reset term count their root delay cells,
which give about half of scan_en's delay. ``rst_n`` now has 93 pins (45 in
run 28) and reaches them in three buffer levels and 1.112 ns, against 3.30 ns
through 28 buffers on the worst path of run 24, and the ECO stage upsizes
none of its buffers. Shift-mode recovery from ``rst_n`` reads 2.386 ns of
slack on the ECO stage's own extraction, where run 24 read 0.956 ns on the
same extraction.

The report lists 219 other nets of over 32 pins or 1,500 um in run 33. They
are data nets, timed in functional mode, whose buffering the timing repair
sets by slack: 71 are more than two levels deeper than the least, mostly mux selects
of the port logic behind hold and timing buffers. A planned tree marked
dont_touch would take them from the repair, so they are left to it.

Scan chains
===========

Every register becomes its scan twin before the grid is built
(``flow/scan_replace.tcl``), 6,958 scan flops in run 33, with the scan
enable pins on the ``scan_en`` pad's net, which is later built as a planned
tree (Reset distribution above). The 16 scan output buffers
``u_core/u_scan_out_k`` are the chains' fixed ends, and ``flow/keep_cells.tcl``
marks them so that no optimization removes them.

The chains are stitched by location after the first global placement
(``flow/scan_stitch.tcl``):

- the flops are grouped by active edge, falling first, and by clock branch,
  the clock mux, pad or port that a flop's clock traces back to;
- each group is walked in bands of 100 um from south to north, in alternate
  directions, so that neighbours in a chain are neighbours on the die;
- the ordered list is cut into 16 chains of equal length, 431 or 432 flops
  in run 24;
- where a chain passes from one branch to another on the same edge, a lockup
  latch on the earlier flop's clock holds the data for half a cycle (6 in
  run 24);
- a chain that would end on a synchronizer's first stage swaps that flop with
  the nearest member before it that is not one.

Chain k runs from ``sdram_dq[k]`` to ``sdram_dq[k+16]``, so one load takes 432
shift cycles in run 24, 17.3 us at 25 MHz.

The tester may change a scan input right at the clock edge at the pins, while
the first flop of a chain sees that edge about 2.3 ns later behind the tree.
The flow repairs shift hold with the shift scenes loaded
(``flow/cts_repair.tcl``), and the ECO stage puts two delay cells in front of
each of the 16 scan data pins fed from the data pads, and one delay cell in
front of the scan data pins of a net that have under 0.15 ns of hold on the
extracted layout (``flow/eco_output_enables.tcl``). These were found in runs
7 to 9 and 11 to 12 (``runs/003-output-and-shift-hold.rst``,
``runs/004-packer-fix-and-scan-hold.rst``). Scan enable pins take their delay
at the root of the planned scan_en tree instead (three delay cells in run
33), and the ECO stage leaves the tree alone. Run 33 has 104 delay cells for
thin scan data pins and none on the scan_en tree, which had no pin under
0.15 ns. In run 33 shift setup has +0.814 ns at slow (+1.474 ns in run 28)
and shift hold +0.031 ns at fast (+0.043 ns).

Spare flops are not in the chains (Spare cells below).

``scripts/check_floorplan.py`` holds the chains in continuous integration:
16 chains between their pads, every scan flop in a chain but the spare flops
(named ``spare_*`` with their clock tied low), a lockup wherever a chain
changes branch on one edge, lengths within one flop of each other, and a
buffered ``scan_en``. ``make check-scan`` shifts a pattern through every chain
of the routed netlist in simulation. In run 33 all 16 chains shifted with
their expected length.

Spare cells
===========

A fix after release needs every mask again unless it can be made in metal
and vias alone. The layout therefore carries clusters of unused cells,
sized to the changes that such a fix must cover in this design:

======================================  ==========================================
Change                                  Cells of a cluster
======================================  ==========================================
a register bit with reset               two scan flops with reset of the design's
                                        own type (``sg13g2_sdfrbpq_1``), for a bit
                                        and its enable or second stage
a gate or two of control logic          NAND2, NOR2, AND2, OR2, AOI21, OAI21
a term or a polarity under control      XOR2
a mux on a data or status path          two-input mux
an inverted or delayed signal           inverter and buffer of strength 2
======================================  ==========================================

The gates are of strength 1, the inverter and buffer of strength 2, so that a
spare can drive a short net of a few loads. Every input of a cluster is tied
low by its own ``sg13g2_tielo`` cells, eight pins to a tie (four ties for the
31 inputs). A gate's output is then constant and a flop is held in reset
with its clock, data, scan data and scan enable low, so no spare toggles or
floats. Outputs stay open.

The spare flops are in no scan chain. A chain through a flop whose clock is
tied would stop shifting, and a spare joined to the tree would load it and
toggle for nothing. A change that uses a spare flop connects its clock and
reset to leaf nets of its domain's trees and leaves it out of the chains,
unless the change also moves a chain's scan data connection to it.

The count follows from the reach. Every logic cell should have a spare of
every kind within 250 um, so that a patch stays as local as the logic it
changes. The clusters stand on a checkerboard lattice of pitch R, whose
diamonds of radius R (Manhattan) cover the plane, with R = 215 um: 35 um are
left for the spread of a cluster's 16 cells, which stand in four rows
around their lattice point. ``flow/spares.tcl`` lays the lattice from nine
origins a third of R apart and keeps the one that needs the fewest clusters.
A point with no logic cell within R is dropped, a point on a macro or its
halo moves to the nearest logic cell, and logic cells still beyond R are
covered by more clusters. Every band between the macro rows that holds logic
must have a cluster. The clusters are made at the end of the clock tree
stage, after repair, so that their reach also covers the trees' buffers, and
they are marked dont_touch. The stage after routing adds a gate 10 um inside
the core in front of each data pad (I/O register columns above), so the
step counts those 32 places as logic too.

In run 33 this gave 72 clusters (54 on the lattice, 18 to cover the rest),
as many as run 28 had:

=================  ========  ===========
Band               Clusters  Spare cells
=================  ========  ===========
south              15        180
playout row        5         60
middle             30        360
ingest row         6         72
under the PHY      7         84
beside the PHY     9         108
total              72        864
=================  ========  ===========

The farthest logic cell from a spare of its kind is 217.2 um (flop) to
247.3 um (OAI21) away, within 250 um for every kind. The 864 spare
cells are 2.8% of the 30,766 logic cells that synthesis counts, with 288 tie
cells besides, above the aim of about 2%. The logic spreads over the whole core at
18% of its rows, so the reach needs a cluster for every 92,000 um2 or so of
core; 2% would give about 50 clusters and leave logic some 300 um from a
spare. How a change uses the spares is in the integration notes (section
Metal-only changes).

Routing layers
==============

Signals use Metal2 to Metal5 and the top metals carry power only
(``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in ``flow/config.mk``, clock
nets too in ``flow/fastroute.tcl``). Tracks lie on the cells' own grid, 0.48 um
sites and 0.42 um tracks (``flow/tracks.tcl``), because the kit's stock tracks
miss it on every other layer and slowed detailed routing.

=========  ==========  =======  ==========================================  =======  ==========  ==============
Layer      Direction   Pitch    Use                                         Kept     Used, GRT   Wire, run 24
=========  ==========  =======  ==========================================  =======  ==========  ==============
Metal1     horizontal  0.42 um  cell pins, rails                            none     0           0
Metal2     vertical    0.48 um  signals, pin access, SRAM pins              35%      15.7%       586,342 um
Metal3     horizontal  0.42 um  signals, pin access                         50%      13.3%       1,069,031 um
Metal4     vertical    0.48 um  signals, SRAM supply pins                   85%      10.3%       672,278 um
Metal5     horizontal  0.42 um  signals, SRAM stripes, port pins            85%      7.46%       715,438 um
TopMetal1  vertical    2.28 um  ring, straps                                --       --          0
TopMetal2  horizontal  4.0 um   ring, straps, PHY analog supplies           --       --          0
=========  ==========  =======  ==========================================  =======  ==========  ==============

"Kept" is the share of each layer's tracks that global routing may use
(``flow/fastroute.tcl``). Metal2 and Metal3 carry the cells' pin access, so
they are derated most. "Used" is global routing's demand over that capacity in
run 24. Each port has one pin, on the Metal5 shape of its pad's outer pin
(``flow/pad_ring.tcl``), since the router's checker refused the port of two
pins on TopMetal2 that the flow's own command made (run 5,
``runs/001-first-route.rst``).

The routing check of run 24 finds no net above Metal5, no supply wire above
TopMetal2, no open among 41,633 signal nets and no rule violation, with
3,043,089 um of wire and 334,018 vias.

RTL freeze
==========

RTL freeze is declared on the RTL of commit 0c7652f. After freeze an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Six have been made:

=======  ===============================================  ==========================
Commit   Change                                           Reason
=======  ===============================================  ==========================
5d5bbca  the packer pads an overflowed frame to a whole   the slots run of 7b0fc04
         burst of the words the buffer kept               fails: a source stops for
                                                          good after one overflow
47e9631  the arbiter holds back one of three reads of     the switching run of
         one source in three rows                         64b7cca fails: a round of
                                                          59 cycles
ca0b826  decisions only in the closing line; a switch     review of the three-row
         to a source without a frame waits for the next   change, cases S1 to S4
         decision; the offset in use is taken at a        (design review); the
         complete mark; a writes-only round ends on a     frame_choice and rounds
         bank that no output reads                        runs fail on 665278c
8b105f5  reads of one source grouped by row; the first-   cases S6 and S7: the
         burst rule wins where the rules conflict         switching_shifted run
                                                          fails at 59 cycles, the
                                                          slots run at ROUND_MAX 58
d286cea  the command and mark take are copied at the      cases S8 and S9: runs saw
         core edge between clk_mem edges; a lone write    commands a memory cycle
         to the last read's bank waits one round          early; the switching run
                                                          then fails at 58
f92ce77  a read outside its source's lead row waits one   cases S10 and S11: the
         round for a partner that waits for room; a       slots_partner run fails
         round that grants nothing leaves the round       on d286cea at 59 cycles,
         before it unmeasured                             the slots run at
                                                          ROUND_MAX 58
=======  ===============================================  ==========================
