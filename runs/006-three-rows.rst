=================================================
006: three reads of one source in three rows
=================================================

The switching run was changed (64b7cca) so that output 0 joins source 2 at
the switch word while output 1 comes back to it from black. Output 1 then
fills its buffer from the start of the next frame while outputs 0 and 2
fetch the current one, and when those two straddle a row boundary one round
holds reads of bank 2 in three rows. On the arbiter of run 14 the memory
monitor stopped the run::

    sdram command at cycle 130021: 010 bank 2 address 000
    sdram command at cycle 130023: 011 bank 2 address 033
    ...
    sdram command at cycle 130038: 011 bank 2 address 028
    ...
    sdram command at cycle 130050: 011 bank 2 address 029
    rounds: six back-to-back bursts from cycle 130004 take 59 cycles, over 56

The round budget has room for one row change between reads of one source
(4 cycles against 4.4 spare), not two. The arbiter now holds back one read
when all three reads of a round are of one source and in three rows: the
read of the port whose buffer holds the most words, which is the one
furthest ahead (47e9631). The switching run passes and reads a
``ROUND_MAX`` of 55 cycles; the other eight runs are unchanged, with the
workload at 270.000 Mb/s and 51.60 cycles.

Run 15
======

Run 15 is the layout of commit 47e9631, made by ``make signoff
SIGNOFF_FLAGS=--record`` on the build folder of run 14, so that every stage
from synthesis on was redone (the netlist changed in content). The flow
took 23 minutes to the filled GDS and the sign-off command 70 minutes.

::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

The open check is the data pads' board load, as in run 14. ``record`` wrote
``runs/signoff.csv`` afresh, since the layout changed. All project checks
passed (scan shift of 16 chains with 6 lockups, reset, PHY keep-out, pad
order, outline, current density, throughput, routed netlist equal to the RTL
with ``scan_en`` at 0).

=================================  ==============  ==============
Figure                             Run 14          Run 15
=================================  ==============  ==============
logic cells (sign-off count)       29,595          29,816
synthesized cells                  31,209          31,426
placed standard-cell area          713,547 um2     715,677 um2
global-route overflow              56              42
cell area after ECO                753,947 um2     748,028 um2
func setup, slow                   +0.464 ns       +0.260 ns
func hold, fast                    +0.038 ns       +0.036 ns
shift setup, slow                  +0.319 ns       +0.651 ns
shift hold, fast                   +0.023 ns       +0.035 ns
IR drop, VDD and VSS               0.248%, 0.171%  0.256%, 0.181%
current density, worst             14.0% (Metal1)  10.8% (Metal1)
power, bench workload              113.5 mW        113.9 mW
coverage, lines and branches       99.0%, 98.1%    98.8%, 97.8%
mutants                            26/30, 14/20    26/30, 14/20
bench time (sign-off's measure)    50 s            39.4 s
=================================  ==============  ==============

The worst functional setup path is still the data pads' output enable
(``u_core/u_sdram/dq_oe_q[3]`` to ``sdram_dq[31]``, +0.260 ns at slow), and
the worst hold path is the ingest packer's data into its SRAM
(``buf_wr_data[6]`` to ``u_ingest_buffer_2`` ``A_DIN[6]``, +0.036 ns at
fast). The rtl check left 124 of 21,132 compare points (the arbiter's
retimed look-ahead registers) to 20,000 random cycles, against 238 of
20,654 in run 14.

The kit's antenna deck, with diodes that only a higher metal joins not
counted, was run by hand on the run's GDS (49 minutes) and found no marker
in its 31 rules. It is not part of ``make signoff``.

Not checked in this run: the model of the memory round was not rerun. Its
abstraction of at most two rows per source now holds by the new rule, which
the switching run exercises.
