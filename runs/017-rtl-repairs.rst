=====================================================================
017: RTL repairs after release 1.2 (runs 29 to 31)
=====================================================================

The RTL changes in six places, each mended at its cause, with a bench test
that failed on the RTL of 1.2 and passes now:

- the unpacker pops both words of a frame's last sample when it spans two,
  so a 525-line frame after one whose last group holds 4 samples starts at
  its own first word (a497932, playout unit bench ``playout13_525``);
- the ports' event toggles take ``rst_n`` alone, so a lane, output or
  transmit reset reports no EDH error, overflow or underflow (47586de, chip
  bench ``edh``);
- a lock or enable pulse of any width is seen by both sides of its buffer
  and by the arbiter, which withdraws the bursts granted before it and holds
  the port until nothing of it is left (b76c679, chip bench ``resets``, the
  arbiter and buffer unit benches);
- the output raster is held while every output is disabled and takes the
  geometry into clk_tx once at its start, and any line at or past LINES ends
  the frame (5d34401, timing unit bench);
- the source of the switch-word burst is decided at its grant (8ddea69,
  arbiter unit bench);
- the flow constraint set that no step read is removed (504d506).

The chip bench's ``resets`` run brings traffic up again after its chip reset
in mid-traffic and checks every output through two black frames and a whole
frame of each source (7ce2f70). The failing lines seen on the old RTL are in
the commit messages.

Run 29 laid out main at b2a775e (the unpacker, event, raster and switch
repairs) with ``make gds`` and ran sign-off's timing check alone: setup
+0.494 ns, hold +0.029 ns. Run 30 did the same from a work tree that added
the reset hold, before it was committed, and ran the timing, crossing and
structure checks: setup +0.453 ns, hold +0.028 ns, crossings 16 of 16 and
structure 7 of 7. Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` and
then ``make handoff`` from a clean clone of e9b3454 with an empty build
folder, on the machine of run 28 (15 cores, AMD EPYC, 47 GB). Before these,
``make gds`` on 504d506, which only removes the unread constraint file,
gave run 28's final DEF byte for byte.

Result
======

::

    SIGNOFF OPEN fsr_chip (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, levels, record

The open item is the data pads' 10 pF board load, as in 1.2. The lock check
was not applicable because the clone stood outside the folder that holds the
locked limits. The bench check noted that the runs took 42 s in all, over
the 40 s target. The excerpt is ``017-signoff-excerpt.txt``.

Run 28 beside run 29
====================

=================================  ================  ================
Figure                             Run 28            Run 31
=================================  ================  ================
Setup, slow                        +0.574 ns         +0.453 ns
Hold, fast                         +0.043 ns         +0.028 ns
Shift setup, slow                  +1.474 ns         +1.160 ns
Shift recovery from rst_n, slow    +3.948 ns         +4.417 ns
Cells after synthesis              32,088            32,555
Cell area, routed                  769,719 um2       774,489 um2
Wire                               3.106 m           3.193 m
Power                              124.3 mW          123.9 mW
IR drop, VDD and VSS               0.259%, 0.169%    0.258%, 0.169%
Global-route overflow, tracks      51                43 (run 30)
Coverage, lines and branches       98.8%, 97.9%      98.7%, 97.3%
Mutants, all and control           27/30, 15/20      27/30, 14/20
RTL check, registers proved        6,899 of 6,899    6,409 of 6,541
Bench runs, simulated together     34.0 s            42 s
=================================  ================  ================

Causes
======

- The worst setup path is still a data pad's enable (``dq_oe_q[1]`` to
  ``sdram_dq[9]``), 0.12 ns shorter of slack than run 28's; the change was
  not traced through the stages. The worst hold, in both modes, is an
  ingest packer's write data into ingest buffer 2's SRAM (``A_DIN[4]``),
  +0.028 ns against +0.043 ns; it was not traced either.
- Mutant survivor 109 is new: ``mark_complete_q`` of ingest buffer 2 never
  reset. It has no test yet. The other eight survivors are those of run 28
  under new numbers.
- The RTL check proved 6,409 of 6,541 registers; 132 compare points, the
  arbiter's ``addend_q`` behind a retimed entry, rest on 20,000 random
  cycles. Run 28 proved every register. The cause was not traced.
- The event resets add four reset synchronizers (``u_rx_event_*`` and
  ``u_tx_event``), and the buffers twelve (``u_*_peer_reset_sync``), which
  the distribution step plans as trees like every other synchronizer.
- The held raster starts output frames two transmit cycles later than
  before, so the ``workload`` run's window holds fewer rounds that the pins
  can judge (43 where there were 82, 4 six-burst rounds with no idle cycle
  where there were 32, in a work-tree run). ``round_cycles_max`` is 51.65
  there.

``make report-floorplan`` on run 31's build: ``rst_n`` has 93 loads (45 in
run 28) and reaches them in 3 levels and 1.184 ns at slow, with no reset
buffer upsized by the ECO stage; 19 distribution nets over 32 loads are
within two levels of the least or planned, and 35 in all; the spare lattice
gives 71 clusters (852 spares, 284 ties), and the mux2 spares' reach is
257.3 um against the 250 um target, a miss, while the other ten kinds reach
237.8 to 249.8 um. Congestion markers were 41 at the first global route and
36 after repair (47 and 36 in run 28).

Not checked or left open
========================

- The overflow part of the ``edh`` run detects the false event only because
  its 1.4-line slot gap leaves the overflow toggle at an odd count; other
  gaps leave it even, and the bench cannot see the toggle.
- Case (b) of the short lock pulses, a pulse of one or two receive clocks
  while a write burst is granted, is shown in the arbiter unit bench only.
  A chip-bench version did not reach the fault at ten offsets.
- The switch-word test drives the arbiter's source input directly; the SPI
  write and its timing in SCLK edges are not exercised.
- The arbiter's new wait on the fetch engine during a hold is not reached
  by any test.
- ``RX_LOCK_LOST`` and ``TX_LOCK_LOST`` still take the lock flags through a
  plain synchronizer, so a pulse of a few ns may set no interrupt.
- A TX_LOCKED fall at frame parity 1 looks to the arbiter like a frame
  start; the transmit reset restarts output frames anyway.
- The memory monitor still fails six back-to-back bursts over 56 cycles
  across a round boundary, which the specification now allows (59 cycles in
  one case); no run has produced one.
- An earlier draft of the switch-word scenario in the arbiter unit bench led
  its one-source-on-three-outputs check to a 57-cycle round; the committed
  scenario does not reach it, and it was not traced.
