=========
Test plan
=========

The chip testbench (``tb/fsr_tb.sv``) drives ``fsr_chip`` at its pins only.
The PHY's behavioral model stands in for the macro, with a video generator on
each receive lane and a capture of each transmit lane. An SDRAM model, an SPI
host and three output checkers complete it. The bench has twelve runs, each
chosen by ``+test=NAME`` with its plusargs as listed in ``design.json``. A run passes when it
ends with ``BENCH PASS``.

Checks in every run
===================

These parts of the bench judge every run, whatever the run sets up.

=====================  ======================================================================
Part                   What it checks
=====================  ======================================================================
SDRAM model            the power-up wait and initialization sequence, the mode word, tRCD,
                       tRP (before ACTIVATE and before REFRESH), tRAS, tRC, tRRD, tWR, tRFC,
                       tMRD, bursts that cut each other, read and write data meeting on the
                       bus, a command to a closed bank, and 937 cycles at most between
                       refreshes
memory monitor         the ring invariant (no word written between the choice of its frame
                       and its read) and six back-to-back bursts at the pins within 56 cycles
output checkers        every line of each output against the source frame that it shows,
                       TRS words, black lines only where the run allows them, and the EDH
                       packet of every field, including its flags after a reset
=====================  ======================================================================

Runs
====

design.json lists twelve runs, the most that the sign-off bench takes. The
time is that of each run alone, one after another, at commit 3f4c460, on a
machine that also ran a layout and a sign-off (load average 4 to 5). The
twelve runs took 37.4 s together; sign-off's bench check, on the same
machine with less load, reported 47 s for its own runs of f92ce77, and notes
that over 40 s slows its gate-level and mutant checks. On the machine of the
release run (15 cores), sign-off's bench check simulated the runs of
6ff9f60 (frames 7 to 12 added to ``frame_choice``) for 26.1 s together, and
those of 54f1831 (frames 13 and 14 added) for 25.3 s, and with the RTL of
8a9d503 for 24.0 s (`Mutant check`_). The
time in the ``frame_choice`` row's brackets is that run alone on that
machine at 54f1831; it was 3.6 s at 6ff9f60. The release run (run 21,
fde6ccc) measured 25.0 s for the twelve runs in its bench check. On the
machine of run 26 (2.0 GHz, 15 cores), sign-off's bench check alone on
f01a00c measured 68 s for the twelve runs, 71.6 s within run 26 and 52 s in
the continuous-integration run of 48c93b7, above the 40 s target there. The target is the project's own, not a sign-off item, so it is not in
``signoff/pending``.
Its runs took, in the same order as the table: ``workload`` 3.1 s,
``repeat_drop`` 7.1 s, ``switching`` 7.1 s, ``edh`` 4.4 s, ``resets``
7.6 s, ``spi`` 2.7 s, ``short_frames`` 5.1 s, ``slots`` 8.0 s,
``slots_partner`` 8.0 s, ``rounds`` 3.5 s, ``test_mode`` 0.1 s and
``frame_choice`` 11.6 s. A profile of the ``workload`` run there (the bench
built as sign-off builds it, with the simulator's per-source function names,
sampled by perf) gives the chip's RTL 55% of the samples (the arbiter 12.7%,
the SRAM models 8.7%, the synchronizers 6.2%), the simulator's evaluation and
scheduling 44%, and the bench's own models (SDRAM, PHY, checkers) 2%. The
time follows the chip and the simulated time, so only shorter runs would
bring it under 40 s there, and the runs are what the mutant scores rest on.

On the machine of run 28 (2.2 GHz, 15 cores), the bench check of the release
run of 1.2 simulated the twelve runs for 34.0 s together, under the load of
the other checks, which meets the target there. The bench and the RTL are
those of run 26. Its runs took ``workload`` 1.2 s, ``repeat_drop`` 4.2 s,
``switching`` 2.9 s, ``edh`` 2.3 s, ``resets`` 4.8 s, ``spi`` 1.2 s,
``short_frames`` 3.0 s, ``slots`` 3.6 s, ``slots_partner`` 3.3 s,
``rounds`` 1.6 s, ``test_mode`` 0.04 s and ``frame_choice`` 5.9 s. The time
follows the machine, so the item is met on that machine and was missed on
the machine of run 26.

On the same machine, the bench check of run 31 (e9b3454) reported 42 s for
the twelve runs together, under the load of the other checks, which misses
the target. Its ``edh`` and ``resets`` runs are longer by the checks of the
port resets, the short lock pulses and the traffic after the chip reset. The
times in the table below are of earlier commits and were not measured
again.

Run 32 (cd1e852, the same RTL and chip bench) reported 42 s again, and the
continuous-integration run of cacf222 reported 50 s beside its other jobs.
Built as sign-off builds it and run one after another on the same machine,
with a layout running beside them, the twelve runs took 37.1 s for cd1e852
and 35.4 s for dda1ec5 (release 1.2), one pass each. Repeats of one run in
that session spread by up to a factor of two (``workload`` of cd1e852 from 1.1 to
2.3 s), so the load on the machine sets much of the figure. The ``resets``
run now simulates 6 ms where that of 1.2 simulated 3 ms.

Run 33 (56a0d1d, whose ``resets`` run also checks the lock interrupt bits)
reported 40.5 s for the twelve runs under the load of the other checks,
still over the target, and the continuous-integration run of the same
commit printed no run-time note, so it stayed within 40 s there.

================================  ===========================================================  ======
Run                               Set-up and checks                                            Time
================================  ===========================================================  ======
``workload``                      all six ports at full rate over a window of six lines: the   1.8 s
                                  slowest port's rate, ``ROUND_MAX`` with the refresh share,
                                  lines intact in the frame store, buffer flags, frame
                                  sequence
``repeat_drop``                   source 0 40% slow, source 1 9% fast, sources 1 and 2 at      5.5 s
                                  offset 2: repeats and drops fall only where the rates call
                                  for them
``switching +bring_up_reads=1``   switches at the switch word, to black and back, three        3.9 s
                                  outputs on one source, the lanes started one SPI read
                                  later: one frame decision per source and output frame,
                                  ``ROUND_MAX`` within 56 cycles, reads grouped by row
``edh``                           reference packets from the model, active and blanking        2.9 s
                                  errors counted per lane, the interrupt and its clear,
                                  packets with clear flags not compared, and no EDH error,
                                  overflow or underflow reported by a lane unlock or a lane
                                  and output disable after odd event counts
``resets``                        a 1 ns lane unlock in mid-frame between two clk_core edges   5.0 s
                                  (its ``RX_LOCK_LOST`` bit and ``irq`` set, the next frame
                                  stored and shown whole), lane unlock, lane disable,
                                  transmit unlock, a 4 ns transmit unlock between two
                                  clk_core edges while every output plays (``TX_LOCK_LOST``
                                  and ``irq`` set), output disable, an aborted SPI transaction, a chip reset in
                                  mid-traffic with a transaction right after it, then the
                                  SDRAM initialized again, traffic brought up on the cleared
                                  state and every output checked sample for sample through
                                  two black frames and a whole frame of each source
``spi``                           reset values, field masks, slot page decode, unused          1.7 s
                                  addresses, short and long transactions, ``SDRAM_READY``
                                  interrupt, counter clears, second reset
``short_frames``                  one frame a line short and one a line long: both rejected    3.4 s
                                  and counted, the next frame written over them
``slots +tx_lock_ns=290000``      one source on three outputs with output 2 behind, a lane     3.5 s
                                  that stops, the table reordered, lengthened and cut until
                                  two buffers overflow, and recovery; at this alignment a
                                  six-burst round is followed by rounds that grant nothing
                                  (design review, S11)
``slots_partner``                 the slots run at another alignment, at which output 2        3.9 s
``+tx_lock_ns=260000``            reads in another row than outputs 0 and 1 while output 1
                                  waits for room (design review, S10)
``rounds``                        a writes-only round followed by reads of one bank in         2.1 s
                                  another row, on each source in turn (design review, S3)
``test_mode``                     PHY inputs held, transmit data low and scan inputs           0.06 s
                                  undriven in capture and shift, chain ends, and operation
                                  again after a reset
``frame_choice``                  joins at offsets 1 and 2, switches to a source that never    3.8 s
                                  locked and to one with a single frame at offset 2 (outputs
                                  0, 1 and 2), ``OFFSET_TWO`` raised in receive reset, then    (3.9 s
                                  switches onto sources 0 and 2 while no output plays them,    with
                                  in frames of both parities: each output frame against the    frames
                                  rule's frame (design review, S1, S2, S4); last, a join in    7-14)
                                  the closing line whose decision binds the output already
                                  on the source, with the source's mark between the two
                                  decisions (`Decision flags`_)
================================  ===========================================================  ======

Unit benches
============

The unit benches in ``tb/unit`` drive one module or a small group at its own
ports, with stand-ins for the rest of the chip. ``make unit`` builds and runs
them in the two-state simulator that the chip bench uses, three seeds each
where the bench draws at random, and fails if any run fails; the same
benches also run in four states (``tools/README.rst``). Both read their
sources from ``tb/unit/sources.sh``. On 0f43b58 all passed in both, in
138 s and 7 s from an empty unit folder.

=========================  ======================================================================
Bench                      Checks
=========================  ======================================================================
``elastic_buffer_marks``,  words and marks through a buffer at slow, fast, equal and random
``elastic_buffer_plain``   rates on both clocks, overflow, resets of either side in mid-traffic,
                           ``wr_ready`` and ``rd_ready`` only while both sides are out of reset,
                           the peer reset terms, pulses of either term shorter than either
                           clock, the read side's outputs at 0 in reset, and a write in the
                           first ready cycle
``spi_registers``          every register's reset value, fields and outputs, the slot table
                           port, the interrupt and its clears, over the SPI pins
``test_mode``              every clock is ``clk_core`` in test mode and its own source
                           otherwise, ``clk_mem`` at half the core rate, resets and buffer
                           terms follow the pad in test mode, and the SRAM wrapper writes and
                           reads in operation and capture and stays idle in scan shift
``arbiter``                the arbiter and the SDRAM controller with buffer stand-ins over one
                           scenario: frame decisions and switches, black frames, the hold of a
                           port with a burst in flight, a one-cycle lane reset right after its
                           write burst is granted (every word of the next recorded frame
                           checked), round order rules, read latency, round
                           length (56 cycles at most), refresh gaps (937 cycles at most),
                           the buffer stand-ins' underflow and overflow, that the
                           command and mark take to the memory clock change only at the core
                           edges between clk_mem edges (`Round measure`_), and that the
                           arbiter never counts fewer bursts of a port in flight than the
                           controller holds, with some port at four, and ``OUTPUT_SRC``
                           written from one cycle before to the issue of the switch-word
                           burst's grant: the whole frame switches at the switch word or not
                           before the next one
``ingest_*``,              the ingest port, output timing and playout port of each standard:
``timing_*``,              packing, frame marks with a busy buffer, trimmed and broken frames,
``playout_*``,             EDH packets, TRS words, the closing line, black frames, the
``playout13_525``          packer and unpacker queues, a frame whose feed runs dry over its
                           end, a change of standard and geometry while the output is
                           disabled (timing), and 525-line frames of 13 lines whose last
                           packing group holds 4 samples (``playout13_525``)
=========================  ======================================================================

Up to 8a9d503 the arbiter bench changed some of its stimulus in the time
step of a clock edge, so the two simulators ordered those events
differently and its runs split from the first such change. One of those
changes was ``mem_phase``, which the bench set beside the clock edge: the
two-state simulator gave the arbiter its new value, so that the arbiter's
phase stood half a memory cycle off the chip's, where ``mem_phase`` is a
``clk_core`` register. On the RTL before 8a9d503 the bench failed in the
two-state runs and passed in the four-state ones, although the fault that
it found (design review, S12) was present in both.

Now ``mem_phase`` is a register of the bench's core clock, both clocks
change in one step, so that a register of either domain takes the other's
value from before the edge as in the layout, and every stimulus change
waits for a falling core edge. The two simulators then print the same
lines (492 rounds measured, the longest 51 cycles, longest refresh gap 906
cycles). With that timing the bench no longer failed on the RTL before
8a9d503, so it got a check of its own for S12: the bench counts each port's
bursts from the command that the controller takes to its done pulse, fails
where the arbiter's count is the smaller, and fails unless some port
reaches four bursts in flight (ingest 1 and output 2 do, after a closing
scenario in which the lanes run fast behind full rounds and then only two
lanes write). The RTL before 8a9d503, and the present RTL with its counts
cut to two bits, fail it in both simulators (the arbiter counts 0 bursts
of output 2 in flight while the controller holds 3, at memory cycle
44,882).

Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, of which the bench must catch 26 and 14. On the RTL and bench of
f92ce77 it caught 24 and 14: the draw moved with the arbiter's changes, and
two of its new mutants (30 and 31) survived. Survivor 30 then got a test: the
``frame_choice`` run of 3f4c460 switches output 0 too onto a source that has
no frame for it, and fails on a copy of the RTL with the mutant applied by
hand (buffer underflow at the refused switch). Survivor 31 got one next (see
`Decision flags`_): ``frame_choice`` switches outputs onto sources that no
output plays, in frames of both parities, and the sign-off mutant check on
the bench of 6ff9f60 caught 26 of 30 and 14 of 20. Survivor 99 got one
after that: ``frame_choice`` of 54f1831 ends with a join whose source's mark
falls between two decisions for one frame, and the check caught 26 of 30
and 15 of 20. On the RTL of 8a9d503, whose wider burst counts moved the
draw, it catches 27 of 30 and 15 of 20 (`Mutant check`_).

The sign-off check runs the chip bench only. The survivors that no chip run
can show were each applied by hand to a copy of the RTL (to the module, so
to every instance) and run in the unit benches (`Unit benches`_). The
table gives the survivors of the draw on 8a9d503 and the three mutants that
got a chip test; line numbers are those of that commit. The draw of run 31
(e9b3454) numbers 103 and 107 as 102 and 106, and adds survivor 109.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Place and change
     - Answer
   * - 16
     - ``clock_mux.sv`` 9: input ``A1`` of the lane 0 receive clock mux
       inverted
     - test mode only, no pin of the chip shows it (see `Test mode`_); the
       ``test_mode`` unit bench fails on it (``clk_rx[0]`` is not the core
       clock in test mode)
   * - 18
     - ``sram_2p_512x32.sv`` 24: ``shift`` stuck at 0 in the read enable of
       playout buffer 2
     - test mode only; the ``test_mode`` unit bench fails on it (SRAM
       output changed in scan shift)
   * - 23
     - ``calendar_arbiter.sv`` 437: ``!order_previous_valid_q`` stuck at 1 in
       the first-burst term of a round without writes
     - equivalent (see `First burst of a reads-only round`_)
   * - 30
     - ``calendar_arbiter.sv`` 1207 of f92ce77: the engine's write for port 0
       never updates ``switch_refused_q[0]``
     - caught by hand by ``frame_choice`` of 3f4c460 (see above)
   * - 31
     - ``decision_made_q[0]`` of the netlist that the check reads (source 2
       of the RTL), its parity 1 flag inverted where a parity event clears
       the other parity's flags
     - caught by ``frame_choice`` (see `Decision flags`_)
   * - 90
     - ``calendar_arbiter.sv`` 898: the memory clock stage copies
       ``cmd_measure_q`` in the wrong core cycle
     - no chip run shows it; the ``arbiter`` unit bench fails on it in both
       simulators (the flag changes at a clk_mem rising edge; see
       `Round measure`_)
   * - 92
     - ``sdram_controller.sv`` 263: ``act_wait_q[b] != 3'd0`` stuck at 0 in
       ``banks_rested``
     - equivalent (see `Refresh after PRECHARGE ALL`_)
   * - 94
     - ``elastic_buffer.sv`` 107: ``rd_running_q`` of playout buffer 1 never
       reset
     - no pin of the chip shows it (see `Read side of a playout buffer`_);
       the elastic buffer unit bench fails on it in three of its six runs
       (write side ready while a side is in reset)
   * - 99
     - ``calendar_arbiter.sv`` 1080: ``parity_event`` stuck at 1 where the
       engine clears the decision flags
     - caught by ``frame_choice`` (see `Decision flags`_)
   * - 103
     - ``sample_packer.sv`` 265: ``mark_pending && !buf_mark_busy`` stuck at 1
       for ``buf_mark`` of ingest port 1
     - no pin of the chip shows it (see `Late frame mark`_); the ingest unit
       benches of both standards fail on it (15 marks where 14 were due)
   * - 107
     - ``sram_2p_512x32.sv`` 22: ``scan_en`` stuck at 1 in the shift term of
       ingest buffer 2
     - test mode only; the ``test_mode`` unit bench fails on it (words
       written in capture read back wrong)
   * - 109
     - ``elastic_buffer.sv`` 322 of e9b3454: ``mark_complete_q`` of ingest
       buffer 2 never reset
     - no pin of the chip shows it (see `Mark status`_); the elastic buffer
       unit bench fails on it in its three runs with marks in both
       simulators (``rd_mark_complete`` not cleared in reset)

Port busy
---------

This was mutant 7 of the draw before 8a9d503, which widened the counts; the
draw on 8a9d503 no longer holds it, and the argument holds for the wider
counts. The arbiter holds a port in reset while ``port_busy`` is set or its own count
of bursts in flight is not zero. That count rises when the burst is issued,
before the controller queues it, and falls on ``cmd_done``, which the
controller registers one memory cycle after ``done_port``. The mutant keeps
``port_busy[3]`` set for one memory cycle after the last burst of playout
port 0 ends, which is exactly the cycle in which the count still holds the
port. At every edge where the arbiter samples them, the OR of the two is
unchanged. Nothing else reads ``port_busy[3]``, because the mark take reads
only the write ports' bits.

First burst of a reads-only round
---------------------------------

In a round without writes, the first read should go to a bank other than that
of the round before's last burst, where the round reads more than one source.
The mutant changes that term only in ``combination_fallback``, the set that
the arbiter uses where ``combination_ok`` is empty; ``combination_ok`` keeps
the term. In a round without writes the last-burst term is 1, so
``combination_fallback`` equals ``combination_ok`` entry for entry: it is
used only where both are empty, and then the arbiter takes the lowest entry
of ``combination_any``. Under the mutant ``combination_fallback`` becomes
``combination_any`` itself in such a round, so where ``combination_ok`` is
empty its lowest entry is the one the arbiter takes anyway, and where it is
not, neither is used. The lead source and write order are the same in every
case, so the mutant is equivalent. This argument was read from the RTL
(``calendar_arbiter.sv``, the combination sets and the choice of the lead
source); the sign-off check's prover did not settle it. Earlier, the mutant,
applied by hand to a copy of the RTL of 3f4c460, passed workload, switching,
rounds, repeat_drop, short_frames and slots at four transmit lock times,
which agrees with it.

Decision flags
--------------

``decision_made_q[s][f]`` tells a port that asks for source s at parity f
that another port has already decided it, so that both play one frame. Both
mutants change when the flag is cleared. 99 clears the next parity's flags
in every idle cycle of the engine. 31 inverts one source's parity 1 flag at
each parity event that clears parity 0. The check names it
``decision_made_q[0]``, bit 0 of 2: in the netlist that it reads, that is
the flag of RTL source 2 at parity 1, found by printing the netlist's flag
registers against the engine's decisions in a debug copy of the bench (not
committed). A first test, written for source 0, did not catch it.

Where 31 sets the flag falsely, a port that switches onto source 2 in a
frame of parity 1 that no port plays from source 2 reuses the decision kept
from two frames before. A switch takes its frame after the output frame has
started: the fetch reaches the switch word about 14 us after the frame start
in the bench's geometry, after the engine has seen the new parity. The
``frame_choice`` run therefore leaves source 0 at frame 6 and source 2 at
frame 7, and switches onto each while unused in two frames, one of each
parity (source 0 in frames 7 and 10, source 2 in frames 8 and 11), checking
the frame each switch takes against the rule at the switch word. The draw's
mutant 31 fails it at frame 8 (output 1 shows source 2 frame 1 from the
switch point, where the rule gives frame 3). The same run failed on copies of
the RTL with source 0's flag of either parity inverted by hand.

Where the flag is lost, as under 99, the second port decides again, which
gives the same frame unless a complete mark falls between the two decisions.
The end-of-frame decisions of two active outputs on one source came within
100 ns of each other in the runs traced, but a port with no fetch asks at
the start of the closing line, and an active port only when its fetch ends,
which was 2.5 to 3.6 us into that line in a debug copy of the bench and RTL
(not committed) that printed the engine's decisions and the marks. A mark
came 0.7 to 1.7 us after the frame's last sample on the wire.

The ``frame_choice`` run therefore ends with a join aimed at that gap.
Output 2 goes to black after frame 12 and onto source 1 in frame 13, while
output 0 plays source 1 on. Lane 1 relocks in a phase whose next whole frame
ends 200 ns into the closing line before frame 14 (the run fails if it does
not). Output 2's join decides at the start of that line, before the frame's
mark, and output 0 must reuse that decision: both show in frame 14 the frame
chosen before the mark. In the debug copy the mark came 1.95 us into the
line, between the join's decision (0.03 us) and output 0's (3.57 us), on
the RTL of f92ce77 and again on that of 8a9d503. The
run fails on a copy of the RTL with mutant 99 applied by hand (output 0
shows source 1 frame 12, where the join chose frame 11), and the sign-off
mutant check catches 99 with it. The aim rests on the mark's latency,
which the pins do not show: a change that moves the mark past output 0's
decision would leave the run passing without testing the case, so the
window is to be measured again after any change to the arbiter or the
packer.

Round measure
-------------

The memory clock stage copies the arbiter's command and its measure flag at
the core edge between two clk_mem edges (design review, S8). The mutant
copies ``cmd_measure_q`` at the other core edge, the one at which clk_mem
rises and at which the arbiter sets ``cmd_measure_q``. There the copy takes
the value from before that edge, and takes the new one only at the next
clk_mem edge. In a zero-delay simulation clk_mem rises after every core
register has taken its new value, so the controller then loads the new
copy, as it does in the unmutated design one core cycle after the copy. The
controller therefore sees the same flag with the same command in every
chip run, and ``ROUND_MAX`` is the same. In the layout the controller would
take the stale copy.

The ``arbiter`` unit bench clocks both domains in one time step, with
``mem_phase`` a core register, so that its controller takes the values from
before the edge, as in the layout. It samples the command and mark take in
each core cycle that ends at a clk_mem rising edge and in the one after, and
fails on any change between the two. On the RTL it checks 284,265 edges and
sees 40,102 changes between them, all at the other edges. With the mutant
applied by hand (the flag copied only in ``mem_phase`` cycles), it failed in
both simulators with 984 errors, the first at memory cycle 46,353.

The bench's figures were the same with and without the mutant (492 rounds
measured, the longest 51 cycles): the controller takes a stale flag only in
the first cycle in which a command is offered, and in these runs every
command that carries the flag, and the one after it, waited at least one
cycle for the controller's queue. Whether some state takes such a command in
its first cycle has not been shown either way, so the only test that kills
the mutant is the check of the stage's timing rule.

Refresh after PRECHARGE ALL
---------------------------

The mutant drops one bank's ``act_wait_q`` from the condition that lets
AUTO REFRESH follow PRECHARGE ALL after tRP. The SDRAM model checks that
spacing, so an early REFRESH would fail any run. None can occur. Every
ACTIVATE and single-bank PRECHARGE serves the burst at the head of the queue,
which then reads or writes that bank, and its precharge wait (7 or 11
cycles) outlasts the activate wait. PRECHARGE ALL waits for every precharge
wait to end, so it finds every ``act_wait_q`` at zero and loads them all with
the same value, after which they fall together. While a refresh is at the
head of the queue, one bank's ``act_wait_q`` is therefore never the only one
above zero.

Read side of a playout buffer
-----------------------------

Either side's reset term resets both sides of a playout buffer. ``rd_ready`` is
``rd_running_q`` ANDed with the synchronized write-side flag, which rises two
read clock edges after the reset ends, later than ``rd_running_q`` would, so
the read side is unchanged. The mutant changes only the write side's view,
which can become ready up to about two transmit clock cycles before the read
side leaves reset. A read burst for the port in that time would need a fetch,
and an output or transmit reset clears the port's fetch, which starts again
only at an output frame start after the reset. No run grants a read burst
that early, and no check can bound the first grant that closely from the
pins.

Late frame mark
---------------

When a frame ends while the previous mark is still pending, the packer posts
a late mark with ``complete`` clear once the buffer takes the pending one.
The mutant also raises ``buf_mark`` at once, while the buffer still reports
busy. The buffer ignores a mark while busy, so the chip behaves the same
unless the pending mark is taken in exactly that cycle, and no chip run was
seen to meet it. The ingest unit benches' buffer stand-in records every mark
pulse, busy or not, and both fail on the mutant with one mark more than the
frames sent.

Mark status
-----------

``mark_complete_q`` is written by every accepted mark, and the read side
reads it only while ``rd_mark_valid`` is set. That flag needs a mark toggle
that differs from the take toggle, and both toggles and the synchronizer
between them are reset with the buffer. A reset of either side resets the
other at once through its peer term, so no side can see the other's toggle
fall alone. After any reset a mark must be accepted, which writes
``mark_complete_q``, before the flag can rise, so the arbiter never reads a
flag left from before the reset. The elastic buffer unit bench checks the
read side's outputs while their side is in reset (``rd_level``,
``rd_mark_valid`` and ``rd_mark_complete`` at 0), which the mutant fails.

Test mode
---------

In test mode every register clock is ``clk_core`` and the data pads carry
scan data, whose chain ends the RTL ties low. Mutants 16, 18 and 107 change
only test mode: the clock edge of lane 0's registers, or the SRAM enables of
one buffer in scan shift or capture. What they change stays in registers and
SRAM words of the lanes and buffers. In test mode the SDRAM is out of use
(specification, section Test), the data outputs carry the tied chain ends,
``spi_miso`` stays low after the first 56 cycles and the PHY's inputs are
held, so no pin of the RTL shows these registers. The ``test_mode`` run
checks what test mode does show at the pins. At the chip's pins the terms
can be seen only through stitched scan chains, which the RTL does not have.
The ``test_mode`` unit bench checks them at the ports of the clock and reset
block and of the SRAM wrapper, and fails on each of the three.

Mutant check
------------

The sign-off mutant check (``signoff run --only bench,coverage,mutants``,
eight jobs) on 8a9d503 took 391 s (coverage 86 s before it, 98.8% of lines
and 97.9% of branches); its runs together simulated for 24.0 s on this
machine. The draw over all modules moved with the counts that 8a9d503
widened: three mutants were replaced as proved equivalent.

=============================  ========  ======  =======  ========
Draw                           Mutants   Caught  54f1831  Required
=============================  ========  ======  =======  ========
all modules                    30        27      26       26
control logic                  20        15      15       14
=============================  ========  ======  =======  ========

Its survivors are the eight in the table above other than 30, 31 and 99. Of
them, 23 and 92 are argued equivalent, and the unit benches catch the other
six (90 by the ``arbiter`` bench's check of the memory clock stage, added
after that check ran).
