=====================================
013: the release run of 1.0 (run 21)
=====================================

Commit fde6ccc, tagged v1.0, was cloned into an empty folder with an empty
build folder, on a 15-core machine, and ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``. Its RTL and every input
of the layout are those of run 20 (0d5166b); the commits between change the
bench's ``frame_choice`` run, the project's figures check, the pending list
and documents. The layout picture the flow wrote is the committed
``doc/layout.png`` byte for byte, and the 15 figures that ``--record``
wrote to ``runs/signoff.csv`` equal run 20's, so the file is unchanged.

Verdicts
========

- ``make signoff``: 2,797 s in all (synthesis, layout, sign-off and the
  project checks), exit 0. Sign-off's verdict::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

  ``record`` is not applicable because the run renewed ``runs/signoff.csv``;
  ``levels`` because no macro is a hardened block; ``frozen`` because the
  configuration freezes nothing. The one open item is the data pads' board
  load (``signoff/pending``, evidence in run record 008).
- The project checks after it: all passed (``check-scan``, ``check-reset``,
  ``check-phy``, ``check-pads``, ``check-outline``, ``check-em``,
  ``check-figures``, ``equiv-placed``).
- ``make handoff``: 75 s, exit 0.
- ``signoff run --release`` (own output folder, six jobs) on the same build:
  see Release bars below.

Excerpts of the console output are in ``runs/013-signoff-excerpt.txt``.

Figures
=======

=========================================  =================================================================
Figure                                     Run 21
=========================================  =================================================================
Setup slack, worst of modes and corners    +0.381 ns, shift mode at slow, ``scan_en`` to ``SCE`` of
                                           ``u_sdram/capture_q[23]``
Functional setup at slow                   +0.560 ns, the output check of ``sdram_dq[24]`` from the data
                                           enable register ``dq_oe_q[3]``
Hold slack, worst of modes and corners     +0.026 ns at fast in both modes (+0.026327 shift, +0.026374
                                           functional), ``A_DIN[14]`` of ingest buffer 0's SRAM from the
                                           packer's ``buf_wr_data[14]``
Functional hold at slow and typical        +0.192 ns and +0.085 ns
Synthesized cells                          31,793 (30,073 logic cells without buffers and ties, 6,891
                                           registers)
Placed cells, cell area                    40,828 cells, 763,365 um2 (725,105 um2 of standard cells after
                                           placement)
Global route                               47 tracks over on 44 gcell edges, no edge short of real tracks
Router violations, DRC, LVS                0; 0 markers in 591 rules with density; 27 of 27 items
Wire                                       3.104 m, 338,638 vias
Power on the workload (typical)            124.3 mW, 98.1 mW of it in the pads, clock 6.6 mW
Static IR drop                             0.257% on VDD (3.09 mV), 0.184% on VSS (2.21 mV)
DC current                                 worst 11.0% of the limit (VDD, Metal1), ``make check-em``
Clock                                      skew 0.820 ns over all clocks, clock slew 56 ps, ``clk_mem``
                                           latency 4.155 ns at slow
Bench                                      twelve runs, 25.0 s of simulation together; port rate 270.0
                                           Mb/s, round 51.6 cycles
Coverage                                   98.8% of lines, 97.9% of branches
Mutants                                    26 of 30 over all modules, 14 of 20 in control logic (both at
                                           their bars)
Gate-level runs                            24 of 24 items
RTL equivalence                            58 of 58 outputs, 6,354 of 6,486 registers' next states proved,
                                           the rest covered by 64 random runs of 20,000 cycles with 0
                                           differences
Scan chains                                16 chains of 430 or 431 flops, 6 lockups, every chain shifts
                                           (``make check-scan``)
Data pads' load                            10.39 pF at slow (10.37 typical, 10.36 fast) against 10 pF: open
=========================================  =================================================================

The hold figure of run 19 was given as +0.202 ns for functional hold at the
fast corner, read from the first path of the hold report; that report holds
register endpoints only. Sign-off's timing facts, which include the SRAMs'
pin checks, put the functional worst at +0.026 ns, the same SRAM pin as in
shift mode. The README and ``runs/runs.rst`` now give the latter.

Times
=====

Sign-off's own checks reported, from the start of its run: bench 247 s,
coverage 449 s, power 947 s, drc 1,170 s, ir 1,426 s, gatesim 1,750 s, lvs
1,815 s, mutants 1,993 s and rtl 2,252 s (the longest), then faults 93 s.
By the files' times, synthesis ended 6 s after the start, the routed
database 3 min 47 s after it and the final GDS 4 min 15 s after it; the
clock tree stage was the longest (2 min 39 s by its log). Sign-off began
6 min 5 s after the start and ended 45 min 10 s after it; the project checks took
the rest.

Release bars
============

``signoff run signoff/fsr_chip.toml --release -j 6`` ran after it on the
same build, with an output folder of its own, while other work shared the
machine (its longest check, rtl, ended 2,482 s in; faults took 69 s more).
Verdict::

    SIGNOFF FAIL fsr_chip (not signed off): 31 passed; failed: electrical; not applicable: frozen, levels

At a release nothing may stay open, so the pending row of the data pads'
load counts as a failure: the same three capacitance items (10.39, 10.37 and
10.36 pF against 10 pF) and their shift-mode twins. Every other check
passed, ``record`` too (17 of 17 items, against the figures that the release
run had written to ``runs/signoff.csv``). It notes that the kit's extra DRC
rules were not run, as for any release of over 10,000 cells; they passed on
this layout in run 19 (run record 012).
