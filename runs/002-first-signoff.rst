=========================
002: the first sign-off
=========================

The whole sign-off was run once on the routed, filled and sealed layout of run
2 (``runs/runs.rst``), to see every check on a first layout::

    signoff run signoff/fsr_chip.toml -j 6 --out build/signoff/trial1

The layout holds the synthesis of 13:07 (see ``001-first-route.rst``), and
the RTL, bench and constraints had moved on while it ran, so the checks that
compare the layout with the RTL (equiv, rtl) and the bench-driven ones
(bench, gatesim, coverage, mutants) judged a mix of old and new files. Their
results below are taken only as far as they show a fault of their own.

Results
=======

======================  ========  ==============================================================
Check                   Result    What it showed
======================  ========  ==============================================================
lock, design, size      pass
placement, macros       pass      every instance legal; macros inside the die and on the grid
antenna                 pass
parasitics, corners     pass      12 of 12 corner and mode views
lvs                     pass      27 of 27 items; the kit's pads, SRAMs and the PHY as black boxes
power                   pass      on the workload of the bench
ir                      VDD, VSS  0.23% on VDD and 0.16% on VSS at the pads; the four analog
                        pass      supply nets had no feed point (error)
grid                    15 of 19  the same four analog nets
structure               5 of 6    six scan lockup latches not listed
crossings               13 of 15  the old netlist's decoded sdram_ready into three synchronizers
electrical              13 of 19  32 data pads at 10.39 pF against their tables' 10 pF
slack                   30 of 39  func setup -18.6 ns on scan data pins; output setup -1.0 ns on
                                  the data pads' enables; shift recovery, setup and hold
routing                 4 of 6    ports on the bond pads' TopMetal2; the checker stopped at
                                  DRT-0302 on the two pins of AVDD_RX
equiv, rtl              fail      the layout's netlist is older than files.synth and the RTL
bench, gatesim          fail      switching and round runs of the then bench; gate runs from a
                                  random start tripped the SDRAM model before reset
drc                     stopped   see below
======================  ========  ==============================================================

The slack lines that decided the next work::

    fail setup/func/slow_1p08V_125C: -18.578 ns, sdram_dq[4] to u_core/u_ingest_1/received_ff_crc[7]$_DFFE_PN0P_/SCD; 794 of 12911 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.99791 ns, u_core/u_sdram/dq_oe_q[3]$_DFF_PN0_/Q to sdram_dq[31]; 31 of 57 endpoints miss
    fail recovery/shift/slow_1p08V_125C: -3.926 ns, rst_n to u_core/u_playout_buffer_0/u_rd_ready_sync/stage_q[1]$_DFF_PN0_/RESET_B; 919 of 6267 endpoints miss
    fail hold/shift/slow_1p08V_125C: -2.5191 ns, sdram_dq[12] to u_core/u_arbiter/decision_start_q[1][0][5]$_DFFE_PN0P_/SCD; 957 of 19126 endpoints miss

Diagnosis and fixes
===================

- Scan data pins were timed in the functional mode, from the scan-in pads
  and along chains that cross former clock domains. The functional
  constraints now disable the scan flops' scan-data checks (commit 67d5a76).
- The data pads' output enable went through one OR gate and a fanout of 32
  from the enable register, 2.24 ns against 1.24 ns left after the pad's
  own 4.64 ns enable arc. An ECO stage gives each pad its own copy of the
  enable gate, fed at the byte's middle (run 4 of ``runs/runs.rst``).
- Shift recovery, setup and hold were never repaired, since the flow
  repaired against the functional constraints alone. The flow now repairs
  after the clock tree against the functional constraints with the shift
  constraints read as a second mode.
- The lockup latches are listed under ``[[allow]]``; the analog supply nets
  keep their RTL names through synthesis and have their pads as feed points.
- Each port now has one pin on the Metal5 shape of its pad's outer pin,
  which passes every routing item on run 5.
- The 10.39 pF of the data pads stays open: every bidirectional pad of the
  kit has enable tables that end at 10 pF, and the board's 10 pF is the
  target.

DRC
===

The DRC of this run was stopped after two and three quarter hours, still
in its extra rules, so the run wrote no report.json and no verdict. The
decks that had finished found: the 1,372 Pad.fR markers of the kit's bond
pads against their pads (noted by sign-off and not counted), nothing in the
front-end and well rules, density misses (global Activ, Metal1 and Metal2
under their minimum, AFil.g, M1.j, M2.j, and 4 to 11 windows under 25% on
each of Metal1 to Metal5, MxFil.h), and 84 TM1Fil.b and 84 TM2Fil.b
markers along the PHY's east edge, where the PHY's own top-metal fill and
the chip's come within 3 um. None of these is fixed yet.

Current density
===============

The project's current check (``make check-em``) was run by hand on this
run's drop tables and the DEF of run 2. It first stopped on the drop
solver's links from grid nodes to cells' supply pins, which are not drawn
wires; those are now counted and left out, with a guard that fails when
more than 5% of the segments match no wire. It then stopped on a Via4 of
VDD and a TopVia1 of VSS that it could not find in the DEF, so no current
density figure exists yet.
