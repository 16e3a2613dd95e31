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
Frames and records, Frame selection, Switching and Resets. A frame is two
abstract slots and the ring is nine slots, and the switch word is the start of
the second slot. One ingest writer feeds the ring through its elastic buffer,
and two playout readers fetch from it. Switching is between the source and
black.

- The input delivers normal frames, short frames (a frame start before the
  last slot) and long frames (slots beyond the frame, not written). Any number
  of bad frames may follow each other.
- Data and frame marks cross the ingest buffer as messages in order, so the
  arbiter sees every word of a frame before its mark.
- The arbiter keeps ``write_address``, ``frame_start`` and ``complete[0..1]``,
  records complete marks and rewinds on incomplete ones.
- A receive reset stops the ingest port at once. The arbiter may still take
  buffered messages until it sees the reset, then rewinds the abandoned frame
  and flushes the buffer, and the port restarts at the next frame start.
- A transmit reset clears every fetch and every frame decision. A port reset
  (``OUTPUT_EN`` low) clears its own fetch.
- Each source has one decision with the frame parity of the output frame it
  was made for. A reader reuses it when the parity matches and makes it
  otherwise, at the end of a frame or at the switch word.
- Input and output slots alternate with at most one slot of lead either way.
  Frame rates therefore drift only through short and long frames and this
  jitter, which is enough to give repeat and drop.

The model checks these properties. A message that a state does not expect
fails an assertion in the arbiter, and rumur reports deadlock.

=======================================  ==================================================
Property                                 Assertion
=======================================  ==================================================
ownership                                a slot read was not written since its frame was
                                         chosen
complete frames                          a chosen frame was not written since its mark
order                                    a new decision never picks a frame older than the
                                         last one (an equal one is a repeat)
one decision per output frame            a reused decision was made for the reader's own
                                         output frame (ghost frame counter)
messages                                 no data word beyond the frame length, and no
                                         complete mark after a frame of the wrong length
=======================================  ==================================================

Results:

==========================================  ============  ========  ==============================
Configuration                               States        Time      Result
==========================================  ============  ========  ==============================
as committed                                2,891,568     9 s       no error
parity rule alone (no stale clear)          88,706        0.4 s     decision reused from another
                                                                    output frame
``OFFSET_TWO`` written while playing        778,719       3 s       frame order went backwards
no rewind on an incomplete mark (mutant)    7,851,648     26 s      chosen frame no longer whole
no rewind on a receive reset (mutant)       16,375,023    55 s      chosen frame no longer whole
==========================================  ============  ========  ==============================

What it leaves out:

- One source. Two sources with all faults took more than 64 million states in
  five minutes without finishing. Sources share nothing but the decision rule,
  which is per source, and a reader switching from black to the source meets
  the same decision as one switching from another source.
- The ring has three frames and three slots, against 3.1 frames in the chip.
  At slot granularity the jitter (a slot of input lead, a buffered message, a
  slot of skew between readers) is half a frame, and with seven or eight slots
  the model overruns a chosen frame for that reason alone. In the chip the
  margin is 36,064 words against about 1,000 words of buffered data, so the
  specification's invariant holds with room. The model checks the protocol,
  and the testbench checks the margin.
- Words, bursts, padding and the memory round are abstracted to slots.
- The offset changes only at reset (see the finding below).
- A reset pulse shorter than the synchronizer into clk_core is not modeled.
  The arbiter always sees a receive reset.

Findings
--------

**A stale decision is reused after a frame without it.** The frame parity
only tells two successive output frames apart. When no output fetches a source
for one output frame, its decision from the frame before still carries the
current parity, and the next output to reach the source reuses a choice two
frames old. The shortest trace: output 1 on source 0 makes the decision for
frame k, output 1 is disabled, output 0 is off for frame k+1 and is enabled
again for frame k+2, and it reuses the decision of frame k. With offset 2 the
frame chosen then is four frames behind the writer, and the ring holds 3.1.

- Specification change (Frame selection): at each output frame start the
  arbiter clears every source's decision whose parity is not the new frame's.
  A decision for the next frame can only be made during the last fetch
  before that frame starts, so none is lost. The committed model does this
  and passes.
- Bench scenario: output 0 plays source 0 alone. At the switch word of output
  frame k it is switched to source 1, and at the switch word of frame k+2 back
  to source 0, with a new input frame completed in between. From the switch
  word of frame k+2 on, the output must show the frame that
  ``complete[offset - 1]`` names at that moment. A second run disables output
  0 for exactly one frame instead of switching it.

**Raising the offset while a source plays steps back one frame.** If no frame
completes between two decisions and ``OFFSET_TWO`` rises in between, the new
decision takes ``complete[1]``, which is older than the frame just played.

- Specification change (Frame selection, or the register table): either
  ``OFFSETS`` is static configuration while an output plays the source, as the
  geometry is, or the first decision after a raise repeats the last frame
  instead. The first is chosen, since it costs no logic.
- Bench scenario: source 0 on output 0 at offset 1, ``OFFSET_TWO[0]`` set
  between two output frame starts with no input frame completing between
  them. The output shows the previous frame once under the present wording.

Decisions taken where the specification is silent:

- A port that starts (after a transmit reset or ``OUTPUT_EN``) chooses its
  first frame when its fetch reaches the first word of the next output frame,
  with ``OUTPUT_SRC`` as it stands then.
- A decision that finds no valid record is shared like any other, so every
  output on the source sends black for that frame.
- The input keeps running during a transmit reset.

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

============================================  ===================================
Check                                         Result
============================================  ===================================
SDRAM timing on every command                 holds
longest round without refresh                 56 cycles (55 fails)
longest round with a refresh after it         59 to 62 cycles (62 holds, 58 fails)
wait from refresh due to AUTO REFRESH         61 to 64 cycles (due after 873 holds,
                                              after 877 and 900 fail)
no deadlock, every ready port granted         holds
states, time, memory                          50,478,027, 244 s, 4.3 GB
============================================  ===================================

A round is measured from its first column command to the next round's first
column command, so a row change at the boundary and a refresh count against
the round before them. Refresh falls due at most once in 16 rounds.

The model bounds every round. It does not check the average. If every round
of a refresh period took the longest time found, the average would be
(15 x 56 + 62) / 16 = 56.4 cycles, just above the 56-cycle target. The long
rounds need a row change that no order avoids. That happens only while the
outputs of one source straddle a row boundary (a few rounds in every 32), or
when the next round lacks bursts (a port with nothing to move). The
sustained average is therefore expected to stay near the specification's 51.6 cycles. The
full-rate bench run measures it (``ROUND_MAX`` and the port rate), and that
run is the check of the average.

What it leaves out:

- Rows are symbols. A write is never in a row that a read uses, and the
  granted reads of one source fall in at most two rows, because the arbiter
  holds back one of three reads of one source in three rows (Rounds, in the
  specification). A writer crossing a row boundary is not modeled, and the
  look-ahead hides it in the same way as a read's row change.
- The slot table is its reset content. A port named twice is granted once, and
  the order of entries has no effect, so only the set of ready ports matters.
- Refresh falls due right after a round is planned, where it waits longest.
  Its frequency does not change any round's length, so the 900-cycle timer is
  not counted, and the average over a refresh period is not checked.
- The bounds were found by rerunning the model with one bound lowered. The
  committed model holds the tight ones.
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

- Specification change (SDRAM controller): the refresh timer runs 870 cycles
  from the previous AUTO REFRESH command. The budget's refresh share grows by
  about 3%, which is less than 0.03 cycles a round. The committed model uses
  870.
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
- The first EDH packet after a playout reset carries zero CRCs with both valid
  flags clear.
