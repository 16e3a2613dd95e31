=============================
007: the bench's run time
=============================

The nine bench runs took 40 to 57 s together over runs 13 and 14, against
the 40 s of the bench's budget. A profile put about two thirds of the time
in the design's own evaluation and most of the rest in the bench's timed
processes, and the cost followed the number of time steps: clk_core edges
and three steps in every 37 ns cycle of each receive lane (rising edge,
data 3 ns later, falling edge).

Two changes to the bench's models took effect in 53a592a. No run, wait or
check was changed.

- The PHY model changes receive data at the rising edge of its lane clock,
  by a nonblocking assignment in a process on that clock, which is the
  earliest change that the PHY's receive timing allows. A first version,
  with the assignment in the clock's own loop, raced in the simulator: the
  ingest registers, whose clock passes the test-mode mux, took the new
  sample on the same edge, and every run still passed. The committed version
  gives the same captured samples and the same SDRAM command stream as the
  old model, in both simulators.
- The SDRAM model keeps its pending read data and write cycles in small
  rings in place of associative arrays, and changes read data on the clock
  edges themselves.

===========================================  ========  ========
Nine runs of the sign-off build              Before    After
===========================================  ========  ========
alone, one after another, one session        29.1 s    23.5 s
instructions, workload run                   8.86 G    6.85 G
instructions, repeat_drop run                21.52 G   17.26 G
sign-off's figure, full run                  39.4 s    32.75 s
===========================================  ========  ========

The continuous-integration test (``.ci/run``) from a clean clone of
88f9ab7, with an empty home folder, passed in 11.4 minutes, and its bench
check gave 25.8 s (44 s in an earlier run of the test on the bench
before).

The last row of the table is the bench check's own figure, ``rtl_simulation_s``, in run
15 (bench before) and run 16 (bench after), each a full ``make signoff``
with the other checks running beside the bench. The machine's speed varied
over the day: the same measure of the old bench alone gave 46 to 50 s early
in the session and 29 s later. At the slowest state seen, the new bench
would take about 38 to 41 s, so the margin depends on the machine's load.

Run 16
======

Run 16 is ``make signoff`` on commit 4a3a7af, with the layout of run 15
unchanged (every stage's inputs had the same content, so no stage was
redone) and the merged bench. The record check compared its figures with
those written by run 15.

::

    SIGNOFF OPEN fsr_chip (not signed off): 31 passed; open: electrical; not applicable: frozen, levels

The checks, in the order they ended (from the run's log)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    3 of 3 items passed, 122 s
    PASS  antenna      1 of 1 items passed, 152 s
    PASS  crossings    15 of 15 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 310 s
    OPEN  electrical   13 of 19 items passed, 312 s
    PASS  slack        39 of 39 items passed, 315 s
    PASS  corners      12 of 12 items passed, 317 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  bench        14 of 14 items passed, 479 s
    PASS  clocks       13 of 13 items passed, 534 s
    PASS  constrained  19 of 19 items passed, 534 s
    PASS  exceptions   3 of 3 items passed, 536 s
    PASS  sdc          24 of 24 items passed, 536 s
    PASS  routing      6 of 6 items passed, 644 s
    PASS  power        5 of 5 items passed, 780 s
    PASS  coverage     3 of 3 items passed, 860 s
    PASS  grid         19 of 19 items passed, 1662 s
    PASS  macros       11 of 11 items passed, 1911 s
    PASS  drc          3 of 3 items passed, 1964 s
    PASS  ir           6 of 6 items passed, 1977 s
    PASS  gatesim      18 of 18 items passed, 2016 s
    PASS  mutants      2 of 2 items passed, 2366 s
    PASS  lvs          27 of 27 items passed, 2855 s
    PASS  rtl          7 of 7 items passed, 3194 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 104 s
    PASS  record       17 of 17 items passed, 0 s

Bench 14 of 14, coverage 98.8% of lines and 97.8% of branches, mutants 26
of 30 and 14 of 20 with the same draw and verdicts as run 15, gatesim 18 of
18 on the synthesized and final netlists, power 113.9 mW, record 17 of 17.
Timing, IR drop, DRC and LVS are those of run 15. The rtl check left 210 of
20,678 compare points to 20,000 random cycles (the arbiter's retimed
registers and the playout SRAMs' enables behind them). All project checks
passed.

No survivor of the mutant draw was killed. The port-busy count (7) is
masked, since the arbiter releases a port only when its own in-flight count
has cleared as well, which happens at least one memory cycle later. The
refresh terms (90, 91) change nothing that the short runs reach, three
reset and flag terms (93, 102, 109) are overwritten before they are read,
and three survivors act only in test mode (16, 18, 106).
