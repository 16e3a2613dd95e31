================================================================
010: the memory clock stage, the partner-row rule and two layouts
================================================================

This record covers the arbiter changes of d286cea and f92ce77 (design
review, cases S8 to S11), the comparison that shows the memory clock stage
in a zero-delay simulation, and the layouts of runs 17 to 19.

The memory clock stage (d286cea)
================================

clk_mem is the output of a divider register. At the core edge that it
shares with clk_mem, a clk_mem register takes the old value of a core
register in the layout, but the new one in a zero-delay simulation, because
the divider's new value, and with it the clk_mem edge, comes after the core
registers' updates. d286cea copies the arbiter's command and mark take at
the core edge between two clk_mem edges (case S8), and holds back a lone
write to the bank of the last read (case S9).

A scratch copy of the RTL makes the divider change in the active region of
the simulation, before any register of either clock takes its new value, as
with balanced clock trees in the layout. It is not committed; the change is
to ``rtl/clock_reset.sv`` only::

    always @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) mem_divider_q = 1'b0;
      else mem_divider_q = ~mem_divider_q;
    end

On the RTL of 3f4c460 the scratch bench and the RTL bench printed identical
logs, apart from the simulator's closing lines (which start with ``- ``
and carry its wall time), for workload, switching (+bring_up_reads=1), slots (+tx_lock_ns=290000),
slots_partner (+tx_lock_ns=260000), frame_choice and rounds, and every one
passed. The comparison can fail: with the arbiter and controller of
8694492, before the stage, the switching run's logs differ between the two
(145 rounds judged at the pins and a longest AUTO REFRESH interval of 909
cycles in the scratch bench, against 60 and 905 in the RTL bench).

The partner-row rule and the round measure (f92ce77)
====================================================

Run record 011 found the slots run failing at transmit lock times of 260 and
280 us on the RTL of 665278c. On d286cea the slots run at 250, 260, 270, 280
and 290 us failed at 260 and 280 us (six bursts in 59 cycles at the pins)
and at 290 us (``ROUND_MAX`` 58). With the partner-row rule below alone, a
sweep from 230 to 310 us in steps of 10 us failed at 290 and 310 us
(``ROUND_MAX`` 58) and passed elsewhere.

At 260 us (case S10) outputs 0 and 1 read source 0 in row 034 and output 2
in row 027. Output 1 waited for room in one round, so that round read 034
and then 027, and the next round granted output 1 alone, back in 034::

    176082 WRITE bank 2    176106 READ bank 0 (row 034)
    176090 WRITE bank 0    176118 READ bank 0 (row 027)
    176098 WRITE bank 1    176130 READ bank 0 (row 034)
                           176141 WRITE bank 2

A read outside its source's lead row now waits one round, never two in a
row, while a partner in the lead row waits only for room.

At 290 us (case S11) a trace of the arbiter showed a six-burst round
(WRITE at cycle 94150, READs at 94174, 94182 and 94190) followed by three
rounds that granted nothing, since no port was ready; the next round's first
WRITE came at 94208 after a row change, and the round measured 58 cycles. A
round that grants nothing now leaves the round before it unmeasured.

With both changes, and the scratch changes above undone, the slots run
passed at every lock time from 230 to 330 us in steps of 10 us and at 215
us, with round figures from 51.66 to 55.86 cycles. design.json runs slots at
290 us and slots_partner at 260 us; on the arbiter of d286cea they fail at
``ROUND_MAX`` 58 and at 59 cycles, on f92ce77 they pass.

Layouts
=======

Run 17 laid out e7e1ae1 (the RTL of d286cea) with ``make gds`` from an empty
build folder. Sign-off's slack check failed one endpoint: shift hold at the
fast corner, -0.086 ns, from ``sdram_dq[5]`` to the scan data pin of
``u_ingest_2/received_ap_crc[3]``. The repair had put two inverters between
the pad and that pin, and the ECO stage's search for scan data pins behind
the data pads followed only buffers and delay cells, so that pin got one
delay cell where the others got two. 20a8c7f makes the search follow
inverters too.

Run 18 laid out 20a8c7f (the RTL of f92ce77): setup slack +0.384 ns, hold
+0.007 ns, both passing; the hold was a ``scan_en`` pin in shift mode at the
fast corner, which the ECO stage's own extraction had put above its 0.1 ns
threshold. f6cacf5 raises the threshold to 0.15 ns: 114 scan pins were
found under it (40 before) and took 90 delay cells (22 before). Run 19 is
the ECO stage of f6cacf5 on the routed database of run 18: setup +0.381
ns, hold +0.026 ns (shift, fast corner); functional hold at the fast corner
is +0.202 ns. Global routing ended with 47 tracks over on 44 gcell edges, no
edge short of real tracks, and the router reported no DRC; the standard cell
area after placement is 725,105 um2.
