=====================
001: the first routes
=====================

The synthesized chip was taken from the placed database through clock trees,
global and detailed routing, antenna repair, fill cells, the final merge
with the seal ring and metal fill, and sign-off's timing, electrical and
clock checks were run on each routed DEF::

    make place cts route gds
    signoff run signoff/fsr_chip.toml --only slack,electrical,clocks --out build/signoff/route

Five layouts decided something. Runs 1, 2, 3 and 5 were built from an
empty results folder, and run 4 repeats only the ECO stage on the routed
database of run 3. All five lay out the same netlist, the synthesis of
13:07, although synthesis ran again several times during these runs. The
flow marks its copy of the netlist as made, so the database built from it
was never rebuilt (see Open).

What stood from the start
=========================

The router closed every layout with no violation of its own rules, in
about ten seconds of detailed routing, and left no antenna fault. The clock
trees passed every clock check. One tree from the clk_core pad reaches all
6,289 clock pins through the test clock muxes. The SDRAM I/O registers
arrive within 0.13 ns of their mean, and the forwarded clock's inverter
among them (4.44 ns against 4.56 ns for the latest register at the slow
corner, run 3). The worst clock slew is 63 ps against 150.

The first routing run stopped on 468 markers of one rule, all on the via
stacks that join the PHY's analog supplies to their pads::

    Violations left: 144 Minimum Cut on Via2, 144 Minimum Cut on Via3, 144 Minimum Cut on Via4, 36 Minimum Cut on TopVia1.

The kit wants two cuts under metal wider than 1.4 um, and the router counts
the cuts of each via alone, so the arrays of single-cut vias failed. The
stacks are now one via of many cuts on each layer, and the markers went.

The flow's own extraction stops on the 86 pad nets, whose port, pad and
bond pad pins overlap without a wire::

    [ERROR RCX-0577] 86 faults of the layout; no parasitics are kept.

A bond pad pushed 1 um into its pad changed nothing, so the final stage now
runs without that extraction, and sign-off extracts the layout itself.

Run 1 to run 2: spreading the port logic
========================================

Global routing of run 1 left 73 gcell edges over the derated capacity,
mostly horizontal (65 of its 85 congestion markers) and all in the band
between the buffer rows, where the packers, unpackers and the 32-bit buses
meet. The placer had packed that logic to its
target density of 0.45 while the core as a whole is 16% full. At 0.35 the
count fell to 39, and the worst SDRAM output path gained 0.85 ns from
shorter wires. Shift-mode recovery lost 1.1 ns, since the flow did not yet
time shift at all.

Run 2 to run 3: shift mode and the data output enables
======================================================

Three causes were left in run 2:

- Each byte's output enable is one register and one gate driving eight pads
  across 640 um, and the placer had put the four registers with their scan
  chain, up to 1.7 mm from their bytes::

      output_setup/func/slow_1p08V_125C: -0.99791 ns, u_core/u_sdram/dq_oe_q[3]$_DFF_PN0_/Q to sdram_dq[31]

- The router's repair went by the worst end, the scan inputs into the first
  flops of the chains, which the functional constraints timed across
  asynchronous clocks, and stopped there.
- Shift mode was never seen by the flow. Its scan_en tree and the reset's
  test bypass reach every register::

      recovery/shift/slow_1p08V_125C: -3.926 ns, rst_n to u_core/u_playout_buffer_0/u_rd_ready_sync/stage_q[1]$_DFF_PN0_/RESET_B

The fixes were these. A cell that serves several pads of one byte now joins
the window of the byte's middle pad. After the functional repair the shift
constraints are read as a second mode and setup and recovery are repaired
on both. The router's repair is told to close every end within reach. An
ECO stage on the routed database gives every data pad its own copy of the
byte's enable gate, fed by buffers at the byte's middle.

Run 3 still missed three data outputs by up to 0.33 ns. Each output
register also drove the next flop of its scan chain far off, through a
buffer that the repair had added for slew. In run 4 the ECO stage moves such
scan loads behind small buffers of their own, and every SDRAM output meets
its budget at all three corners, the worst by 2 ps at the slow corner.

Run 5: one pin for each port
============================

A layout check of run 4 (``--only routing,antenna,placement,macros,grid``)
stopped on the ports::

    error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm AVDD_RX
    fail top_layer: 82 nets above Metal5: AVDD_RX on TopMetal2 at 1803.000 2460.000 um, ...

The pad ring's terminal command had given each port one pin on its bond
pad and another on its pad, both on TopMetal2. The pad ring now gives each
port a single pin on the Metal5 shape of its pad's outer pin. In run 5 the
routing check passes every item: no opens among 39,402 signal nets, no
shorts, no rule violations, nothing above Metal5.

Run 6: the current netlist
==========================

Run 6 lays out the synthesis of 15:47, the first since the netlist's
database is rebuilt on every floorplan. Functional setup now passes at
every corner (+1.047 ns at slow), since the static configuration is
registered in each clock domain, and the grid check passes 19 of its 19
items with the PHY's analog supplies under their own names. Seven data
outputs miss at the slow corner (``dq_out_q[17]`` to ``sdram_dq[17]``,
-0.408 ns), which the ECO stage did not reach, for a cause not found in this run.
Its GDS carries the seal ring and metal fill like the others.

Figures
=======

Sign-off figures at the slow corner, unless a row names another corner.

======================================  =======  =======  =======  =======  =======  =======
Check                                   Run 1    Run 2    Run 3    Run 4    Run 5    Run 6
======================================  =======  =======  =======  =======  =======  =======
functional setup, WNS (ns)              -17.672  -18.578  -0.751   -0.751   -0.519   +1.047
functional setup, failing endpoints     533      794      640      639      700      0
SDRAM outputs, WNS (ns)                 -1.845   -0.998   -0.332   +0.002   -0.098   -0.408
SDRAM outputs, failing endpoints        27       31       3        0        1        7
functional hold, fast (ns)              +0.056   +0.047   +0.035   +0.035   -0.001   +0.046
shift setup (ns)                        -0.396   -0.873   +0.377   +0.379   +0.691   +0.985
shift recovery (ns)                     -2.797   -3.926   +1.513   +1.484   -0.091   +3.366
shift hold (ns)                         -2.476   -2.519   -2.130   -2.129   -2.124   -2.072
DQ pad pins over 10 pF                  32       32       32       32       32       32
clock latency, clk_mem (ns)             4.936    5.621    4.289    4.290    4.178    3.983
largest skew between registers (ns)     0.800    0.862    0.823    0.813    0.814    0.768
global-route overflow (edges)           73       39       59       59       49       33
router violations                       0        0        0        0        0        0
======================================  =======  =======  =======  =======  =======  =======

The functional setup of runs 3 to 5 is read with constraints that no
longer time the scan data pins in functional mode, a change that was still
open in the working tree at run 3, so its endpoint count is not comparable
with runs 1 and 2. What fails there is the crossing from
``u_registers.standard_q`` into the playout unpackers, 0.52 ns over its
8.333 ns bound in run 5. Run 5 also misses by under 0.1 ns at three single
endpoints: one data output (``sdram_dq[22]``), the hold of one SRAM address
pin at the fast corner, and the recovery of one register in shift.

Open
====

- Shift hold fails from the scan ports (sdram_dq, scan_en, spi_mosi), whose
  minimum input delays in the shift constraints count from the clock edge
  and not from the clock's arrival at the registers, about 2.4 ns later at
  the slow corner. On the clock-tree database of run 1, every failing
  path started at a port.
- The 32 data pads see 10.39 pF at their pad pins, the board's 10 pF and the
  pad's own input capacitance, over the 10 pF that their tables reach.
- Seven SDRAM data outputs of run 6 miss by up to 0.41 ns at the slow
  corner.
- Runs 1 to 5 laid out the netlist of 13:07, because the flow kept the
  database that it had first built from its netlist copy. The floorplan
  stage now removes that database on every call. The stale netlist is also
  why run 5 names the PHY's analog supply nets ``_00841_`` and so on, so
  that sign-off's grid check finds none of its feed points.
- The kit's DRC and LVS decks were not run outside sign-off. A full sign-off
  run in the workspace read the GDS of run 2: its back-end rules found only
  the 1,372 Pad.fR markers of the kit's bond pads against their pads, which
  sign-off does not count, and its front-end rules nothing. The density
  rules failed: global Activ, Metal1 and Metal2 under 35% (AFil.g, M1.j,
  M2.j) and 4 to 11 windows of 800 um under 25% on each of Metal1 to Metal5
  (MxFil.h). The extra rules found 84 TM1Fil.b and 84 TM2Fil.b markers,
  all along the PHY's east edge, where the PHY's own top-metal fill and the
  chip's come within 3 um.
- The GDS has no active or poly fill. The kit's script for it was stopped
  after 17 minutes at 21 GB on this die.
- Power and IR drop were not run.
