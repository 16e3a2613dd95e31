=======================
Models of the protocols
=======================

Two protocols that carry the frame store are model-checked: the frame
ownership protocol between the ingest writers, the arbiter's records and the
playout fetches, and the round scheduler of the arbiter and the SDRAM
controller. Both are Murphi models checked with rumur (``make model``, outside
CI). The Python reference model gives the testbench its expected data.
Figures below were measured with four threads on the project machine.

Frame ownership
===============

The model (``model/frame_ownership.m``) follows the specification's sections
Frames and records, Frame selection, Switching and Resets. Time and ring
space are counted in units of a tenth of a frame. A frame is 10 units and the
ring is 31 units, so the ring holds 3.1 frames as it does in the chip (2^20
words against 337,504). One ingest writer feeds source 0 through its elastic
buffer, and two playout readers fetch from it. Source 1 is kept as a record
flag and a decision only, so that a switch between two sources can be made
without a second ring.

- Complete frames are exactly 10 units long and rejected or abandoned frames
  are written over, so the ring place of a recorded frame follows from its
  age in complete marks. The model keeps ages, not addresses.
- The input delivers normal, short and long frames, and receive resets at any
  time. Input and output advance a unit in turn, and the phase between them
  changes through short and long frames and transmit resets.
- A reader fetches each unit in its own output unit and reaches the end of a
  frame in the closing unit. Decisions in the closing unit are taken after
  the unit's input and after the arbiter has taken the buffered message,
  because the closing line is the last line of that unit.
- A port with no fetch under way asks for its decision in the closing unit.
- The switch word lies in unit 1.
- ``OUTPUT_SRC`` and ``OFFSET_TWO`` may be written at any time, so each rule
  that reads them takes any value. The offset in use is loaded at each
  complete mark.

=======================================  ==================================================
Property                                 Assertion
=======================================  ==================================================
ownership                                no unit of a chosen frame is written before the
                                         reader has fetched it
complete frames                          a reused decision's frame is not written since it
                                         was chosen (from the switch unit on, for a switch)
order                                    no reader plays a frame of a source older than one
                                         it already played from that source
one decision per output frame            a reused decision was made for the reader's own
                                         output frame (ghost frame counter)
no underflow at a switch                 a fetch with data keeps data after the switch word
no data in a black frame                 a reader that sends a black frame fetches nothing
messages                                 no data unit beyond the frame length, and no
                                         complete mark after a frame of the wrong length
=======================================  ==================================================

Each old rule is kept behind a constant, and ``make model`` runs the rules of
the specification. Results, with four threads:

==========================================  ============  ========  ==================================
Configuration                               States        Time      Result
==========================================  ============  ========  ==================================
as committed                                8,227,696     22 s      no error
``CLOSING_LINE_DECISIONS`` 0 (old rule)     12,101,767    31 s      unit written since its frame was
                                                                    chosen
``OFFSET_AT_MARK`` 0 (old rule)             3,699,536     10 s      frame order went backwards
``SWITCH_NEEDS_FRAME`` 0 (old rule)         1,836         0 s       fetch stopped in mid-frame
``SWITCH_NEEDS_DATA`` 0                     1,217         0 s       data fetched in a black frame
``CLEAR_STALE_DECISIONS`` 0                 900,859       2 s       decision reused from another
                                                                    output frame
``RING_UNITS`` 30 (3.0 frames)              --            5 s       unit written since its frame was
                                                                    chosen
no stale clear and no frame-counter check   --            47 s      chosen frame is no longer whole
==========================================  ============  ========  ==================================

The ring of 3.0 frames fails and the ring of 3.1 passes, so the model has the
chip's margin of a tenth of a frame and no more.

What it leaves out:

- Source 1 has no ring. Its ownership is that of source 0.
- A unit is 62 lines, so the model cannot place a decision inside the
  closing line. It places it at the end of the closing unit. The buffers'
  jitter (about 1,000 words) is not modeled, against a margin of 36,064
  words that the testbench's ring assertion checks.
- The input never drifts inside a frame. Frame rates differ only through
  short and long frames and resets.
- A reset pulse shorter than the synchronizer into clk_core is not modeled.

Findings
--------

**A starting port decides one frame early (case A).** With the old rule a
port that starts asks at the output frame start. Shortest trace: offset 2,
two complete frames recorded, a transmit reset released just before an
output frame start, with an input frame completing right after it. Output 0
asks at the frame start and takes ``complete[1]``. The next mark makes that
frame three marks old, and the writer enters it 0.2 frame later, a whole
frame before output 0 fetches it. Other outputs reuse the decision at the
end of the frame, so they read it too. With decisions in the closing line the
model passes.

- Bench scenario: full-length frames are not needed. Source 0 at offset 2,
  output 0 enabled in mid-frame while output 1 plays source 0, and an input
  frame completes between the output frame start and the closing line. Both
  outputs must play the frame that ``complete[1]`` names in the closing line,
  not the one it named at the frame start. With 625-line frames the ring
  assertion also fails on the old rule.

**Raising the offset during a receive reset steps back (case C).** Shortest
trace: lane 0 records two frames and enters receive reset, output 1 switches
to source 0 and plays ``complete[0]`` (frame j), and ``OFFSET_TWO[0]`` is set.
At the next closing line the old rule takes ``complete[1]``, frame j-1. With
the offset loaded at the complete mark the reader keeps repeating frame j.

- Bench scenario: lane 0 in receive reset with output 0 repeating frame j at
  offset 1. Set ``OFFSET_TWO[0]`` and check that frame j is still played. Then
  release the lane and check that the first new frame is repeated once.

**A switch to a source with no frame stops the fetch (case B).** Shortest
trace: output 0 plays source 1, source 0 has no complete frame, and
``OUTPUT_SRC`` selects source 0. At the switch word the old rule adopts the
empty decision and the fetch stops in mid-frame. With rule B the fetch stays
on source 1 to the end of the frame.

- Bench scenario: output 0 on source 1, lane 0 never locked, ``OUTPUT_SRC``
  set to 0 during a frame. No ``PLAYOUT_UNDERFLOW`` may be raised. The output
  plays source 1 to the frame end and black from the next frame start.

**A port in a black frame may switch into data.** A port whose source has no
record sends a black frame. If ``OUTPUT_SRC`` selects a source with a frame,
the switch word would start data in the middle of that black frame. The
specification does not say what happens. The model takes the new source at
the next frame decision, as for a switch from black.

- Bench scenario: output 0 on source 0 with lane 0 never locked (black),
  ``OUTPUT_SRC`` set to source 1 during a frame. The frame stays black and
  source 1 starts at the next output frame start.

Decisions taken where the specification is silent:

- A port that becomes ready in the closing line may still ask in it, or wait
  for the next one. The model allows both.
- A decision that finds no valid record is shared like any other, so every
  output on the source sends black for that frame.
- The input keeps running during a transmit reset, and after its release the
  output timing starts in the closing line.
- The black-frame switch above.

Round scheduler
===============

The model (``model/round_scheduler.m``) runs the controller cycle by cycle
with the specification's timings (The memory round, SDRAM controller). It
holds the bank table (open row and the ages of the last activate, precharge
and column command of each bank), the data bus, and the queue of bursts that
the arbiter hands over a round at a time. The controller issues at most one
command a cycle. It serves the head of the queue and precharges and
activates the head's bank while the previous burst still moves data. When the
head is in the same bank and another row, the timing rules make it wait out
tWR or the read burst, tRP and tRCD. Refresh goes before a round's bursts,
with a precharge of all banks, tRP, AUTO REFRESH and tRFC.

At each round boundary the model chooses which of the six ports are ready,
the row each read falls in, and every write order and read order that meets
the ordering rule. Each run keeps one assignment of outputs to sources: one
source on all outputs, two outputs on one source, or three sources (banks are
interchangeable, and a switch is rare next to rounds). A separate set of
assertions checks every command against the SDRAM rules (tRCD, tRP, tRAS,
tRC, tWR, tRFC, read bursts not cut by a precharge, no overlap on the data bus
and one idle cycle from read data to write data).

Reads now take any of three rows, beside the write row of their bank. When
all three reads of a round are of one source in three rows, one of them waits
a round. The model lets any of the three wait, because it keeps no buffer
levels. A round without reads ends with a write to a bank that no output
reads, where the other ordering rules allow it (``UNREAD_BANK_LAST``). A round
of writes alone and the round of reads after it are checked as one round at
the pins: with six bursts and no refresh between them they must fit 56
cycles. Refresh falls due 840 cycles after the previous AUTO REFRESH, and the
model asserts that AUTO REFRESH commands stay within 937 cycles.

============================================  ===================================
Check                                         Result
============================================  ===================================
SDRAM timing on every command                 holds
longest round without refresh                 56 cycles
longest round with a refresh after it         62 cycles
writes round and reads round, six bursts      at most 56 cycles
AUTO REFRESH interval (840 plus the wait)     at most 937 cycles
no deadlock, every ready port granted         holds
states, time, memory                          11,364,628, 48 s, 0.76 GB
============================================  ===================================

With ``UNREAD_BANK_LAST`` 0 the model fails after 11,157,942 states (47 s):
a writes-only round that ends with W0 (29 cycles) and a reads-only round of
three reads of bank 0 in another row together exceed 56 cycles. The bounds
of 56 and 62 cycles were not lowered again in this model, and the refresh
limit was not run with a longer interval.

A round is measured from its first column command to the next round's first
column command, so a row change at the boundary and a refresh count against
the round before them. The first round after reset is measured from its
first column command.

What it leaves out:

- One source on every output. With two outputs on one source as well, the
  model passed 59 million states in five minutes without finishing, so
  that assignment and the one of three sources are not checked by this
  version. They have fewer reads of one bank than the assignment kept.
- Rows are symbols and each round takes any rows, so the model allows row
  sequences that the fetches cannot make. A writer crossing a row boundary
  is not modeled.
- The slot table is its reset content. Only the set of ready ports matters.
- Refresh falls due right after a round is planned, where it waits longest.
  The 840-cycle timer is not counted, and the average over a refresh period
  is not checked.
- Initialization and the clk_core to clk_mem crossing are not modeled.

Findings
--------

**Reads of one source in two rows can change row twice a round.** With three
outputs on source 0, two a row behind the third, an order of reads that
puts the lagging row first in one round and then starts the next round in it
again changes row inside the round and again at the boundary. The model found
a 56-cycle round of this kind with a reads-only round after it. Counted by
hand, a full round in this state reaches 59 cycles, above the 56 that keep every
port fed.

- Specification change (Rounds): within a source, reads of the row that the
  source's last read used go first. The committed model does this.
- Bench scenario: all outputs on source 0, output 2 enabled a few bursts
  after outputs 0 and 1 so that its fetch leads theirs across a row boundary,
  with lanes 1 and 2 idle. ``ROUND_MAX`` must stay at or below 56.

**A reads-only round may start in the bank of the last read.** The write-order
rule names writes only. In a round without writes the model chose read
orders whose first read hit the previous round's last bank in another row,
when another order avoided it.

- Specification change (Rounds): the first burst of a round, write or read,
  is in another bank than the previous round's last read whenever an order
  allows it.
- Bench scenario: outputs 0 and 1 on source 0 and output 2 on source 2, with
  every ingest lane idle for a few rounds.

**The refresh interval can exceed 937 cycles with tREFI 900.** Refresh that
falls due just after a round is planned waits for that whole round, the next
boundary and the precharge of all banks, 61 to 64 cycles. The model rejects
a refresh due 900 cycles after the previous one and accepts one due after
873.

- Specification change (SDRAM controller): refresh falls due 840 cycles after
  the previous AUTO REFRESH command, 33 cycles inside the 873 that the model
  accepts. The specification derives it, and the RTL and the committed model
  use it.
- Bench scenario: the full-rate run measures the interval between AUTO
  REFRESH commands at the SDRAM model and fails above 937 cycles.

**Reads of one source can fall in three rows.** The model's two rows per
source held for outputs that play one frame, but not for an output that comes
back from black onto a source that two others play. It fills its buffer from
the start of the next frame while the other two fetch the current one, and
when those two straddle a row boundary the round holds reads in three rows of
one bank. The switching run, with all three outputs on source 2, measured a
round of six back-to-back bursts at 59 cycles.

- Specification change (Rounds): when all three reads of a round are of one
  source and in three rows, the read of the port whose buffer holds the most
  words waits for the next round. The switching run then reads a
  ``ROUND_MAX`` of 55 cycles.
- Bench scenario: the switching run, which checks ``ROUND_MAX`` at its end
  and every six-burst round at the pins.

**A writes-only round may end in the bank that the next reads use (case E).**
Without ``UNREAD_BANK_LAST`` the model takes W1 W2 W0 for a round without
reads, and the reads-only round after it starts with a row change in bank 0.
The pair then exceeds 56 cycles, and ``ROUND_MAX`` does not see it, because
neither round has six bursts.

- Bench scenario: all outputs on source 0, lanes 0 to 2 ready in one round
  while no output is, then three reads of source 0 with the outputs
  straddling a row. The bench checks six bursts between two writes that
  follow reads at the pins, at most 56 cycles.

**Refresh at 840 cycles.** The longest wait from refresh due to AUTO REFRESH
stays within 97 cycles, so the interval stays within 937.

- Bench scenario: every run measures the interval between AUTO REFRESH
  commands at the SDRAM model and fails above 937 cycles.

Review finding 1 (no write in a round and one source on three outputs) is
among the cases the model covers. The forced row change stays within the
56-cycle round.

Decisions taken: the two ordering rules above, and that the model accepts
any order meeting them, so the arbiter may use any such choice.

Reference model
===============

The Python model (``model/fsr_model.py``, standard library only) holds the
test picture, packing and padding, the frame store with its records, rewind,
frame selection with offset 1 or 2, repeat, drop and the shared decision per
source and output frame, unpacking, TRS and EDH regeneration and black frames.
``model/make_vectors.py`` writes the testbench's vectors into ``tests/cases``
(``make model-vectors``), whose README gives the bench geometry.
``make model-test`` runs 25 self-tests in under a second. With the bits of
each sample packed in reverse order, four of them fail.

Decisions taken where the specification is silent:

- The EDH CRC is the usual right-shifting form of x^16 + x^12 + x^5 + 1: each
  sample bit, least significant first, is XORed with bit 0 of the register,
  the register shifts right, and 0x8408 is XORed in when that XOR is 1. Bit 0
  of the register is CRC bit 0 in the packet. On 8-bit data it gives 0x2189 for
  "123456789" (CRC-16/KERMIT), which the self-test checks.
- A black frame is 0x200 on even samples and 0x040 on odd samples outside its
  timing references and EDH packets, the same as the picture's blanking.
- After a playout reset, every EDH packet of a field that began before the
  port left reset goes out with both valid flags clear, and its CRC words are
  free.
