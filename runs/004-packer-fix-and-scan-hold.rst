=========================================
004: the packer fix and scan pin hold
=========================================

Run 10 rebuilt the layout of run 9 with ``make finish`` from the synthesized
netlist, at the flow's own thread counts, and gave the same figures to the
picosecond (setup +0.535 ns, hold +0.008 ns), so the layout repeats.

The bench then found an RTL fault: after one ingest buffer overflow a
source stopped recording frames for good. The packer padded a frame to a
whole burst by the words it offered, not by those the full buffer kept, so
1 to 7 words stood ahead of the frame's mark and the arbiter, which drains
whole bursts and takes a mark only at an empty buffer, never took it. The
slots run now checks that both overflowed sources reject the overflowed
frame and complete one within two frames, and failed on the frozen RTL::

    FRAME_CNT of source 0 counts 0 rejected frames after its buffer overflowed, 0 before

Commit 5d5bbca counts the refused words in the padding. Synthesis gives
29,563 logic cells and 6,816 registers (29,578 and 6,807 before).

Run 11 is the first layout of that netlist. Functional timing met, but
shift hold missed at 24 scan enable pins, by up to 0.068 ns at the fast
corner::

    fail hold/shift/fast_1p32V_m40C: -0.068122 ns, scan_en to u_core/u_playout_0/u_unpacker/queue[6][0]$_DFFE_PN0P_/SCE; 24 of 20774 endpoints miss

These flops take clk_core through the transmit clock's test mux, later than
the scan enable leaf that reaches them. The flow's hold repair had kept
0.1 ns on them with placement parasitics. Against sign-off, placement
parasitics were off by up to 0.44 ns on such pins, while the router's own
extraction with the kit's rules came within 0.06 ns. The ECO stage now
extracts the routed layout before its edits, times shift mode, and puts a
delay cell in front of every scan enable or scan data pin under 0.1 ns of
hold at the fast corner, one cell per net (104 pins, 40 cells). Run 12 is
that ECO on the layout of run 11.

==============================  ===========  ===========  ===========
Slack (ns)                      run 10       run 11       run 12
==============================  ===========  ===========  ===========
func setup, slow                +0.535       +0.434       +0.464
func hold, fast                 +0.008       +0.039       +0.038
shift setup, slow               +0.940       +0.320       +0.319
shift hold, fast                +0.008       -0.068       +0.023
clocks, routing                 pass         pass         not run
==============================  ===========  ===========  ===========

The worst setup of run 12 is scan enable into the read capture flops,
which sample on the falling edge, at +0.319 ns in shift at the slow corner.
Functional setup is worst at a data pad's output enable (+0.464 ns).
