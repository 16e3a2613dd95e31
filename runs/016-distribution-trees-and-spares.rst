=====================================================================
016: planned distribution trees and spare cells (runs 27 and 28)
=====================================================================

Release 1.2 keeps the RTL of 1.1 and changes the layout in two ways. The
reset, scan enable and test-mode nets are built as planned trees right after
global placement (``flow/distribution.tcl``), where 1.1 left them to the
resizer's repair, and 72 clusters of spare cells are placed over every band
that holds logic, so that a later fix can be made in metal and vias alone
(``flow/spares.tcl``). The design of both is in the specification (sections
Reset distribution, Scan chains and Spare cells), and how a change uses the
spares is in the integration notes (section Metal-only changes).

Run 28 is the release run: ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff`` from a clean clone of dda1ec5 with an empty build folder, on
a new machine (15 cores, AMD EPYC at 2.2 GHz, 47 GB).
Run 27 was the same pair on a clean clone of fce4bd6 on the earlier machine.
Every check that it had reported had passed, but electrical, which was open
as in 1.1, when that machine was shut down in the middle of its sign-off, and
its build was lost with the machine. The
commits from fce4bd6 to dda1ec5 change reports and documents only, and run
28's final DEF has the SHA-256 sum
c1c1c392143528c02f7138be8590d3a7429885545475bfa730f41d3a5a1f378c, whose first
16 digits equal those noted from run 27's, so the two built the same layout.

Getting there
=============

- The first trees left out the reset of the SPI block. Synthesis gates
  ``rst_n`` with the SPI chip select into one net of 58 resets, which the
  repair had buffered 28 deep in the layout of fb8fbcd. Commit c2fb1b2 plans
  every net whose pins are over 32 register resets too.
- The spare clusters were first made after global placement. The clock trees
  came later, and a leaf buffer of one stood 297 um from every inverter spare
  in the layout of c2fb1b2. Commit fce4bd6 makes the clusters at the end of
  the clock tree stage, after its repair, so that their reach covers the
  trees' buffers.
- The ECO stage's edits stopped on the planned nets' dont_touch marks. It now
  leaves dont_touch cells out of its reset upsizing and cleanup, and lifts a
  planned net's mark only around its own connection or removal of a cell on
  it.
- An ``[[allow]]`` entry for the spares under the structure check failed
  that check as names that match no finding. The check finds nothing to list
  for the spares (their outputs are open and their inputs tied), so the
  configuration names them in a comment with the reason instead.

Run 28
======

``make signoff`` took 49 min 44 s (16:59:36 to 17:49:20) and ended::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

The record check was not applicable because ``--record`` renewed
``runs/signoff.csv`` with this run's figures. Electrical is open on the data
pads' 10 pF board load alone, as in 1.1 (``signoff/pending``). Every project
check passed after it (``all project checks pass``), among them the proof of
the routed netlist, spares included, against the RTL with ``scan_en`` at 0
(``make equiv-placed``). ``make handoff`` passed in 3 min 33 s, with the
model comparison at 0 faults in every mode and corner and the largest
difference 0.111 ns (the output arc of ``sdram_dq[9]`` at typical) against
the tolerance of 0.15 ns. Sign-off's checks ended, from the start of its run:
bench 447 s, coverage 686 s, drc 1,795 s, ir 1,820 s, lvs 1,862 s, gatesim
2,114 s, rtl 2,330 s and mutants 2,346 s, then faults 108 s. Excerpts are in
``016-signoff-excerpt.txt``.

The stages reported::

    Distribution: rst_n      45 sinks    8 buffers (7 removed), depth 2/2, fanout minimum 2
    Distribution: scan_en  6904 sinks  990 buffers (0 removed), depth 5, fanout minimum 5
    Distribution hold: scan_en  6904 pins, hold -0.167 ns, then 0.338 with 2 delay cells at the root, setup 1.329
    Spares: 72 clusters (58 on the lattice, 14 added to cover), 864 spare cells and 288 tie cells, flops sg13g2_sdfrbpq_1
    ECO: 0 reset buffers upsized, shift recovery from rst_n now 2.103 ns at slow (extracted before the edits)

``make report-floorplan`` on run 28's build finds all 19 distribution nets
within two levels of the fanout-limited least depth, 18 of them planned in
full and the test-mode tree with 4 buffers of the ECO stage in front of the
data pads' enable gates. ``rst_n`` reaches its 45 pins through two buffer
levels in 0.851 ns at slow, against 28 buffers and 3.30 ns on the worst path
of run 24. Every logic cell has a spare of each of the 11 kinds within
221.2 to 235.4 um, and every band holds clusters.

Before and after
================

=====================================  ================================  ================================  ==========================================
Figure                                 Run 24 (1.1)                      Run 28 (1.2)                      Cause
=====================================  ================================  ================================  ==========================================
Functional setup at slow               +0.431 ns, ``sdram_dq[31]``       +0.574 ns, the same path          the new clk_mem tree (see below)
                                       from ``dq_oe_q[3]``
Functional hold at fast                +0.052 ns, ``A_ADDR[2]`` of       +0.043 ns, ``A_DIN[28]`` of       placement and trees moved; met, not
                                       ingest buffer 2                   playout buffer 2 from             traced further
                                                                         ``retime_q[28]``
Shift setup at slow                    +0.973 ns, ``rst_n`` to a         +1.474 ns, ``scan_en`` to         the planned ``rst_n`` tree; the worst is
                                       synchronizer's first stage        ``capture_q[7]``                  now the scan_en tree (3.97 ns, two delay
                                                                                                           cells at its root)
Shift recovery from ``rst_n``, slow    +1.257 ns                         +3.948 ns                         two buffer levels instead of 28
Shift hold at fast                     +0.052 ns                         +0.043 ns                         the functional hold path, in both modes
Synthesized cells                      32,088 (30,334 logic)             32,088 (30,334 logic)             RTL unchanged
Spare and tie cells                    none                              864 and 288                       spare clusters
Placed cells, cell area                41,094, 762,806 um2               41,094, 769,719 um2               spares and trees added, the repair's
                                                                                                           buffer lines removed
Congestion markers, first global       53 (run 26)                       47                                not traced
route
Congestion markers after repair        22 (run 26)                       36                                11 name a tree's net, 3 a spare's; the
                                                                                                           rest not traced
Global-route overflow                  59 tracks on 53 edges             51 tracks on 47 edges             none short of real tracks in either
Wire length, vias                      3.043 m, 334,018                  3.106 m, 339,928                  trees and spare ties, not split further
Power on the workload (typical)        124.1 mW, clock 6.1 mW            124.3 mW, clock 6.5 mW            clk_tx tree of 648 cells against 491
Static IR drop                         0.257% VDD, 0.171% VSS            0.259% VDD, 0.169% VSS            not traced
DC current, worst                      10.9% (Metal1)                    11.3% (Metal1)                    not traced
Clock latency of clk_mem, slow         5.124 ns                          4.419 ns                          the tree builder took inverters again
Bench, twelve runs                     33.6 s                            34.0 s                            (the machine of run 28)
Mutants, coverage                      27 of 30, 15 of 20; 98.8%,        the same, same eight survivors    RTL and bench unchanged
                                       97.9%
RTL equivalence                        6,364 of 6,495 registers          6,899 of 6,899 registers          sign-off's rtl check proved every
                                       proved, the rest by 64 random     proved, 58 of 58 outputs          register here; the tool and its version
                                       runs                                                                were not compared with run 24's
=====================================  ================================  ================================  ==========================================

The functional setup path is the one of 1.1, the enable of ``sdram_dq[31]``,
timed against the forwarded ``sdram_clk``. Its slack rests on how the clk_mem
tree's branches to the enable register and to the clock's output inverter
differ. The tree builder laid that tree out anew on the new placement, with
inverters for 540 of all its cells (none in run 24) and 162 clk_mem tree
cells against 204. Run 24's path report was not kept, so the two branches
were not compared stage by stage.

After the run
=============

Three more checks ran on run 28's build after the hand-off, side by side,
each with an output folder of its own:

- ``signoff run signoff/fsr_chip.toml --release -j 6`` took 2,868 s and
  ended ``SIGNOFF FAIL fsr_chip (not signed off): 31 passed; failed:
  electrical; not applicable: frozen, levels``. At a release nothing may stay
  open, so the data pads' load counts as a failure, as for 1.0 and 1.1. The
  record check passed 17 of 17 items against the figures that run 28 wrote.
- ``make antenna-strict``, the kit's antenna deck with each diode counted
  only from the metal that joins it, found no marker in 31 rules (34 min).
- ``make drc-extra``, the kit's extra DRC rules, passed in 5,811 s
  (4,243 s on run 24's build)::

      PASS  drc          3 of 3 items passed, 5811 s
        note: not counted: 1372 markers inside black boxes, where a bond pad meets its I/O cell

Commit a8dbc56 then corrected the radius in a comment of ``flow/spares.tcl``
(it said 200 um, where ``SPARE_RADIUS`` is 215 um). ``make gds`` from a clean
clone of a8dbc56 with an empty build folder took 8 min 47 s and gave run
28's final DEF byte for byte. Its GDS has the same size and differs in 1,292
bytes, two at a time in the records at the start of the library and of each
cell, which hold the GDS dates.

Unchecked and open
==================

- The data pads' 10 pF board load stays open, as in 1.1.
- The spares take no entry under the structure check, since it finds nothing
  for them; they are named with their reason in a comment of the sign-off
  configuration.
- The spare cells are 2.8% of the logic cells, above the aim of about 2%,
  because the 250 um reach over a core at 18% row use binds first.
- 72 data nets of over 32 pins are deeper than the least by more than two
  levels. They are left to timing repair, which buffers them by slack
  (specification, Reset distribution).
- The congestion markers after repair rose from 22 to 36. Detailed routing
  ended without a violation all the same.
- No metal-only change has been made on these base layers yet, so the
  spares' use is planned, not shown.
