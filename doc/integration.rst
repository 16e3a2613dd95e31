=================
Integration notes
=================

The chip is delivered as one flat level, ``fsr_chip``, with its pad ring, the
PHY macro and the digital core. These notes are for the board designer and
for the integrator who places the PHY's real views. Figures are from run 33,
which built the layout of commit 56a0d1d from a clean clone and ran sign-off
on it with ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder, and then ran ``make handoff``. Its RTL is that of 1.2 with the
repairs of ``runs/017-rtl-repairs.rst``, and each lock flag passes a reset
synchronizer of the register file before its plain synchronizer. Release
1.2 was run 28 (commit dda1ec5, tag v1.2), on the RTL of 1.1 (commit
8a9d503, whose arbiter and SDRAM controller count a port's bursts in flight
in three bits). Both layouts build the reset, scan enable and test-mode nets
as planned buffer trees (``flow/distribution.tcl``) and place spare-cell
clusters (``flow/spares.tcl``, see `Metal-only changes`_), 72 in each, and
neither ECO stage upsizes a reset buffer. Release 1.1 was run 24
(commit 4feec90, tag v1.1), whose ECO stage upsized 561 buffers on the reset
pad's shift-mode paths, and release 1.0 was run 21 (commit fde6ccc). Where a
table or paragraph rests on an older run, it names that run. A figure of run
28 or 24 in brackets shows how far a figure moved from 1.2 or 1.1.
The run records describe each run. Pins and registers are in the interface
specification, and the floorplan, grid and clocks behind these figures in
the specification.

Board
=====

- The SDRAM is one x32 SDR part of 4M x 32 (4 banks, 4096 rows, 256
  columns) that runs CAS latency 2 and burst length 8 at 60 MHz. Its clock is
  ``sdram_clk``, forwarded from the chip.
- Every SDRAM line is timed with 10 pF at the chip's pin. The budgets below
  are at the chip's pins and include the board's flight times.
- ``clk_core`` is 120 MHz in operation and at most 25 MHz in scan shift.
  ``genlock_clk`` (27 MHz) goes only to the PHY's transmit PLL. ``spi_sclk``
  runs at 10 MHz or less.
- ``test_mode`` and ``scan_en`` are tied low on the board.
- The analog supply pads of the PHY (``AVDD_RX``, ``AVSS_RX``, ``AVDD_TX``,
  ``AVSS_TX``) join no core rail and need their own supplies.

SDRAM interface
===============

The I/O registers launch address, commands, masks and write data on the
rising edge of clk_mem. ``sdram_clk`` is clk_mem inverted, so the SDRAM
samples them half a memory cycle (8.33 ns) later. Read data launched by a
rising ``sdram_clk`` edge is captured on the falling edge of clk_mem a full
memory cycle after that edge. The SDRAM's figures enter as the constraints
state them at the chip's pins:

==============================================  =========  ===========================================
SDRAM and board, at the chip's pins             Figure     Meaning
==============================================  =========  ===========================================
output setup (address, command, masks, data)    6.0 ns     the SDRAM's setup plus the board's skew of
                                                           the line against ``sdram_clk``
output hold                                     1.0 ns     the SDRAM's hold plus that skew
read access                                     7.5 ns     the SDRAM's access time plus the clock's
                                                           flight out and the data's flight back
read output hold                                2.5 ns     the SDRAM's output hold plus both flights
read data edge                                  1.0 ns     transition at the data pins, that of an SDR
                                                           SDRAM's own driver
==============================================  =========  ===========================================

Output budget
-------------

The worst output path is a data pad's output enable, from
``u_core/u_sdram/dq_oe_q[3]`` to ``sdram_dq[31]``, at every corner. Its
budget in run 33, in ns from the clk_mem edge at the ``clk_core`` pin, with
5% derating, is taken from sign-off's setup reports:

==============================================  =======  ========  =======
Item                                            Slow     Typical   Fast
==============================================  =======  ========  =======
clock tree to the I/O register                  4.23     2.74      1.89
register, fan-out buffer and enable gate        0.89     0.55      0.36
pad enable arc at the board load                4.45     2.78      1.99
data at the pin                                 9.57     6.07      4.24
``sdram_clk`` edge at the pin                   16.09    13.23     11.77
uncertainty and reconvergence                   +0.11    -0.02     -0.09
output setup                                    -6.00    -6.00     -6.00
required                                        10.21    7.21      5.67
margin                                          0.63     1.13      1.43
==============================================  =======  ========  =======

Each figure is rounded from the report on its own, so a sum can differ from
its parts by 0.01 ns. The ``sdram_clk`` edge is the half cycle of 8.33 ns
plus the forwarded clock's own path, through the same tree, an inverter and a
30 mA output pad at 10 pF (3.93 ns of pad at slow). The data pad's arcs are
read at 10.39 pF, see `Pads and board load`_. The margin at slow was 0.57 ns
in run 28 and 0.43 ns in run 24. Against run 28, the clk_mem tree of run 33
reaches the enable register 0.38 ns sooner (4.61 ns) and the forwarded
clock's pin 0.34 ns sooner (16.43 ns), and the register and its gates take
0.04 ns less (0.93 ns).

Margins of every SDRAM path in run 33, in ns:

============================  ======  ========  ======  ======  ========  ======
Path                          Setup,  Setup,    Setup,  Hold,   Hold,     Hold,
                              slow    typical   fast    slow    typical   fast
============================  ======  ========  ======  ======  ========  ======
address, bank, commands, CKE  1.069   1.460     1.664   6.943   6.872     6.865
masks                         1.064   1.421     1.617   6.973   6.903     6.893
write data                    0.703   1.217     1.482   5.687   6.232     6.511
data output enables           0.633   1.133     1.434
read data into capture        2.435   4.658     5.753   6.626   5.004     4.264
============================  ======  ========  ======  ======  ========  ======

The hold figures of the write data row hold for the data and the enables
together. The margins are from sign-off's timing tables, which keep only the
worse of the data and enable paths at each data pad. The data and enable
setup rows apart come from ``make report-dq``, run on run 33's sign-off
database and parasitics after the run, which gives the worse of data and
enable at every pad equal to sign-off's within a picosecond (+0.633 ns at
``sdram_dq[31]`` for the enable and +0.703 ns at ``sdram_dq[19]`` for the
data, at slow, against +0.574 and +0.664 ns in run 28). The chip's worst
functional hold, +0.031 ns at fast (+0.043 ns in run 28), is not at an SDRAM
port but at an SRAM data pin (``A_DIN[29]`` of playout buffer 2, from
``u_core/u_sdram/retime_q[29]``).

Read capture window
-------------------

The capture registers sample on the falling edge of clk_mem. Times are in ns
from the clk_mem rising edge at the ``clk_core`` pin. ``sdram_clk`` rises
8.33 ns later plus its path to the pin, and the word that this edge launches
is captured by the clk_mem falling edge at 25 ns plus the tree. The figures
are those of run 33, from sign-off's setup reports and, for the hold side,
from ``make report-read-window`` (``scripts/report_read_window.tcl``) on run
33's sign-off database and parasitics with the functional constraints, whose
setup margins equal sign-off's:

=========  =============  =============  ===============  =============  ============
Corner     Data settles   Data changes   Capture edge     Setup margin   Hold margin
=========  =============  =============  ===============  =============  ============
slow       26.04          35.38          28.77 to 29.33   2.43           6.63
typical    22.53          32.47          27.44 to 27.80   4.66           5.00
fast       20.70          30.98          26.68 to 26.93   5.75           4.26
=========  =============  =============  ===============  =============  ============

The data settles 7.5 ns after ``sdram_clk`` reaches the pin, plus the data
pad's input arc (1.52 ns at slow). It changes no sooner than 2.5 ns after the
next edge. The capture edge runs from its earliest (setup) to its latest
(hold) arrival. The margins are after uncertainty, reconvergence and the
register's own setup or hold. The capture edge follows the same tree as the
forwarded clock, so the window moves with the corner and the margin stays
at 2.43 ns or more (2.41 ns in run 24).

Pads and board load
-------------------

=====================================  ===========================  =============  ============
Pins                                   Kit pad cell                 Delay tables   Load at slow
=====================================  ===========================  =============  ============
``sdram_dq[31:0]``                     ``sg13g2_IOPadInOut30mA``    1 to 10 pF     10.39 pF
``sdram_clk``, commands, bank,         ``sg13g2_IOPadOut30mA``      2 to 30 pF     10 pF
address and masks
``spi_miso``, ``irq``                  ``sg13g2_IOPadOut16mA``      1 to 15 pF     10 pF
digital inputs                         ``sg13g2_IOPadIn``
serial lines and PHY supplies          ``sg13g2_IOPadAnalog``
=====================================  ===========================  =============  ============

The constraints put 10 pF on every output. At the data pads the timer adds
the pad pin's own capacitance, 0.366 pF at slow and up to 0.388 pF in its rise
and fall ranges. The output and enable arcs of the data pads are therefore
read at 10.37 to 10.39 pF, about 3.7% beyond the last point of their tables
(10 pF). Sign-off's electrical check holds each board-facing pin to its
tables' range and reports all 32 data pads at 10.39 pF at slow (10.37 pF
typical, 10.36 pF fast) against 10 pF. No bidirectional pad of the kit has
tables beyond 10 pF, so this check stays open (`Open items`_). A board whose
data lines load each pin with at most 9.61 pF keeps the pins within the
tables. The 30 mA output pads reach 10 pF inside their tables.

The kit's Liberty ``max_capacitance`` of these pads is far below any board
load (0.67 pF for the data pad and 2.63 pF for the 30 mA output pad at slow).
Sign-off judges board-facing pins by their tables instead, and their slew is
not judged.

Forwarded clock
===============

``sdram_clk`` is made in the core from clk_mem by an inverter at a leaf of
the clk_mem tree, balanced with the I/O registers, and leaves through the
first pad of the west edge, a 30 mA output pad, at 60 MHz. In run 33 it
reaches the pin 8.20 ns after the ``clk_core`` edge at its pin at slow,
5.17 ns at typical and 3.63 ns at fast (clock arrivals of sign-off's timing
check, against 8.57, 5.39 and 3.76 ns in run 28). The inverter input arrives
within the spread of the 59 output registers' clocks at every corner, 0.023
to 0.039 ns after the earliest of them (4.201 ns against 4.162 to 4.254 ns at
slow). These are late arrivals with the 5% derate, from a timing session on
run 33's sign-off database and parasitics, loaded as ``make
report-read-window`` loads them. In run 24 the inverter input arrived 0.01 to
0.02 ns before the earliest register (section Forwarded clock of the
specification).

For the board:

- Route ``sdram_clk`` and the SDRAM lines with matched flight times. The
  budgets take the skew of a line against the clock from the SDRAM's setup
  and hold, and the worst output path keeps 0.63 ns at slow (run 33).
- The read figures (7.5 and 2.5 ns) include the clock's flight to the SDRAM
  and the data's flight back, both at the chip's pins.
- The hand-off timing models do not carry the forwarded clock (section
  Hand-off views). A board-level timing of this interface should use the
  netlist with its SPEF and the functional constraints, or the figures above.

PHY
===

The PHY ``u_phy`` (module ``sdi_phy``) is 800 x 450 um. It stands at die
position (1,523.04, 1,768.86) um in R0, flush with the core's north edge and
centred under its 16 pads. Its core pins are on Metal4 along its south side,
lane 0 to the west, and its serial and supply pins on its north side.

=======================  ====  =====  =====  ===================================================
Pins                     Dir   Count  Side   Timing
=======================  ====  =====  =====  ===================================================
``RXi_CLK``              out   3      south  recovered 27 MHz clock, root of clk_rx i
``RXi_DATA[9:0]``        out   30     south  valid 15 ns after ``RXi_CLK`` rises
``RXi_LOCKED``           out   3      south  level, taken through synchronizers
``RXi_ENABLE``           in    3      south  static, ``CONTROL.INGEST_EN[i]``
``TXi_DATA[9:0]``        in    30     south  required 18.5 ns before ``TX_CLK`` rises
``TXi_ENABLE``           in    3      south  static, ``CONTROL.OUTPUT_EN[i]``
``TX_CLK``               out   1      south  27 MHz, locked to ``REF_CLK``, root of clk_tx
``TX_LOCKED``            out   1      south  level, taken through synchronizers
``REF_CLK``              in    1      south  ``genlock_clk``
serial ``rx/tx_p/n``     io    12     north  to the analog pads
``AVDD/AVSS_RX/TX``      pwr   4      north  on TopMetal2, to the analog pads
=======================  ====  =====  =====  ===================================================

Timing contract
---------------

The two timing figures and the pin names and sides are the contract with the
analog team. The lock flags are levels. Their clock arcs are cut and they are
bounded to one core period (8.333 ns) from the PHY's pins instead, since a
receive clock may stop while its lane is unlocked. Margins in the functional
mode in run 33, from sign-off's timing tables, in ns:

=================================  ======  ========  ======  ======  ========  ======
Path                               Setup,  Setup,    Setup,  Hold,   Hold,     Hold,
                                   slow    typical   fast    slow    typical   fast
=================================  ======  ========  ======  ======  ========  ======
receive data into ingest ports     19.13   19.58     19.84   0.322   0.181     0.109
transmit data into the PHY         14.86   16.22     16.98   2.305   1.396     0.904
lock flags to reset synchronizers  4.57    6.10      6.92
=================================  ======  ========  ======  ======  ========  ======

The lock flag row is the worst path from the four flags under their bound.
Each flag goes first to reset synchronizers, those of the buffers' reset
terms and its own lock reset synchronizer in the register file
(``u_rx_locked_hold``, ``u_tx_locked_hold``), which stands ahead of the
plain synchronizer of ``STATUS``. Sign-off's tables keep one path for each
endpoint, which at several of the buffers' reset synchronizers is a path
from an enable register or the PHY wrapper, so this row comes from a timing
session on run 33's sign-off database, loaded as ``make report-read-window``
loads it. In run 33 the row runs from ``RX1_LOCKED`` through one hold delay
cell and five slew buffers to the reset pin of ingest buffer 1's write-side
reset synchronizer. The worst flag into a lock reset synchronizer is
``TX_LOCKED``, with 6.70 ns at slow at the reset pins of
``u_tx_locked_hold``, as in sign-off's tables. The row gave 3.78 ns at slow
in run 28, to the read-side reset synchronizer, from sign-off's tables.

These rest on the PHY's Liberty, which the project writes from the two
figures, so they are estimates. The constraints derate the PHY's arcs by 10%
for that reason. In test mode the PHY's data pins are wrapped (see `Test`_),
and in run 33 the only PHY paths timed in shift mode are those from the four
lock flags.

Keep-out and analog supplies
----------------------------

No standard cell, Metal1 rail or core grid shape lies within 40 um of the
PHY, and the keep-out reaches up to the core's north edge. The core ring is
open across the PHY's north side. Each analog supply runs from its PHY pin on
TopMetal2 alone to its analog pad on the north edge, where a via stack outside
the pad drops to the pad's pin. The narrowest piece is 4 um of TopMetal2,
whose DC limit is 64 mA (``make check-em``). In run 33 ``make check-phy``
found the keep-out clear and the analog supply shapes apart from every other
wire (604 shapes).

The pads of the north edge are, west to east: the core pair, ``phy_rx_p/n``
of lanes 0 to 2, ``AVDD_RX``, ``AVSS_RX``, ``AVDD_TX``, ``AVSS_TX`` and
``phy_tx_p/n`` of lanes 0 to 2. The supply nets join no core rail. The PHY's
views state no current, so the drop of its supplies (0.001 mV at most in run
33) says nothing about the real PHY. Its real currents must be checked against
the 64 mA.

PHY views
---------

The PHY's abstract, Liberty (three corners) and placeholder layout are
generated by ``phy/make_views.py`` and ``phy/make_layout.py`` from the
figures of the specification. Its behavioral model for the testbench
(``phy/sdi_phy_model.sv``) is written by hand to the same figures, with
receive data changing at the rising edge of ``RXi_CLK``, the earliest that its
timing allows. They must be replaced by the analog team's views before
tape-out. A new view with other pin positions, blockages or timing needs the
layout rebuilt (``make gds``) and signed off again.

Power
=====

====================  ========================================================  ========================
Supply                Pads                                                      Feeds
====================  ========================================================  ========================
core ``VDD/VSS``      ``vdd/vss_w0`` (west edge, north end), ``vdd/vss_n0``     core ring and grid
                      (north edge, west of the PHY pads), ``vdd/vss_e0``
                      (east edge, north end)
I/O ``IOVDD/IOVSS``   ``iovdd/iovss_s0`` (south, after byte 0),                 the pad ring's I/O rail
                      ``iovdd/iovss_s1`` (south, after byte 2),
                      ``iovdd/iovss_w0`` (west, after ``sdram_a[11]``)
PHY receive           ``AVDD_RX``, ``AVSS_RX`` (north)                          the PHY only
PHY transmit          ``AVDD_TX``, ``AVSS_TX`` (north)                          the PHY only
====================  ========================================================  ========================

Each supply pad has a 1 um filler against its neighbours, because the kit's
rules break where an ``IOVDD`` pad abuts an ``IOVSS`` pad.

Measured on the workload
------------------------

The power check of run 33 takes the activity of the bench's workload run
(1.18 ms with all six ports at full rate) at the typical corner:

==================================  ========
Part                                mW
==================================  ========
pads                                97.8
sequential cells                    16.1
clock trees                         6.5
combinational cells                 3.26
SRAMs                               0.62
leakage                             0.012
total                               124.3
==================================  ========

By kind, the same total is 68.4 mW of internal power, 55.8 mW of switching
power and the leakage. The core rails carry the total less the pads, 124.3
less 97.8 mW, which is 26.5 mW and 22.0 mA at 1.2 V. The drop solver's own
total for ``VDD`` agrees at 26.5 mW. Run 28 gave 124.3 mW in all, 6.5 mW of
it in the clock trees and 3.13 mW in combinational cells. If all of the
pads' power is drawn from the 3.3 V I/O supply, the I/O pairs carry
97.8 mW / 3.3 V, about 30 mA, together.
The activity comes from a run without cell delays, so glitch power is left
out, and the PHY's views state no power. Both figures are estimates for the
board's supplies.

====================================  ==========================================================
Check                                 Figure
====================================  ==========================================================
static drop, VDD                      3.16 mV, 0.264% (limit 3%), at a clk_core tree buffer
                                      east of the core's centre, run 33
static drop, VSS                      2.10 mV, 0.175%, at a clk_core tree buffer west
                                      of the core's centre, run 33
current by pad, VDD                   11.48 mA west, 9.62 mA east, 0.94 mA north, run 33
current by pad, VSS                   9.97 mA west, 11.83 mA east, 0.24 mA north, run 33
DC current limits                     all met, at worst 13.3% on a Metal1 rail, 5.1% on Via4,
                                      4.8% on TopVia2, 3.2% on TopMetal1, run 33
====================================  ==========================================================

The current by pad is summed from the drop solver's current table over the
resistors that leave each bond pad (``make report-pad-currents``,
``scripts/pad_currents.py``), on run 33's drop solver tables, and each rail
draws 22.05 mA in all. The DC current figures are from ``make check-em`` on
the same tables, among the project checks of the run, and the same again
when run on their own afterwards. The drop check leaves the pads'
own current out and does not analyse ``IOVDD`` and ``IOVSS``, which feed no
logic cell.

Reset and start-up
==================

``rst_n`` is asserted asynchronously and released in each clock domain by
its own synchronizer, two edges of that domain's clock later. ``clk_core``
must run while ``rst_n`` is released. A receive domain stays in reset while
its lane is unlocked or disabled, and the transmit domain while the PLL is
unlocked. What each domain's reset alone does is in the specification
(section Resets). The reset check of run 33 holds ``rst_n`` low for 1,000 ns
(120 core clock edges) and finds no control output unknown for 5,000 ns after,
on the RTL and on the synthesized netlist.

While ``rst_n`` is low, ``sdram_cke`` is low, the command pins and
``sdram_dqm`` are high, the data pads do not drive, and ``spi_miso`` and
``irq`` are low. Start-up:

1. Release ``rst_n``. The controller raises CKE and sends NOP for 6,000
   memory cycles (100 us), then PRECHARGE ALL, eight AUTO REFRESH and MODE
   REGISTER SET, 6,046 memory cycles (101 us) in all by the controller's
   counters. ``STATUS.SDRAM_READY`` then reads 1, and ``IRQ_STATUS`` bit 24
   is set.
2. Write ``STANDARD`` and, if needed, the geometry registers while every port
   is disabled. They are static configuration. The output raster is held
   while every output is disabled, so it does not run during this step.
3. Write ``OFFSETS``, ``OUTPUT_SRC`` and the slot table if the defaults do not
   serve.
4. Set ``INGEST_EN`` and ``OUTPUT_EN``. Ingest ports begin at their next frame
   start. The output raster starts at ``FIRST_LINE`` with the standard and
   geometry of this moment, and each output sends black until its source has
   a complete frame.

Resets of single domains, switching and the order of colliding requests are
in the interface specification.

Test
====

======================  ========================================================
Pin                     In test
======================  ========================================================
``test_mode``           1 selects the scan configuration
``scan_en``             1 shifts, 0 captures
``clk_core``            the one test clock, 25 MHz or less
``rst_n``               the register resets directly, synchronizers bypassed
``sdram_dq[15:0]``      scan inputs of chains 0 to 15
``sdram_dq[31:16]``     scan outputs of chains 0 to 15
======================  ========================================================

=======  =============  ===========  ========================
Mode     ``test_mode``  ``scan_en``  ``clk_core``
=======  =============  ===========  ========================
func     0              0            8.333 ns
shift    1              1            40 ns
=======  =============  ===========  ========================

The shift mode is timed with ``scan_en`` free, so that capture at 40 ns is
timed too. In run 33 the 16 chains hold 434 or 435 flops each, 6,958 in all,
with 6 lockup latches, so a load takes 435 shift cycles. Shift setup has
+0.814 ns at slow, from ``scan_en`` through the three delay cells and five
buffer levels of its tree to the scan enable of
``u_core/u_sdram/capture_q[14]``, a capture register on the falling edge
(+1.474 ns in run 28, on the same kind of path). Shift hold has +0.031 ns at
fast on the functional hold path (``A_DIN[29]`` of playout buffer 2's SRAM). ``make check-scan`` shifted a pattern through all 16 chains
of the routed netlist with their expected length. The scan inputs and
outputs are timed at 40% of the period (limits of sign-off).

Test mode does this to the rest of the chip:

- Every register takes ``clk_core`` through its clock mux, and
  ``sdram_clk`` is ``clk_core`` inverted.
- Every domain's reset is the ``rst_n`` pad alone, with the lock and enable
  terms masked.
- The SRAM enables are held low while ``scan_en`` is high.
- The PHY is wrapped. Its outputs into the core are replaced by wrapper
  registers on ``clk_core``, its transmit data is held at 0 and its receive
  and transmit enables low, so every lane and transmitter is off.
- The SDRAM's command, address and mask pins follow the scan flops that drive
  them, so the SDRAM sees no valid command sequence. It is out of use from the
  start of test mode until the chip's next reset, whose release starts its
  initialization afresh.

Hand-off views
==============

``make handoff`` writes the views of the final layout into ``build/handoff``
from that layout and committed files only. It rebuilds no stage of the
layout. The figures below are from its run in run 33 (commit 56a0d1d), which
took 228 s with four threads from empty hand-off folders, unless a
paragraph names another run.

============================================  ==========================================================
File                                          Content
============================================  ==========================================================
``fsr_chip.gds``                              the merged layout with the kit's seal ring and the project's fill,
                                              as ``make gds`` leaves it
``fsr_chip.v``, ``fsr_chip_pg.v``             final netlist without and with supply pins
``fsr_chip.def``                              final DEF
``fsr_chip.lef``                              the chip's LEF abstract
``func.sdc``, ``shift.sdc``                   the constraints of each mode
``fsr_chip_<corner>.spef``                    parasitics at each corner
``fsr_chip_<corner>.lib``                     functional timing model at each corner
``fsr_chip_shift_<corner>.lib``               scan shift timing model at each corner
``fsr_chip_pads.tsv``                         pad list
``fsr_chip_scan.txt``                         scan description
``phy/``                                      the PHY's LEF, Liberty at three corners, behavioral model
                                              and placeholder GDS, the views that the chip merged
============================================  ==========================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

How each file is made and checked
---------------------------------

- The router reads the final DEF and writes both netlists and the DEF. Nets
  that the ECO stage named like instances get a suffix (none in run 33).
  Fill, pad fillers, corners and bond pads are left out of the netlists. The
  antenna diodes stay, because they load their nets, and so do the 1,152
  spare and tie cells.
- OpenROAD writes the abstract from the DEF.
- The router extracts the typical SPEF with the kit's reference rules. The
  slow and fast SPEF scale it by the spread of the kit's max and min rule
  sets over the nom set (resistance x1.1704 and capacitance x1.1146 at slow,
  x0.8296 and x0.8844 at fast in run 33). Each SPEF is read back against the
  netlist: every net with a load is annotated, and 1,062 drivers without
  loads are not. Of these, 864 are the spare cells' open outputs and 192 the
  SRAMs' unused read data pins.
- Each timing model is written in a session of its own, one corner loaded,
  from its mode's constraints without the input driving cells and without OCV
  derating, which the model's user applies.
- The pad list and the scan description are written from the final DEF, and
  their checks are described below.

Functional timing models
------------------------

The router's model writer gives ``sdram_clk`` no arc and relates the read
capture on the falling edge of clk_mem to the falling edge of ``clk_core``,
which never clocks it. Both are measured on the flat design in the model's
session and written into the model in place of the writer's:

- ``clk_core`` to ``sdram_clk``, a ``rising_edge`` arc with both output
  edges, since each edge of ``sdram_clk`` follows a rising edge of
  ``clk_core``. Its tables span a ``clk_core`` transition of 0 to 2 ns and a
  load of 2 to 30 pF.
- Setup and hold of every ``sdram_dq`` input against the rising edge of
  ``clk_core``. Their tables span a ``clk_core`` transition of 0 to 2 ns and
  a data transition of 0 to 2 ns.

The address, command, mask and write-data arcs are the writer's, from the
rising edge of ``clk_core``.

=====================  ==============================  ========================  ======================
Corner                 ``clk_core`` to ``sdram_clk``   read setup                read hold
                       at 10 pF, rise / fall (ns)      (ns)                      (ns)
=====================  ==============================  ========================  ======================
slow_1p08V_125C        8.27 / 8.16                     -3.44 to -1.78            1.90 to 3.52
typ_1p20V_25C          5.22 / 4.97                     -2.21 to -0.92            0.99 to 2.26
fast_1p32V_m40C        3.64 / 3.35                     -1.47 to -0.42            0.47 to 1.51
=====================  ==============================  ========================  ======================

The figures are read from run 33's models at their 10 pF and zero-transition
points (8.63 / 8.51 ns for the arc at slow in run 28). The arc delays are the
late values with an ideal ``clk_core`` edge, and the early values lie within
0.015 ns of them. The checks are the range
over the 32 data pins and both data edges, with an ideal ``clk_core`` edge
and a 1 ns data transition. A negative setup lets the data settle after the
edge.

Read data is captured on the falling edge of clk_mem, which is the rising
edge of ``clk_core`` at which ``sdram_clk`` rises. The phase of clk_mem
after reset follows from the divider and the core reset synchronizer,
counting the rising edges of ``clk_core`` from the first one at which the
synchronizer samples ``rst_n`` high:

- In reset and up to edge 2, clk_mem is low and ``sdram_clk`` is high.
- The core reset is released at edge 2.
- clk_mem rises at edge 3 and every odd edge after it, and falls at edge 4
  and every even edge.
- Commands, addresses and write data leave on the odd edges, and read data
  is captured on the even edges.

A board timing with these models needs the following, because the model
relates every SDRAM port to ``clk_core``, whose edges come twice as often
as clk_mem's:

- ``clk_core`` as a clock at the chip's pin.
- ``sdram_clk`` as a clock generated from ``clk_core`` that rises with the
  second rising edge of the ``clk_core`` waveform and falls with the third
  (``-edges {3 5 7}``). The model's arc gives its latency.
- The SDRAM's output and input delays against that clock.
- A setup multicycle of 2 and a hold multicycle of 1, both counted at the
  capturing clock (``-end``), from ``sdram_clk`` to ``clk_core``, because
  read data is taken on the second ``clk_core`` edge after the
  ``sdram_clk`` edge that sends it.
- A hold multicycle of 1 counted at the launching clock (``-start``) from
  ``clk_core`` to ``sdram_clk``, because commands and write data leave only
  on the ``clk_core`` edges at which ``sdram_clk`` falls.

Model check
-----------

OpenSTA reads each model in a wrapper of the chip's ports and times it with
the clocks at the ports, the port delays, loads, transitions and clock
uncertainty of the mode's constraints, and, in the functional mode, the
clock and multicycles above. For every SDRAM, SPI and PHY port and
``scan_en`` it finds the worst setup and hold path for each data edge,
inputs and outputs apart, and compares its slack and the phase of its
capturing clock edge within a ``clk_core`` period with the same path of
the flat design at the same corner. ``sdram_clk`` is timed as data from
``clk_core`` on both sides. A difference over 0.15 ns fails, as does an arc
on one side only. The PHY's serial ports have no arc on either side.
``rst_n`` and ``irq`` are bounded by max-delay exceptions, which a model
cannot carry, and are left out.

=====================================  ====  ==================  =============================
Model                                  Arcs  Largest difference  Where
=====================================  ====  ==================  =============================
``fsr_chip_slow_1p08V_125C``           362   0.069 ns            ``sdram_dq`` output hold, fall
``fsr_chip_typ_1p20V_25C``             362   0.115 ns            ``sdram_dq`` output setup, fall
``fsr_chip_fast_1p32V_m40C``           362   0.113 ns            ``sdram_dq`` output setup, fall
``fsr_chip_shift_slow_1p08V_125C``     296   0.043 ns            ``sdram_dqm`` output hold, rise
``fsr_chip_shift_typ_1p20V_25C``       296   0.019 ns            ``sdram_cas_n`` output hold, rise
``fsr_chip_shift_fast_1p32V_m40C``     296   0.008 ns            ``sdram_dqm`` output hold, rise
=====================================  ====  ==================  =============================

The tolerance is set by the data pads. The kit's bidirectional pad has
tables up to 10 pF, and so has the model's arc through it, while the
board's 10 pF and the pad's own pin lie beyond both. Every arc that does
not pass a data pad's output agrees within 0.05 ns (0.048 ns at most in
run 33, as in runs 24 and 28). In the shift models the largest difference is
shared by many ports, at slow and typical by every address, bank, command
and mask output.

The check was seen to fail on two bad models at the slow corner, on the
layout of run 15. The model as
the writer leaves it fails 352 of 362 arcs: the SDRAM outputs are up to
9.15 ns off because the forwarded clock has no latency, and the read checks
are 4.9 ns off with a capture phase of 4.167 ns against 0. A model whose
read checks alone are moved to the falling edge fails 128 arcs, each by
4.17 ns. That model is a planted fault of sign-off
(``read_capture_on_falling_edge``), which the check fails again in run 33
(capture phase 4.167 ns against 0).

Pad list
--------

``fsr_chip_pads.tsv`` has a row for each of the 94 pads, numbered
counter-clockwise as seen from above from the west end of the south edge:

=================  ==================================================================
Column             Content
=================  ==================================================================
``number``         pad number, 1 to 94
``edge``           south, east, north or west
``order``          position along the edge, west to east or south to north
``instance``       pad cell instance
``cell``           pad cell
``signal``         the chip's port or supply net on the pad
``direction``      input, output or inout from the port; power or ground for supplies
``supply``         the supply pair of the pad: ``IOVDD/IOVSS`` for digital pads,
                   ``VDD/VSS`` for core supply pads, ``AVDD_RX/AVSS_RX`` or
                   ``AVDD_TX/AVSS_TX`` for the analog pads by the PHY pin they reach
``bond_x_um``,     centre of the bond pad in um, in the die's coordinates
``bond_y_um``
=================  ==================================================================

The list is written from the final DEF, and each bond pad must be centred
on its pad. It is then held to the pad ring table and the digital pins
table of the interface specification, which the check reads from
``doc/interface.rst`` itself: the order of every edge, the supply pairs in
either order, the counts, the numbering and the direction of the 66 digital
pads. The check fails on a planted swap of ``spi_mosi`` and ``spi_miso`` in
the table (``pad_table_differs``). Swapping the two pads in the DEF fails it
too, on the bond pads left behind, and with their bond pads swapped as well
on the order of the east edge.

Scan description
----------------

``fsr_chip_scan.txt`` gives the settings of the test pins, the test clock,
a table of the 16 chains, the lockup latches, the shift sequence and every
chain's elements in order. Run 33 has chains of 434 and 435 flops, 6,958
flops and 6 lockup latches in all, and the longest chain takes 435 shift
cycles. No chain inverts. The test clock and pin timing come from
``constraints/shift.sdc``, and the pad numbers from the pad list.

The description is written from the chain list of scan stitching
(``build/flow/scan_chains.tsv``), and each chain is traced in the final DEF
through buffers, inverters and delay cells. Every element must take its
scan data from the one before it, the first from its scan input pad, and
the last must reach its scan output pad through the kept output buffer and
the pad's test mux. The trace fails when two flops of chain 0 are swapped
in the chain list (``scan_chain_out_of_order``). The shift itself is
simulated by ``make check-scan``.

Hand-off checks
===============

The files and how each is written are in section Hand-off views. The
hand-off of run 33 was made by ``make handoff`` with the hand-off target of
commit 56a0d1d, on run 33's layout, after its sign-off. It took 228 s and
passed. The model and SPEF figures are from its logs in the hand-off work
folder, and the other figures from run 33's sign-off and project checks:

===================================  ====================================================================
File                                 Checked
===================================  ====================================================================
``fsr_chip.gds``                     DRC with density 0 markers in 591 rules, LVS 27 of 27 items
``fsr_chip.v``, ``fsr_chip.def``     written with 0 nets renamed, the routed netlist with its spare cells
                                     proved equal to the RTL with ``scan_en`` at 0 (``make equiv-placed``)
``fsr_chip_<corner>.spef``           16 signal pins taken off the supply nets; read back at each corner
                                     with no loaded net unannotated or partly annotated and 1,062
                                     drivers without loads; slow takes resistance x 1.1704 and
                                     capacitance x 1.1146 of the extracted values, fast x 0.8296 and
                                     x 0.8844
``fsr_chip_<corner>.lib``,           compared with flat timing on every SDRAM, SPI and PHY-side
``fsr_chip_shift_<corner>.lib``      port arc, 362 arcs a functional model and 296 a shift model,
                                     none failing, largest difference 0.115 ns (Model check above)
``func.sdc``, ``shift.sdc``          copies of the constraints, which sign-off's sdc, constrained and
                                     exceptions checks pass (24, 19 and 3 items)
``fsr_chip.lef``                     not checked beyond being written
===================================  ====================================================================

Metal-only changes
==================

From release 1.2 the layout carries spare clusters for a functional fix that
keeps the base layers (``doc/plan.rst``, Spare cells). Each cluster holds an
inverter, a buffer, NAND2, NOR2, AND2, OR2, XOR2, a two-input mux, AOI21,
OAI21 and two scan flops with reset (``spare_<n>_<kind>``), with every input
on the cluster's own tie-low cells (``spare_<n>_tie_<k>``) and every output
open. The flops are held in reset with their clock low and are in no scan
chain. Run 33 has 72 clusters, 864 spare cells and 288 tie cells, with
clusters in every band of the floorplan, and every logic cell has a spare of
each of the 11 kinds within 217.2 to 247.3 um (``make report-floorplan``).

The layers of this kit split as follows:

================================  ==========================================================
Layers                            In a metal-only change
================================  ==========================================================
NWell, Activ, GatPoly, pSD,       base layers, unchanged: drawn below Metal1, with their
ThickGateOx, SalBlock, PolyRes,   fill (Activ and GatPoly filler) and markers (EXTBlock,
Cont                              HeatRes, SRAM, DigiBnd, Recog)
Metal1 to Metal5, Via1 to Via4    may change, with their fill
TopVia1, TopMetal1, TopVia2,      may change; the power grid and pad connections on them
TopMetal2                         are left as they are in practice
Passiv, dfpad                     unchanged (pad openings)
================================  ==========================================================

A change goes as follows:

- Synthesize the changed RTL and take the changed registers' fan-in cones,
  since no tool computes a functional patch.
- Give each new gate or register the nearest free spare of its kind; a
  register takes a spare flop, whose clock pin joins the nearest leaf net of
  its domain's clock tree and whose reset pin the nearest leaf net of its
  domain's reset tree (``dist_reset_<domain>_*``). Its scan enable and scan
  data stay tied, so the new bit is not scanned unless the change also
  moves a chain's scan data connection to it.
- In a session from the final DEF, take each used spare input off its tie
  net, connect the new nets, and leave the tie cells in place even where
  they end without a load.
- Route incrementally: remove the wires of every touched net, route them
  again, repair antennas on the changed nets only, and fill the metal again.
- Sign off with ``[frozen]`` holding this release's DEF as the start and
  ``base_layers`` kept, so that the check fails on any cell added, removed,
  resized or moved, and prove the new netlist against the new RTL.

A fix that needs more than a cluster's cells in one place takes spares from
neighbouring clusters, 300 to 430 um apart on the lattice.

Open items
==========

Sign-off ends OPEN on run 33 on the electrical check alone, as on runs 24
and 28. Its 30 other applicable checks pass, the mutants among them at their
bars (27 of 30 over all modules and 15 of 20 in control logic in run 28). The list of pending
items holds one item of sign-off:

- The 32 ``sdram_dq`` pads carry 10.39 pF at slow (10.37 pF typical,
  10.36 pF fast) against the 10 pF where their tables end (`Pads and board
  load`_). The board's 10 pF is the target, and no bidirectional pad of the
  kit reaches it with the pad's own pin.

The project's own target for the bench, its twelve runs in under 40 s
together, does not touch the chip, and its time follows the machine. It is
met on the machine of run 28 (34.0 s in that run's bench check) and was
missed on the machine of run 26 (52 to 72 s, ``doc/test_plan.rst``, Runs).

These figures rest on models and stay estimates until replaced:

- every PHY figure (timing, keep-out contents, supply current), from the
  project's own views;
- power and the pads' current, from a zero-delay workload run at the typical
  corner, with the PHY's power left out.

Run 33 also left these unchecked:

- The kit's extra DRC rules are not run by sign-off, since the design has
  over 10,000 cells. Run on their own by ``make drc-extra``, they passed on
  the layout of run 24 in 4,243 s (and on that of 1.0 in run 19), with the
  1,372 markers inside black boxes where a bond pad meets its I/O cell left
  uncounted by the check. They passed on the layout of run 28 in 5,811 s
  on that of run 32 in 5,091 s, and on that of run 33 in 5,220 s, with the
  same 1,372 markers uncounted.
- The antenna check could not judge the inputs of the pads and bond pads,
  whose LEF has no gate area.
- The kit's antenna deck counts a diode for all of a net's metal once any
  metal joins it, so a diode that only an upper metal reaches excuses the
  lower metals too. ``make antenna-strict`` counts each diode only from the
  metal that joins it. On run 26's GDS (the layout of run 24) it found no
  marker in its 31 rules (56 minutes on 8 threads), nor on the GDS of run 28
  (34 minutes), nor on the GDS of run 32 (34 minutes, 8 threads), nor on
  the GDS of run 33 (36 minutes, 8 threads). It sees
  only what the GDS holds, so the PHY's own gates and diodes, which its
  views do not draw, are not judged.

The ``rtl`` equivalence check proved 58 of 58 outputs and 6,951 of 6,951
registers' next states in run 33, and left no compare point to random runs.
In run 28 it proved 6,899 of 6,899, and in
run 24 6,364 of 6,495, with 131 of 21,420 compare points left to the random
runs.
