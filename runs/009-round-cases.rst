=====================================
009: bench runs for the round budget
=====================================

Three bench cases ran against the 56-cycle round on the RTL of 665278c,
with the bench of e7694fe. Every case is a committed run, and all three fail
on this RTL. The other nine runs pass.

Runs
====

===================  ==========================================  ============  ========  ======================
Run                  What it checks                              Time alone    Result    Figures
===================  ==========================================  ============  ========  ======================
slots                output 2 plays on after the table cut it    7.1 s (6.9    FAIL      ROUND_MAX 58, longest
                     out, its fetch behind outputs 0 and 1 on    before)                 pin span 55 of 398
                     source 0. ROUND_MAX at most 56 and spans                            checked
                     at the pins
rounds               table ``0 1 2 15 4 5 6 15``, every output   3.9 s         FAIL      pin span 60 cycles
                     on source 2, output 2 a frame late. Spans                           (ROUND_MAX 0)
                     at the pins
switching_shifted    the switching run with the lanes started    5.0 s, to     FAIL      pin span 59 cycles
                     one SPI read (about 5.7 us) later           the failure
===================  ==========================================  ============  ========  ======================

A failing run stops at its first error, so the times of failing runs are
shorter than those of the same runs once they pass (the switching run takes
6.7 s alone). The three runs add about 9 s to the bench on this RTL and
about 11 s once they pass, where the 40 s budget leaves about 3 s.

Cases
=====

**Writes-only round ending in the read bank (rounds).** The writes-only
round follows reads of bank 2, so the first-burst rule takes the first write
order whose first bank is not 2, which is W0 W1 W2. The reads-only round then
opens bank 2 in another row after the write, and its reads straddle two
rows::

  82124 WRITE bank 0      82132 WRITE bank 1      82140 WRITE bank 2
  82149 PRECHARGE 2       82151 ACTIVATE 2 row 00e
  82153 READ bank 2       82161 READ bank 2
  82169 PRECHARGE 2       82171 ACTIVATE 2 row 019
  82173 READ bank 2       82184 WRITE bank 0      (60 cycles)

An order ending in W0 or W1 hides the first row change under the last
write, which gives 55 cycles. ROUND_MAX counts only six-burst rounds and
stays 0 in this run. With every output on source 0 instead, the run passes
(41 spans, the longest 55 cycles): with three writes after a read of bank 0
the first-burst rule already picks W1 W0 W2, and bank 0 comes last only in
rounds of one or two writes, where no order can avoid it.

**Reads of one source changing row twice (switching_shifted).** Three reads
of source 2 fall in two rows, and none is in the row of the source's last
read (033). The reads are then ranked by port, which puts rows 029, 034, 029
in that order::

  130129 WRITE bank 0     130137 WRITE bank 2     130145 WRITE bank 1
  130153 READ bank 2 (row 029)
  130165 READ bank 2 (row 034)
  130177 READ bank 2 (row 029)
  130188 WRITE bank 0     (59 cycles)

This is not the writes-only case, since the round has writes and its last
write is to bank 1. The rule that a source changes row at most once a round
holds only when one read is in the source's last row. Other alignments of
the same run (seven and eight extra reads) failed at the end of the run with
ROUND_MAX 65 and 58.

**One output behind on a shared source (slots).** The arbiter measured a
round of 58 cycles. No span of six back-to-back bursts at the pins was over
55, so that round had an idle cycle or did not begin at a write after a read,
and the pins do not show which round it was. The longest checked span was
W1 W0 W2 and reads of bank 0 in rows 033, 035 and 035, 55 cycles.

Not checked
===========

- The longest AUTO REFRESH interval after initialization was 846 to 900
  cycles in the passing runs. The SDRAM model fails a run at 938 cycles
  without a refresh, but no run was made to see that check fail.
- The check that a window holds at least one span to measure was not seen
  to fail.
