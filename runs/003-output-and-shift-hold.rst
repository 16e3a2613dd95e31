=====================================
003: SDRAM outputs and shift hold
=====================================

Run 6 left two misses in sign-off's timing: seven SDRAM data outputs
0.41 ns short at the slow corner, and hold in shift mode 2.07 ns short at
the scan inputs. Runs 7 to 9 start from the placed database of run 6 (same
netlist, same placement) and rebuild the clock trees, routing and the ECO
stage::

    make cts route finish
    signoff run signoff/fsr_chip.toml --only slack,electrical,clocks,routing --out build/signoff/run7

SDRAM data outputs
==================

The worst path of run 6 shows the output register itself driving 206 fF::

    u_core/u_sdram/dq_out_q[17]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   206.4 fF  1.21 ns
    _26255_/X (sg13g2_mux2_1)                                          0.65 ns
    u_pad_sdram_dq_17/pad (sg13g2_IOPadInOut30mA)                    4.51 ns
    -0.4078 ns, 7 of 57 endpoints miss

Synthesis builds the register's load enable as a mux in front of a scan
flop, and puts that mux with the data select at the ingest SRAM row, 630 um
from the pad. The register's output then runs back to that row on the same
net as the path to its pad. The ECO stage already split the scan data loads
off these nets. It now follows every output pad back to its I/O register
and moves every load that is not the next cell toward the pad behind a
buffer of its own (82 nets). The last flop of a scan chain, which reaches an
upper data pad through the scan output mux, keeps its own loads.

Shift hold
==========

The tester may change a scan input right at the clk_core edge at the pins,
and the first flop of each chain sees that edge about 2.5 ns later behind
the tree. The flow repaired shift setup but not shift hold. It now repairs
hold with the shift scenes loaded too (run 7). That left one path 0.34 ns
short after routing, whose flop is clocked through a receive clock's test
mux. The ECO stage then put one delay cell in front of each of the 16 scan
data pins (run 8), which left it 0.07 ns short at the fast corner, and two
(run 9), which closed it.

Results
=======

==============================  ===========  ===========  ===========  ===========
Slack (ns)                      run 6        run 7        run 8        run 9
==============================  ===========  ===========  ===========  ===========
func setup, slow                -0.408       +0.539       +0.535       +0.535
func hold, fast                 +0.046       +0.005       +0.007       +0.008
shift hold, slow                -2.072       -0.339       +0.156       +0.161
shift hold, fast                -0.970       -0.306       -0.072       +0.008
routing items                   6 of 6       6 of 6       6 of 6       not run
==============================  ===========  ===========  ===========  ===========

The worst functional setup path of run 9 is a data pad's output enable
(sdram_dq[26] from u_core/u_sdram/dq_oe_q[3], +0.535 ns). Functional hold at
the fast corner is thin, +0.008 ns from u_core/u_sdram/retime_q[16] into
the write data pin A_DIN[16] of a playout buffer's SRAM. Clocks passed 13 of 13 items on runs 7 and 8. The data pads'
10.39 pF against their 10 pF tables stays open (``signoff/pending``).
