=====================================================================
020: Space between the core ring's TopMetal2 lines (run 34)
=====================================================================

The core ring's two lines are 8 um wide on both top metals, TopMetal2 along
the south and north edges and TopMetal1 along the west and east. They ran
2 um apart. The kit's design rules want 5 um beside a TopMetal2 line wider
than 5 um where the two run side by side for more than 50 um (TM2.bR, a
recommended rule). The final GDS of run 33's layout broke it in three places,
each the whole length of a pair of ring lines: the south edge, and the two
halves of the north edge on either side of the opening over the PHY. Neither
the sign-off's DRC nor the kit's deck showed it. The deck's own topmetal2
table, run with the recommended rules on that GDS, passed it in 134 s. Its
form of the rule is a two-layer check of the layer against its own parts
wider than 5 um, and it runs shielded. Where the near line is itself wide,
its wide part lies on its own drawn shape and shields the pair. On a clip
of the south edge, the same check found the pair with shielding off and
nothing with it on.

Change
======

``flow/pdn.tcl`` sets the ring's spacing to 5 um and its core offset to
2 um (78e0ebc). The widths stay 8 um, so the ring's resistance is unchanged.
The ring now takes 23 of the 25 um between core and pads: 2 um + 8 um + 5 um
+ 8 um, 2 um clear of the pads. On the GDS before the change, no TopMetal1 or
TopMetal2 shape of a pad lay within 6 um outside the ring's outer edge, and
that edge moved out by 2 um. The kit's deck has no rule of this kind for
TopMetal1.

``make check-top-metal2`` (``scripts/check_top_metal2.py``, e075d67) reads
TopMetal2 alone from the final GDS. It runs the rule as the design rules word
it: the same two layers, with shielding off. It takes about 3 s and joins
``make checks``. On the GDS before the change it failed with the three
places::

    TM2.bR marker at (906.29, 2230.86)
    TM2.bR marker at (1922.88, 335.76)
    TM2.bR marker at (2939.63, 2230.86)
    FAIL TM2.bR: 3 places with less than 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

On the rebuilt GDS it passes. Its planted fault (``make fault-top-metal2``,
``tests/faults/top_metal2_line.py``) adds a 2 um line 3 um beside a 20 um
strap, and the check then fails at that place, (1922.88, 1379.26). Sign-off
runs this fault among the others.

Run 34 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
from a clean clone of e075d67 with an empty build folder. The clone stood
beside the folder of the locked limits, so the lock check ran.

Result
======

::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

It took 64 min 26 s, and ``make handoff`` passed after it in 3 min 18 s.
Every project check passed, ``make check-top-metal2`` and ``make
equiv-placed`` among them. Faults passed 11 of 11, the new one included. The
open item is the data pads' 10 pF load, as before. The excerpt is
``020-signoff-excerpt.txt``.

Run 33 beside run 34
====================

=================================  ==================  ==================
Figure                             Run 33              Run 34
=================================  ==================  ==================
Cells after synthesis              32,470              32,470
Setup, slow                        +0.633 ns           +0.627 ns
Hold, fast                         +0.031 ns           +0.031 ns
Shift setup, slow                  +0.814 ns           +0.825 ns
Shift recovery from rst_n, slow    +4.069 ns           +3.995 ns
rst_n to its 93 pins, slow         1.112 ns            1.178 ns
Spare reach, worst kind            247.3 um (o21ai)    247.3 um (o21ai)
Cell area, routed                  778,563 um2         778,584 um2
Wire                               3.314 m             3.315 m
Power                              124.3 mW            124.3 mW
IR drop, VDD and VSS               0.264%, 0.175%      0.264%, 0.172%
DC current, worst use              13.3% (Metal1)      13.2% (Metal1)
Global-route overflow, tracks      104 on 94 edges     104 on 94 edges
Congestion markers, first/last     94, 78              94, 78
RTL check, registers proved        6,951 of 6,951      6,408 of 6,540
Bench runs, simulated together     40.5 s              53 s
Coverage, lines and branches       98.65%, 97.14%      98.65%, 97.14%
Mutants, all and control           27 of 30, 14 of 20  27 of 30, 14 of 20
=================================  ==================  ==================

Synthesis is run 33's, and the global route ends with the same overflow
and congestion markers. The small changes of slack, area and wire come after
it, from routing beside the moved ring and its via stacks, and the paths
were not traced. The worst setup path is still the enable of a data pad
(``dq_oe_q[3]`` to ``sdram_dq[31]``). The worst hold is still the SDRAM
controller's read data into playout buffer 2's SRAM (``retime_q[29]`` to
``A_DIN[29]``).

The RTL check passed 7 of 7 items. It proved the next state of 6,408 of
6,540 registers. The other 132 rest on its new ``random`` item: 64 random
runs of 20,000 cycles, with no difference from the RTL. Run 33's check
proved all 6,951 registers that it paired, and run 32's proved 6,406 of
6,540. Both counts appear with the same RTL and synthesis. Why the check
pairs and proves a different number on nearly the same netlist was not
traced.

The bench check reported 53 s for the twelve runs. The kit's extra DRC
rules ran beside it on one core (below). CI (``.ci/run`` from a clean clone
of e075d67, empty HOME, bare environment) passed in 864 s after the run,
beside the same DRC run, and its bench check reported 47 s.

Not checked or left open
========================

- The bench check's 53 s is over the 40 s target
  (``project:bench:run_time``).
- The 132 registers that the RTL check settled by random runs, not by
  proof (above).
- Hold at fast is +0.031 ns, and the spares' reach has 2.7 um to spare, as
  in run 33.
- Only TopMetal2 was read for the kit's recommended rules. No other
  recommended rule of the kit was run on this GDS.
- The other items of ``019-lock-interrupts.rst``, Not checked or left open,
  stand unchanged.

Extra DRC rules and strict antenna check
========================================

``make drc-extra`` ran on the GDS that ``make gds`` built in the main work
tree from 78e0ebc, whose layout inputs are e075d67's. Its final DEF equals
run 34's byte for byte, and its GDS differs from run 34's only in 348 date
records of 12,865,316. The kit's extra rules passed it in 5,476 s, with the
1,372 markers inside black boxes where a bond pad meets its I/O cell not
counted::

    PASS  drc          3 of 3 items passed, 5468 s

After the run, ``make antenna-strict`` on run 34's own GDS found no marker
in its 31 rules in 1,844 s (8 threads).
