=====================================================================
019: Lock interrupts after short lock pulses (run 33)
=====================================================================

A low pulse on ``RXi_LOCKED`` or ``TX_LOCKED`` of a few ns resets its port
and both sides of its buffer, since the reset terms act on the raw level.
The register file, however, took the same flags through plain two-flop
synchronizers and set ``RX_LOCK_LOST`` and ``TX_LOCK_LOST`` on a fall of
their outputs. A pulse that spanned no clk_core edge was never sampled, so
the port lost its frame and software was not told.

Each flag now first clears a reset synchronizer in clk_core
(``u_rx_locked_hold``, ``u_tx_locked_hold``), which releases two edges
after the flag rises, and that view passes the plain synchronizer (56a0d1d).
Every fall, however short, then reaches ``STATUS`` as a low level of at
least two cycles and sets its bit. The clear is an AND and OR of the core
reset, held released in test mode, where the view is the flag itself.
We read the other places where a lock or enable level meets a synchronizer:
the buffers' peer terms already pass a reset synchronizer first, and the
output timing's enable, the SDRAM ready level and the playing levels are
register levels that last many cycles of the reading clock.

The ``resets`` run of the chip bench now clears the lock bits before its
pulses, places the 1 ns unlock of lane 0 and the 4 ns transmit unlock in the
middle of a clk_core period, and after each reads ``IRQ_STATUS`` for that
bit alone and checks ``irq`` high. On the RTL before the change it failed::

    the 1 ns unlock of lane 0 between clk_core edges: register 0x0003 reads
    0x00000000, expected 0x00001000 under mask 0x00017000

and, with that check taken out, at the transmit pulse::

    the 4 ns transmit unlock between clk_core edges: register 0x0003 reads
    0x00000000, expected 0x00010000 under mask 0x00017000

With the change it passes in both simulators, and the unit benches pass.

Synthesis now takes the receive lock terms of the buffers straight from the
PHY's pins, so the receive wrappers' registers reach no other clock with
test mode held at 0. The crossing check then failed the reset entry, one of
whose names matched nothing. That name is gone from the entry, whose reason
now says where the flags go, and the check passes 16 of 16.

Run 33 is ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
from a clean clone of 56a0d1d with an empty build folder, beside the folder
of the locked limits, on the machine of run 32.

Result
======

::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

It took 53 min 59 s, and ``make handoff`` passed after it in 3 min 48 s.
Every project check passed, ``make equiv-placed`` among them. The open item
is the data pads' 10 pF load, as before. The excerpt is
``019-signoff-excerpt.txt``. CI (``.ci/run`` from a clean clone, empty HOME,
bare environment) passed on 56a0d1d in 730 s beside the run.

Run 32 beside run 33
====================

=================================  ==================  ==================
Figure                             Run 32              Run 33
=================================  ==================  ==================
Cells after synthesis              32,555              32,470
Flops on the scan chains           6,950               6,958
Setup, slow                        +0.471 ns           +0.633 ns
Hold, fast                         +0.025 ns           +0.031 ns
Shift setup, slow                  +1.290 ns           +0.814 ns
Shift recovery from rst_n, slow    +4.341 ns           +4.069 ns
rst_n to its 93 pins, slow         1.198 ns            1.112 ns
Spare reach, worst kind            235.7 um            247.3 um (o21ai)
Spare clusters                     71                  72
Cell area, routed                  774,544 um2         778,563 um2
Wire                               3.194 m             3.314 m
Power                              123.9 mW            124.3 mW
IR drop, VDD and VSS               0.258%, 0.169%      0.264%, 0.175%
DC current, worst use              12.7% (Metal1)      13.3% (Metal1)
Global-route overflow, tracks      43                  104
Congestion markers, first/last     43, 38              94, 78
RTL check, registers proved        6,406 of 6,540      6,951 of 6,951
Bench runs, simulated together     42 s                40.5 s
Coverage, lines and branches       98.65%, 97.29%      98.65%, 97.14%
Mutants, all and control           27 of 30, 14 of 20  27 of 30, 14 of 20
=================================  ==================  ==================

Synthesis mapped the whole design afresh, and its result differs beyond the
eight new registers. The placement, the trees and the routing differ with
it, so the slack changes are not the RTL change's own, and the paths were
not traced. The global route's overflow is over the derated capacity, with
no gcell edge short of real tracks, and detailed routing ended with no
violation. The RTL check proved every paired register. The 9 registers
that it lists as only in the RTL are bits of the arbiter's
``ing_level_q``, which synthesis removed. The 134 points that rested on
random cycles in run 32 are gone, and their cause was not traced.

Not checked or left open
========================

- The worst setup path is still a data pad's enable (``dq_oe_q[3]`` to
  ``sdram_dq[31]``). The worst hold is the SDRAM controller's read data
  into playout buffer 2's SRAM (``retime_q[29]`` to ``A_DIN[29]``),
  +0.031 ns at fast.
- The spares' reach is met with 2.7 um to spare (o21ai, 247.3 um against
  250 um).
- The bench check reported 40.5 s, over the 40 s target. The CI run's bench
  check printed no run-time note, so it stayed within 40 s there.
- The lock flags' short pulses are tested at two of the four flags
  (``RX0_LOCKED`` and ``TX_LOCKED``); lanes 1 and 2 have the same RTL by
  generate loop and are not pulsed for the interrupt.
- The other items of ``017-rtl-repairs.rst``, Not checked or left open,
  stand unchanged.

After the run, ``make antenna-strict`` on run 33's final GDS found no
marker in its 31 rules (36 minutes on 8 threads), and ``make drc-extra``
passed the kit's extra rules in 5,220 s, with the 1,372 markers inside black
boxes where a bond pad meets its I/O cell not counted::

    PASS  drc          3 of 3 items passed, 5220 s

Both ran beside a second CI run, on 5124c97 (documents only after
56a0d1d), which passed in 858 s; its bench check, sharing the machine with
them, reported 55 s for the twelve runs.
