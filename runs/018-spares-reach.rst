=====================================================================
018: Spare reach at the data pads (run 32)
=====================================================================

Run 31 missed the 250 um reach of the mux2 spares by 7.3 um. We read the
farthest logic cell from run 31's final DEF: it is ``eco_oe_u_pad_sdram_dq_15``,
the output-enable gate that the stage after routing puts 10 um inside the
core in front of a data pad (``flow/eco_output_enables.tcl``). The spare
lattice is laid at the end of the clock tree stage, before that gate exists,
so the place in front of the pad counted as empty. The nearest cluster's
centre stood 247 um from the gate, and its mux2 10 um farther.

The spare step now counts the 32 places in front of the data pads as logic
(7c0e8f1). On run 31's final clock tree database with its spares removed,
the step gave 72 clusters. In the flow it gives 71, since there the cells
stand where they were before the spares were legalized among them, but the
lattice moves and every kind now reaches every logic cell.

Two changes outside the layout came with it:

- sign-off stops with an error on two lists of open items, which failed CI
  on 2c5ec35 after 4 s. The project's own misses now stand in
  ``signoff/pending`` under keys that begin with ``project:`` (cacf222). CI
  then passed on cacf222 in 14 min 24 s, and its bench check reported 50 s
  for the twelve runs.
- mutant 109 (``mark_complete_q`` never reset) got a test in the elastic
  buffer unit bench, which now checks the read side's outputs while their
  side is in reset (cd1e852). The mutant applied by hand fails it in all
  three seeds with marks in both simulators; the chip bench still cannot
  show it (the test plan, Mark status).

Run 32 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
from a clean clone of cd1e852 with an empty build folder, on the machine of
run 31. The clone stood beside the folder of the locked limits, so the lock
check ran. A trial ``make gds`` of 7c0e8f1 in the work tree, with the
timing check alone, gave the same slacks to the picosecond before it.

Result
======

::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

It took 65 min 45 s, and ``make handoff`` passed after it with a largest
model difference of 0.125 ns. Every project check passed, ``make
equiv-placed`` among them. The open item is the data pads' 10 pF load, as
before. The excerpt is ``018-signoff-excerpt.txt``.

Run 31 beside run 32
====================

=================================  ================  ================
Figure                             Run 31            Run 32
=================================  ================  ================
Spare reach, worst kind            257.3 um (mux2)   235.7 um (nor2,
                                                     a21oi)
Spare clusters                     71                71
Setup, slow                        +0.453 ns         +0.471 ns
Hold, fast                         +0.028 ns         +0.025 ns
Shift setup, slow                  +1.160 ns         +1.290 ns
Shift recovery from rst_n, slow    +4.417 ns         +4.341 ns
rst_n to its 93 pins, slow         1.184 ns          1.198 ns
Cell area, routed                  774,489 um2       774,544 um2
Wire                               3.193 m           3.194 m
Power                              123.9 mW          123.9 mW
IR drop, VDD and VSS               0.258%, 0.169%    0.258%, 0.169%
Global-route overflow, tracks      43 (run 30)       43
Congestion markers, first/last     41, 36            43, 38
RTL check, registers proved        6,409 of 6,541    6,406 of 6,540
Bench runs, simulated together     42 s              42 s
=================================  ================  ================

No input of synthesis or of the flow changed since run 31 other than the
spare step, and synthesis again gave 32,555 cells. The slack changes come
after the spare step, from the moved clusters and the cells that their
legalization moved; the paths were not traced.

Not checked or left open
========================

- The worst setup path is still a data pad's enable (``dq_oe_q[3]`` to
  ``sdram_dq[31]``), and the worst hold an ingest packer's write data into
  ingest buffer 2's SRAM (``A_DIN[11]``), +0.025 ns at fast.
- ``rst_n`` reaches its pins in 1.198 ns against the 1.2 ns target, with
  2 ps to spare.
- The RTL check proved 6,406 of 6,540 registers, and 134 compare points
  rest on 20,000 random cycles: 124 registers it lists as unmatched, all in
  the arbiter but three bits of the status word, and 10 undecided. The
  cause was not traced.
- The bench check again reported 42 s, over the 40 s target.
- The other items of ``017-rtl-repairs.rst``, Not checked or left open,
  stand unchanged.

After the run, ``make antenna-strict`` on run 32's final GDS found no
marker in its 31 rules (18:38 to 19:12 on 8 threads), and ``make
drc-extra`` passed the kit's extra rules in 5,091 s, with the 1,372 markers
inside black boxes where a bond pad meets its I/O cell not counted::

    PASS  drc          3 of 3 items passed, 5091 s
