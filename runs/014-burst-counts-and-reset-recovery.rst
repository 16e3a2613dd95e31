===============================================================
014: burst counts and shift-mode reset recovery (runs 22 to 24)
===============================================================

Three runs of ``make signoff SIGNOFF_FLAGS=--record``, each from a clean
clone with an empty build folder on the 15-core machine of run 21.

Run 22: the join in the closing line
====================================

Commit babe3e8 adds the join in the closing line to the bench's
``frame_choice`` run (test plan, Decision flags). Its RTL and layout inputs
are those of run 21, and so is its layout: the picture and the 15 figures of
``runs/signoff.csv`` came out unchanged. Sign-off ended OPEN on the data
pads' load alone, as in run 21, with every project check passing, in 3,082
s. The mutant check caught 26 of 30 and 15 of 20 (14 of 20 in run 21), and
the twelve runs simulated for 24.8 s.

The burst counts
================

The arbiter unit bench had not run since the frame decisions moved to the
closing line, and failed because it never drove ``frame_closing``. Once it
did, it still failed on the RTL of 771982c::

    ERROR ingest 2: read with no word ahead of a mark        (5 times)
    ERROR ingest 2: overflow                                 (5 times)
    ERROR mem cycle 258707: a round with one source on three outputs exceeds 56 cycles
    FAIL arbiter bench: 3082 errors

The arbiter counts each port's bursts from issue to ``cmd_done`` in
``in_flight_q``, and the SDRAM controller counts them from its queue to
their end in ``port_count_q``. Both counts had two bits, and the readiness
threshold stopped at 24 words from two bursts in flight on. A port that
takes successive short rounds has more in flight: a debug copy of the chip
bench (not committed), which kept a wide count beside each, saw four in the
``resets``, ``slots`` and ``frame_choice`` runs, at which the two-bit counts
read 0. The chip bench passed all the same, because the extra grants fell
where buffers had room, but the unit bench's faster stand-ins reached the
cases above (design review, S12).

Commit 8a9d503 gives both counts three bits and makes the threshold one
burst more than the bursts in flight. The arbiter bench, every other unit
bench and the chip bench then passed; the debug copy still saw four in
flight at most. Synthesis grew from 31,793 to 32,088 cells. The mutant draw
moved with the changed expressions, and the check caught 27 of 30 and 15 of
20.

Run 23: shift-mode reset recovery
=================================

Run 23 laid out 8a9d503. Sign-off failed on one timing item::

    FAIL  slack        38 of 39 items passed
      fail recovery/shift/slow_1p08V_125C: -0.25361 ns (at least 0), rst_n to
      u_core/u_playout_0/u_unpacker/queue[4][27]$_DFFE_PN0P_/RESET_B; 8 of 6903 endpoints miss, by 2.019 ns in all

In test mode the reset pad reaches every register through the bypass muxes
of the reset synchronizers, and must do so within one period of
``clk_core``. The failing path runs 2.4 ns from the pad to the read reset
mux of playout buffer 0 and 5.8 ns from there to the unpacker's queue,
through a tree of 26 buffers that repair built for the transmit clock's 37
ns: the last six are ``sg13g2_buf_1`` cells driving seven or eight loads,
0.42 to 0.45 ns each. The flow times the functional mode only, in which
that tree is far from critical, so only sign-off saw the shift-mode path.
On the layout of runs 21 and 22 the worst such path had +2.965 ns.

The ECO stage of 4feec90 now upsizes to ``sg13g2_buf_4`` every buffer of
strength 1 or 2 on a reset path of the pad that its extracted, shift-mode
session puts under 0.5 ns at slow. That session reads the pad's outside net
at 1.9 pF, where sign-off reads 0.24 pF, so it is about 1.7 ns pessimistic
on these paths and took in 561 buffers. On a copy of run 23's build with
the new ECO stage, ``signoff run --only slack,clocks,electrical,parasitics``
gave:

=================================  ==========  ===============
Item                               Run 23      ECO of 4feec90
=================================  ==========  ===============
recovery, shift, slow              -0.254 ns   +1.257 ns
setup, worst                       -0.254 ns   +0.431 ns
hold, worst                        +0.052 ns   +0.052 ns
clocks                             pass        pass
=================================  ==========  ===============

Everything else in run 23 passed, every project check too, in 3,201 s
(``make`` exits with an error after a failing verdict).

Run 24
======

Run 24 is the release run of 1.1: commit 4feec90, cloned into an empty
folder with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``. Run 23 and a
continuous-integration run shared the machine with it for its first half
hour, which lengthened sign-off's bench check (33.6 s of simulation against
24.8 s in run 23).

- ``make signoff``: 3,365 s in all, exit 0. Sign-off's verdict::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

  The open item is the data pads' board load, as in run 21
  (``signoff/pending``, evidence in run record 008). Every project check
  passed after it.
- ``make handoff``: 79 s, exit 0. The model comparison passed at every mode
  and corner with 0 faults, the largest difference 0.115 ns (the output arc
  of ``sdram_dq[9]`` at typical) against the tolerance of 0.15 ns.
- ``signoff run --release`` and the kit's extra DRC rules: see below.

The ECO stage reported 561 reset buffers upsized, as in the trial on run
23's database, and sign-off measured the same slack as that trial.

=========================================  ======================================  ======================
Figure                                     Run 24                                  Run 21
=========================================  ======================================  ======================
Setup slack, worst of modes and corners    +0.431 ns, functional at slow, output   +0.381 ns, shift
                                           check of ``sdram_dq[31]`` from
                                           ``dq_oe_q[3]``
Shift setup at slow                        +0.973 ns                               +0.381 ns
Shift recovery from ``rst_n`` at slow      +1.257 ns                               +2.965 ns (run 22)
Hold slack, worst of modes and corners     +0.052 ns at fast in both modes,        +0.026 ns
                                           ``A_ADDR[2]`` of ingest buffer 2's
                                           SRAM from ``wr_ptr_q[2]``
Synthesized cells                          32,088 (30,334 logic cells, 6,903       31,793 (30,073)
                                           registers)
Placed cells, cell area                    41,094 cells, 762,806 um2 (728,808      40,828, 763,365 um2
                                           um2 of standard cells after             (725,105)
                                           placement)
Global route                               59 tracks over on 53 gcell edges, no    47 on 44
                                           edge short of real tracks
Router violations, DRC, LVS                0; 0 markers in 591 rules with          the same
                                           density; 27 of 27 items
Wire                                       3.043 m, 334,018 vias                   3.104 m, 338,638
Power on the workload (typical)            124.1 mW, 98.1 mW of it in the pads,    124.3 mW
                                           clock 6.1 mW
Static IR drop                             0.257% on VDD (3.08 mV), 0.171% on      0.257%, 0.184%
                                           VSS (2.05 mV)
DC current                                 worst 10.9% of the limit (VDD,          11.0%
                                           Metal1), ``make check-em``
Clock                                      skew 0.796 ns over all clocks, clock    0.820 ns, 56 ps,
                                           slew 59 ps, ``clk_mem`` latency 5.124   4.155 ns
                                           ns at slow
Bench                                      twelve runs, 33.6 s of simulation       25.0 s
                                           under load; 270.0 Mb/s, 51.6 cycles
Coverage                                   98.8% of lines, 97.9% of branches       the same
Mutants                                    27 of 30, 15 of 20                      26 of 30, 14 of 20
Gate-level runs                            24 of 24 items                          the same
RTL equivalence                            58 of 58 outputs, 6,364 of 6,495        6,354 of 6,486
                                           registers' next states proved, 0
                                           differences in 64 random runs
Scan chains                                16 chains of 431 or 432 flops, 6        430 or 431
                                           lockups (``make check-scan``)
Data pads' load                            10.39 pF at slow against 10 pF: open    the same
=========================================  ======================================  ======================

Sign-off's checks ended, from the start of its run: bench 594 s, coverage
1,281 s, drc 1,459 s, ir 1,810 s, lvs 1,974 s, gatesim 2,090 s, mutants
2,321 s and rtl 2,731 s, then faults 105 s. Synthesis ended 6 s after the
start, the routed database 4 min 26 s after it and the final GDS 7 min 7 s
after it.

Release bars
------------

``signoff run signoff/fsr_chip.toml --release -j 6`` ran after it on the
same build, with an output folder of its own, in 2,433 s while the kit's
extra DRC rules ran beside it. Verdict::

    SIGNOFF FAIL fsr_chip (not signed off): 31 passed; failed: electrical; not applicable: frozen, levels

At a release nothing may stay open, so the pending row of the data pads'
load counts as a failure, as for 1.0. Every other check passed, ``record``
too (17 of 17 items, against the figures that run 24 wrote to
``runs/signoff.csv``).

Extra DRC rules
---------------

``make drc-extra`` (``signoff/fsr_chip_extra_rules.toml``, its own output
folder) ran on run 24's build after the hand-off, beside the release bars
and a continuous-integration run, and passed in 4,243 s::

    PASS  drc          3 of 3 items passed, 4243 s
      note: not counted: 1372 markers inside black boxes, where a bond pad meets its I/O cell
      (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

On the layout of 1.0 it passed in 7,190 s (run record 012).
