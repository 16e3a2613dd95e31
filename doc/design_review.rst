=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each looked for one kind of
failure (ordinary operation; limits, errors and mode changes; budgets), worked
concrete cases and recomputed the budgets against the kit's Liberty and LEF
files. Nothing was run. Every finding was confirmed and the plan was changed.
A second reading of the plan and the requirements later raised six more cases
(R1 to R6), which are kept here in the same form. The three-row rule changed
the memory round after RTL freeze, so the specification was read once more by
a reader who had no part in it (requirements, specification, interface and
model notes only; nothing run). Its five cases (S1 to S5) were each turned
into a run or model check and run on the design as it stood; S1 to S4 failed
there and the design was fixed at the cause. Runs written for S3 found two
more cases (S6, S7), a probe of the surviving mutants two more (S8, S9), and
a sweep of the transmit lock time, which moves the output timing against the
inputs, two more (S10, S11), and the arbiter unit bench, once it drove the
closing line, one more (S12).

The last column names the bench run (``+test=NAME``), model, project check or
sign-off check that covers the case. Misses stand in ``signoff/pending``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A round lacks a write while one source feeds all three outputs. Reads
       are R0 R0 R0, so W0 sits next to a read of another row of bank 0 in any
       order, and look-ahead would close the bank inside its own burst.
     - serious
     - The controller waits out tWR, tRP and tRCD for the row change in one
       bank. The missing burst frees 8 cycles against about 5.
     - round scheduler model; ``slots`` run (one source on three outputs, lane 1 idle)
   * - 2
     - Input slightly slow, offset 2. At output frame start the rule repeats
       frame k-2, but the playout buffer already holds about 512 words of the
       frame after it. Flushing underflows; keeping them plays a wrong line.
     - serious
     - The frame is chosen when the fetch reaches the end of a frame, and a
       switch is applied at the switch word. One decision per source. The
       playout port checks alignment by word count.
     - frame ownership model; ``repeat_drop`` and ``switching`` runs
   * - 3
     - The six-line workload ends 384 us after start, but the first frame a
       playout port may read exists only after a whole frame plus SDRAM
       initialization.
     - serious
     - Frame geometry in registers with the standards' reset values. The
       workload runs short frames of full-length lines until every output
       plays, then measures six lines.
     - ``workload`` run
   * - 4
     - Lane 1 loses lock with 10 words in its buffer. Resetting the write
       pointer alone lets the core side read a level of 728 and write stale
       bursts into the ring.
     - serious
     - A lock or enable reset covers both sides of the buffer and the
       arbiter's port state. Neither side transfers until both are out of
       reset.
     - ``resets`` run
   * - 5
     - rst_n rises with sclk idle. A two-stage SPI reset synchronizer needs
       two sclk edges, so the first transaction loses two bits.
     - serious
     - The bit counter and shift register are held in reset while rst_n is
       low or spi_cs_n is high, and released by spi_cs_n falling.
     - ``spi`` and ``resets`` runs
   * - 6
     - On a tester every LOCKED input is low. If the lock terms act after the
       test bypass, the receive and transmit domains stay in reset in shift.
     - serious
     - In test mode each domain's reset is the rst_n pad alone, lock terms
       masked.
     - scan shift simulation with every LOCKED low (``make check-scan``)
   * - 7
     - The 10 pF board load is above every kit output pad's Liberty
       max_capacitance at the slow corner, though the delay tables reach it.
     - serious
     - Pads are chosen by their tables and the output budget; their outside
       pins are listed for the board load as sign-off provides.
     - sign-off electrical check; open at 10.39 pF against the pads'
       10 pF tables (``signoff/pending``)
   * - 8
     - SPI mode 0 launching MISO on the falling edge gets 50 ns against a
       50 ns output delay.
     - serious
     - MISO is launched on the rising edge right after the host samples.
     - sign-off timing of spi_miso; ``spi`` run
   * - 9
     - The plan said the writer reaches the frame being read 0.1 frame after
       the reader leaves it. With the writer halfway through its frame it
       enters that region 0.607 frame in, behind the reader.
     - minor
     - The invariant is a ring distance of at least 2^20 - (2 + p) F words
       from the write address forward to the read address.
     - bench assertion in every run
   * - 10
     - Lane 1 drops at line 300 and relocks. The rule would pick the
       half-written frame and show a torn frame with good EDH.
     - minor
     - A frame is complete only when its word count matches the standard.
     - ``short_frames`` run
   * - 11
     - Lanes locked at reset release fill their buffers in 60.7 us, before
       SDRAM initialization ends.
     - minor
     - Ingest discards input until the controller is ready, then begins at
       the next frame start.
     - ``workload`` run
   * - 12
     - After a relock or transmit reset the first EDH comparison covers a
       partial field, and the first regenerated packet too.
     - minor
     - No packet is compared, and every regenerated packet goes out with
       both valid flags clear, while its field began before the port left
       reset.
     - ``resets`` run
   * - 13
     - SDRAM output slack with OCV on both pad delays is about 1.3 ns for
       address and command and 1.05 ns for DQ, and goes negative if sdram_clk
       leaves at the tree root.
     - minor
     - sdram_clk leaves from a cell placed with the address registers and
       balanced as a clk_mem sink.
     - sign-off timing of the SDRAM ports; met at slow after the output
       enable ECO (run 4 of ``runs/runs.rst``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A frame arrives one line short after an upstream switch and is not
       recorded. The next frame starts after it, wraps, and overwrites the
       start of the frame that outputs will repeat, displaced by a count that
       is not a multiple of 5 words.
     - serious
     - A rejected or abandoned frame is written over by the next one, from
       the same start address. Words beyond the standard's length are
       dropped.
     - frame ownership model; ``short_frames`` run
   * - R2
     - TX_LOCKED drops for 100 ns during a round's reads. The buffer and the
       port state are reset, but a read burst already with the controller
       returns its words into the empty buffer, displacing every later frame.
     - serious
     - The arbiter stops granting the port and holds both sides of its buffer
       in reset until the controller reports that all its bursts, returning
       read data included, have ended.
     - ``resets`` run
   * - R3
     - Output 0 plays source 1 and the cable is pulled. Resetting "the
       arbiter's state for the port" loses source 1's frame records, so the
       output has nothing to repeat.
     - serious
     - A receive reset keeps the write address and the records. Outputs
       repeat the last complete frame; ingest restarts over the abandoned
       frame. Black is sent until a source has a complete frame.
     - frame ownership model; ``resets`` run
   * - R4
     - The switching line starts at word 2,700 (625 lines), between bursts
       and inside a sample, so a switch splices one sample from two sources.
     - serious
     - The switch word is a multiple of 40 words (128 samples), the first in
       the active part of the switching line: 2,800 for 625 lines, 3,320 for
       525.
     - ``switching`` run
   * - R5
     - Scan capture is timed in neither mode, so hold races between the
       former clock domains on the one test clock sign off clean.
     - serious
     - The shift mode is timed with scan_en free, so capture paths are timed
       on the test clock at both corners.
     - sign-off timing, shift mode
   * - R6
     - The slot table has no defined effect on burst order. Read as an order,
       R0 W1 R2 W0 R1 W2 costs three turnarounds and 57.6 cycles a round.
     - serious
     - Entries select the ports and the round boundary; the arbiter alone
       orders the bursts. Format, wrap, reset contents and repeated ports are
       specified.
     - ``slots`` run with a reordered table

Review of the three-row change
==============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Output 1 is enabled on source 0 4 ms into output frame k (625 lines,
       offset 2). It decides at once and takes ``complete[1]`` = j-2 while
       the writer is 60% into frame j, and output 0 reuses that decision at
       its own next frame. While both play it, the writer runs 132,688 words
       inside that frame's region, 36,064 words displaced, so every sample
       unpacks wrongly. The ownership model's ring held 4.5 frames, not the
       chip's 3.1, so it could not show this.
     - serious
     - Decisions for the next frame are made only in the output frame's
       closing line; a port with no fetch asks when that line begins. The
       ownership model now has the chip's ring of 3.1 frames and fails with
       the old rule.
     - ``frame_choice`` run (failed on 665278c: outputs one frame stale);
       frame ownership model
   * - S2
     - Output 0 on source 0 is switched to source 1, whose lane never locked
       (or offset 2 with one complete frame). At the switch word the fetch
       takes an invalid decision and fetches nothing more: underflow at
       line 6.
     - serious
     - A switch whose new source has no frame for the output frame is
       applied at the next frame decision, as for black. The port plays the
       old source to the frame end.
     - ``frame_choice`` run (failed on 665278c: PLAYOUT_UNDERFLOW); frame
       ownership model
   * - S3
     - A writes-only round ordered W1 W2 W0 is followed by three reads of
       bank 0 in another row: the next write comes at cycle 56, and at 60
       with the reads straddling a row. The round model bounded each round
       alone and ROUND_MAX counts only six-burst rounds.
     - serious
     - A round without reads ends on a bank that no output reads, where its
       writes allow it. The round model checks a writes round and the reads
       round after it together.
     - ``rounds`` run (failed on 665278c: 60 cycles at the pins, on source
       2, since a round of three writes after reads of bank 0 already ends
       elsewhere); round scheduler model
   * - S4
     - Lane 0 is in receive reset and the output repeats frame j at offset
       1. The host raises ``OFFSET_TWO[0]``; the next decision takes
       ``complete[1]`` = j-1, so frames go out j, j-1.
     - moderate
     - The offset in use is taken from ``OFFSET_TWO`` at each complete mark,
       so a change counts from the next recorded frame and never goes back.
     - ``frame_choice`` run (failed on 665278c: frame 2 after frame 3); frame
       ownership model
   * - S5
     - Refresh is due after 840 cycles in the specification and the RTL, 870
       in the model notes, and a 900-cycle timer is mentioned.
     - minor
     - 840 everywhere, derived in the specification from the 937 cycles
       allowed and the longest wait of 64; the model runs at 840.
     - AUTO REFRESH interval check in every run (longest seen 904 cycles);
       round scheduler model
   * - S6
     - Three reads of source 2 in rows 029, 034 and 029, none in the
       source's last row, are ranked by port and change row twice: six
       bursts in 59 cycles (the switching run with the lanes one SPI read
       later).
     - serious
     - Reads of one source are grouped by row, the lead row first.
     - ``switching`` run with ``+bring_up_reads=1`` (as the run
       switching_shifted, failed on 665278c at 59 cycles)
   * - S7
     - Output 2 plays on while its fetch trails outputs 0 and 1 on source 0.
       A round of two writes {W0, W1} after a read of bank 0 takes W0 first
       to satisfy the last-write rule, and bank 0's row change lands in the
       full round before it: ROUND_MAX 58.
     - serious
     - Where the first-burst rule and a later rule conflict (only with fewer
       than three writes), the first wins and the short round takes the
       cost.
     - ``slots`` run with output 2 left on (failed on 665278c at ROUND_MAX
       58)
   * - S8
     - clk_mem is a divider register's output. At the core edge that it
       shares with clk_mem, a clk_mem register takes the old value of a
       core register in the layout but the new one in a zero-delay
       simulation, so every run saw the arbiter's command one memory cycle
       earlier than the chip will.
     - serious
     - The command and the mark take are copied at the core edge between two
       clk_mem edges. A scratch bench whose clk_mem edges come in clk_core's
       own step, as in the layout, then gave logs identical to the RTL runs
       (workload, switching, slots, frame_choice).
     - every run; the ``arbiter`` unit bench clocks both domains in one
       step and fails where the command or mark take changes at a clk_mem
       rising edge (it fails on survivor 90); the scratch comparison is
       recorded in run record 010
   * - S9
     - Timed as in S8, a round whose only write goes to the bank of the round
       before's last read, in another row, starts with that row change, and
       the full round before it measures 58 cycles.
     - serious
     - Such a write waits one round, never two in a row.
     - ``switching`` run (failed at ROUND_MAX 58 with the copied command and
       without the rule)
   * - S10
     - Outputs 0 and 1 read source 0 in row 034, output 2 in row 027. Output
       1 waits for room in one round, which reads 034 and then 027, and is
       granted alone in the next, back in 034: W2 W0 W1 R R R in 59 cycles
       at the pins (slots run with the transmit lock at 260 or 280 us).
     - serious
     - A read outside its source's lead row waits one round, never two in a
       row, while a partner in the lead row waits only for room.
     - ``slots_partner`` run (transmit lock 260 us; failed on d286cea at 59
       cycles)
   * - S11
     - A six-burst round is followed by three rounds that grant nothing,
       since no port is ready, and the next round's first write changes row
       after the wait. Its six bursts stood 8 cycles apart (the last READ
       40 cycles after the first WRITE), but ``ROUND_MAX`` read 58, up to
       the next round's first WRITE (slots run with the transmit lock at 290
       or 310 us).
     - moderate
     - A round that grants nothing leaves the six-burst round before it
       unmeasured; the pins still judge its bursts if they lie back to back.
     - ``slots`` run (transmit lock 290 us; failed on d286cea at
       ``ROUND_MAX`` 58)
   * - S12
     - A port that takes successive short rounds (few ports granted, or a
       fetch that starts on an empty buffer) has four bursts in flight; a
       debug copy of the chip bench saw four in the resets, slots and
       frame_choice runs. The arbiter and the controller counted them in
       two bits, so the count read 0 at four, and the readiness threshold
       stopped at three bursts (24 words) from two in flight on. A port
       could be granted without a burst's words or room, and the hold and
       the mark take could act with bursts still in flight. The arbiter
       unit bench read ingest 2 with no word ahead of a mark and measured a
       62-cycle round.
     - serious
     - Both counts have three bits, and the threshold is one burst more
       than the bursts in flight.
     - ``arbiter`` unit bench: the arbiter's count of a port's bursts in
       flight is never below the controller's, and some port reaches four
       (fails on the RTL before 8a9d503 in both simulators); the chip bench
       passes, with the counts traced in a debug copy (four at most)
