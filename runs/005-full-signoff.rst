==============================================
005: the full sign-off of runs 13 and 14
==============================================

Run 13 is the layout of run 12, rebuilt by ``make signoff`` from an empty
build folder on a new machine, on commit e783bc2. The make call synthesized,
placed, built the trees, routed, ran the ECO stage, the finish, seal ring
and fill, wrote the PHY's views afresh, ran the sign-off command with
``-j 6 --record`` and then the project's checks::

    make signoff SIGNOFF_FLAGS=--record

Synthesis gave the same 29,563 logic cells and 6,816 registers as before,
the ECO stage the same edits (104 thin scan pins, 40 delay cells, 32 enable
gates), and the layout the same placed area (713,547 um2) and global-route
overflow (56 edges) as run 12, so the layout repeats on another machine.
The flow took about a quarter of an hour to the filled GDS, and the
sign-off command just under an hour.

Verdict
=======

::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

The one open check is the 10 pF board load on the 32 ``sdram_dq`` pads,
listed in ``signoff/pending``::

    fail capacitance/func/slow_1p08V_125C: 32 pins over; worst u_pad_sdram_dq_0/pad 1.039e+04 fF (at most 1e+04)

``record`` was not compared, since this run wrote ``runs/signoff.csv``.
``frozen`` and ``levels`` have nothing to judge (no frozen database, no
hardened block).

======================  ========  ============================================================
Check                   Result    Figures
======================  ========  ============================================================
lock, design, size      pass      31,209 synthesized cells (29,595 logic) against the locked
                                  limit
structure, crossings    pass      15 of 15 crossing items; six listed lockup latches
equiv, rtl              pass      6 of 6 each, with scan_en and test_mode held at 0
bench                   pass      14 of 14 items, nine runs; 47 s together in this run
coverage                pass      lines 99.0%, branches 98.1%
mutants                 pass      26 of 30 (86.7%), control 14 of 20 (70%)
gatesim                 pass      18 of 18: nine runs on the synthesized and the final
                                  netlist, from three random starts and from all ones
placement, macros       pass      40,006 placed cells, 753,947 um2 (after ECO)
grid, routing, antenna  pass      19 of 19, 6 of 6, router violations 0
parasitics, corners     pass      12 corner and mode views
slack                   pass      39 of 39; see below
clocks                  pass      clock slew 54.8 ps at typical; port skew 0.129 ns on clk_mem
                                  at slow against 0.5 ns
electrical              open      13 of 19; the 32 data pads at 10.36 to 10.39 pF
sdc, constrained,       pass      24 of 24, 19 of 19, 3 of 3
exceptions
power                   pass      113.5 mW on the bench workload, 88.3 mW of it in the pads
ir                      pass      0.248% (2.98 mV) on VDD, 0.171% on VSS, against 3%
drc                     pass      591 rules with density, 0 markers; 1,372 Pad.fR markers
                                  where bond pads meet their pads, not counted by sign-off;
                                  the kit's extra rules off (over 10,000 cells)
lvs                     pass      27 of 27
rebuilt                 pass      the PHY's LEF and three Liberty files equal a fresh build
goals                   pass      270 Mb/s at least on every port, 51.6-cycle round
faults                  pass      5 of 5 planted faults fail their own check
======================  ========  ============================================================

Timing
======

Worst slack of each mode and corner, in ns, with 5% derating and the locked
uncertainty:

======  ============  =======  ==================================================================
Mode    Corner        Setup    Hold
======  ============  =======  ==================================================================
func    slow          +0.464   +0.127
func    typical       +1.048   +0.074
func    fast          +1.391   +0.038
shift   slow          +0.319   +0.127
shift   typical       +1.637   +0.073
shift   fast          +2.371   +0.023
======  ============  =======  ==================================================================

The worst paths::

    pass output_setup/func/slow_1p08V_125C: 0.46389 ns, u_core/u_sdram/dq_oe_q[1]$_DFF_PN0_/Q to sdram_dq[14]
    pass hold/func/fast_1p32V_m40C: 0.038097 ns, u_core/u_sdram/retime_q[4]$_DFF_PN0_/Q to u_core/u_playout_buffer_0/u_sram/u_sram/A_DIN[4]
    pass setup/shift/slow_1p08V_125C: 0.31928 ns, scan_en to u_core/u_sdram/capture_q[20]$_DFF_NN0_/SCE
    pass hold/shift/fast_1p32V_m40C: 0.022953 ns, scan_en to u_core/u_arbiter/combination_ok_q[15]$_DFFE_PN0P_/SCE

Functional setup at slow is bound by the data pads' output enable, whose
pad arc is 4.6 ns of the SDRAM output budget; the worst internal setup path
has +2.017 ns (SPI bus address to the slot table). Functional hold at fast
is bound by the SDRAM read data retimed into the playout SRAMs' data pins;
shift hold at fast by scan enable pins that the ECO stage left above its
0.1 ns mark.

Port budgets
============

Worst slack at the chip's interfaces in the functional mode, in ns, from the
timing tables of this run (setup at slow, hold at fast):

=========================================  =======  =======
Interface                                  Setup    Hold
=========================================  =======  =======
SDRAM outputs (commands, address, data)    +0.464   +6.545
SDRAM read data into the capture flops     +2.501   +4.256
SPI inputs (``spi_cs_n``, ``spi_mosi``)    +49.191  +0.243
SPI output ``spi_miso``                    +42.901  +2.114
PHY receive data and lock into the core    +6.817   +0.160
Core transmit data into the PHY            +14.701  +0.945
=========================================  =======  =======

The SDRAM outputs' hold is smallest at slow (+5.807 ns); every other
interface has its least hold at fast. In shift mode, the scan inputs on
``sdram_dq[15:0]`` have +3.320 ns of setup and +0.614 ns of hold at fast,
and the scan outputs +14.5 ns of setup and +2.5 ns of hold. The PHY's
data pins are wrapped in test mode (its outputs replaced by wrapper
registers, its inputs held), so the one PHY path timed in shift mode is
``TX_LOCKED`` under its maximum-delay bound, with +6.813 ns at slow. No
interface misses in either mode; the least margins are the data pads'
output enable (setup) and the PHY receive data (hold at fast, +0.160 ns).

Project checks
==============

``make checks`` after the sign-off command, on the final layout:

- scan shift: all 16 chains, 426 flops each, shift with their expected
  length, with 6 lockup latches in all;
- four-state reset: no control output unknown for 5,000 ns after reset, on
  the RTL and the synthesized netlist;
- PHY keep-out and supply separation: clear;
- pad order: all 94 pads as the pad ring table;
- outline: 3,846 x 2,565 um, aspect 1.50, set by the pad ring (52% of the
  synthesized area with scan and the macros needs a 2.604 mm2 core);
- current density, on this run's drop tables: worst use 14.0% on Metal1 of
  VDD, 4.9% on Via4, 4.6% on TopVia2;
- throughput figures: 270.0 Mb/s and 51.6 cycles;
- the routed netlist proved equal to the RTL.

Before this run the gate-level test-mode run failed on the final netlist
from every start (``MODE_SET within the 100 us power-up wait``): the scan
flops that drive the SDRAM command pins shift ones through them. The
specification now keeps the SDRAM out of use from the start of test mode
to the next reset, and the SDRAM model judges no command in that time
(commit e783bc2).

Bench run time
==============

The nine bench runs took 47 s together in this run, against the 40 s that
the bench was to stay under; run alone one after another they took 57 s
(slots 10.9 s, repeat_drop 9.2 s, switching 8.4 s). This is listed in
``signoff/pending``.

Run 14: the repeat on the final configuration
=============================================

Two planted faults were added after run 13 (for the current-density and
throughput checks, on small fixtures), and ``make signoff`` was run again,
without ``--record``, on commit 448a3a7. The make stages' content stamps
had changed form, so the make call synthesized and laid out the chip again
(twice, from a fault in the stamp's order that commit 35aba2a mends); the
ECO stage's edits, the placed area and every sign-off figure came out as
in run 13::

    SIGNOFF OPEN fsr_chip (not signed off): 31 passed; open: electrical; not applicable: frozen, levels

``record`` now compared the run with ``runs/signoff.csv`` and passed 17 of
17 items, every figure equal to the one recorded; ``faults`` passed 7 of 7.
The bench runs took 50 s together. All project checks passed again.

One figure differs in kind from run 13. The ``rtl`` check proved 6,009 of
6,241 registers' next states and 1,947 of 1,953 macro inputs, and let the
rest (the arbiter's look-ahead registers listed as retimed, and the playout
SRAMs' enables behind them, 238 of 20,654 compare points) rest on 64 random
runs of 20,000 cycles with no difference; in run 13 the same check ended
with a full proof, in about three quarters of the time. The project's own
equivalence of the routed netlist with the RTL (``make equiv-placed``)
ended EQUIVALENT after both runs.

After run 14 the two fault fixtures were renamed as text files
(``tests/faults/figures/workload_figures.txt``,
``tests/faults/em/one_strap_layout.txt``, commit 7b9c37f); the faults
check, run alone on that commit, passed 7 of 7 again.
