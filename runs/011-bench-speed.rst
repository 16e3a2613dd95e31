=====================================
011: the bench's twelve runs, again
=====================================

With the frame choice and round runs the bench had twelve runs, 35.2 s
together alone on an idle machine. Sign-off runs them beside its other
checks at about 1.4 times that, against its 40 s budget.

Where the time goes
===================

A profile of the repeat_drop run (perf) puts the time in the simulator's
evaluation of the design and in its scheduler: ``eval_act`` 19.8%, trigger
evaluation 11.6%, the design's sequential and combinational blocks most of
the rest, and delay and event scheduling about 6%. The bench's own code is
inlined into those functions. Two experiments in a scratch copy bounded
its share:

- The monitor's command history kept as pin values, with the strings
  formatted only when a trace is printed, changed no run time measurably.
- With the output checkers' sample handling and the monitor removed, the
  cycle count of repeat_drop fell by 1.6%. A fast path in the checkers that
  only stores samples inside a line gave identical logs and no measurable
  gain.

Neither is committed. The cost follows simulated time, so the changes cut
simulated time that checks nothing.

Changes
=======

- ef11483: the switching run takes ``+bring_up_reads=1`` itself, the
  alignment at which it fails on 665278c, and switching_shifted goes. The
  make targets pass each run's plusargs as design.json lists them (10bd44c
  for the four-state runs).
- 182f12d: the transmit PLL locks at 270 us instead of 215 us. At 215 us
  the closing line of the second output frame began at 535 us, before the
  first whole input frame ended (558 us), so every output stayed black
  until 983 us. At 270 us the outputs play from 654 us. This removes 0.31
  to 0.38 ms of simulated time from each of the eight runs that use the
  common bring-up (2.8 ms in all). The spi, test_mode and frame_choice runs
  are unchanged.

Every run passes. The logs differ from those of 49ca903 in times and in
counts of lines and commands. The repeat_drop run sees one repeat of the slow source in place of
two, and every output shows at least the frames that its checks require.

Results
=======

Wall time of each run alone, one after another, with the bench of 49ca903
and of 182f12d interleaved in one session (load average 1.2 to 1.6 while a
layout job ran on the machine). The machine was faster than when the 35.2 s
were taken, so the ratio is the figure to carry over.

==================  ==========  ==========
Run                 49ca903     182f12d
==================  ==========  ==========
workload            1.39 s      1.11 s
repeat_drop         3.42 s      3.11 s
switching           2.59 s      2.30 s
switching_shifted   2.59 s      merged
edh                 1.94 s      1.60 s
resets              3.29 s      2.95 s
spi                 1.10 s      1.09 s
short_frames        2.54 s      2.07 s
slots               3.26 s      2.81 s
rounds              1.62 s      1.39 s
test_mode           0.04 s      0.04 s
frame_choice        2.69 s      2.46 s
total               26.45 s     20.93 s
==================  ==========  ==========

The total falls by 21%, which scales the 35.2 s of the idle machine to
about 27.8 s, above the 27 s that leaves the sign-off budget its margin.

Faults
======

On the RTL of 665278c with the new bench, as before:

::

    switching     rounds: six back-to-back bursts from cycle 133485 take 59 cycles, over 56
    slots         output 2 behind: ROUND_MAX 58 cycles, above 56
    rounds        rounds: six back-to-back bursts from cycle 85490 take 60 cycles, over 56
    frame_choice  switch to a source that never locked: IRQ_STATUS 0x00001400 shows buffer overflow or underflow

A sweep of the lock time from 215 us to 300 us followed. At 250 and 260 us the
switching run passed on 665278c, so 270 us is the earliest lock that keeps
that case.

Open
====

At a lock time of 260 us and of 280 us the slots run fails on the current
RTL. The pins show six back-to-back bursts of 59 cycles, whose reads of
bank 0 fall in rows 033, 026 and 033 in that order::

    174110 READ bank 0 (row 033)   174122 READ bank 0 (row 026)
    174134 READ bank 0 (row 033)   174145 WRITE bank 2

This is the row order of the switching case on 665278c, here with output 2
behind outputs 0 and 1 on source 0. The committed alignment (270 us) does
not reach it, nor did the old one (215 us). The arbiter still needs a fix
and the bench a run at such an alignment, since the bench only finds it at
these lock times.

Outcome
=======

The fix is in f92ce77 (design review, cases S10 and S11). ``+tx_lock_ns``
sets the lock time of a run, and design.json gives the slots run 290 us and
a new run, slots_partner, 260 us; on the arbiter of d286cea they fail at
``ROUND_MAX`` 58 and at 59 cycles at the pins. On f92ce77 the slots run
passes at every lock time from 230 us to 330 us in steps of 10 us, and at
215 us, with figures from 51.66 to 55.86 cycles. The bench stays at twelve
runs, the most that the sign-off bench allows. On the machine of that
session the twelve runs took 47 s in sign-off's bench check, which notes
that over 40 s slows its gate-level and mutant checks; the same runs took
20.93 s (eleven runs) on the machine of the session above. The repeat_drop
run, unchanged between the two, took 5.23 s alone on the later machine
against 3.11 s, so most of the rise is the machine's.
