=========
Test plan
=========

The chip testbench (``tb/fsr_tb.sv``) drives ``fsr_chip`` at its pins only.
The PHY's behavioral model stands in for the macro, with a video generator on
each receive lane and a capture of each transmit lane. An SDRAM model, an SPI
host and three output checkers complete it. The bench has nine runs, each
chosen by ``+test=NAME`` and listed in ``design.json``. A run passes when it
ends with ``BENCH PASS``.

Checks in every run
===================

These parts of the bench judge every run, whatever the run sets up.

=====================  ======================================================================
Part                   What it checks
=====================  ======================================================================
SDRAM model            the power-up wait and initialization sequence, the mode word, tRCD,
                       tRP (before ACTIVATE and before REFRESH), tRAS, tRC, tRRD, tWR, tRFC,
                       tMRD, bursts that cut each other, read and write data meeting on the
                       bus, a command to a closed bank, and 937 cycles at most between
                       refreshes
memory monitor         the ring invariant (no word written between the choice of its frame
                       and its read) and six back-to-back bursts at the pins within 56 cycles
output checkers        every line of each output against the source frame that it shows,
                       TRS words, black lines only where the run allows them, and the EDH
                       packet of every field, including its flags after a reset
=====================  ======================================================================

Runs
====

The time is that of each run alone, one after another on the project
machine, at commit 665278c. The nine runs took 30.4 s together.

================  ===========================================================================  ======
Run               Set-up and checks                                                            Time
================  ===========================================================================  ======
``workload``      all six ports at full rate over a window of six lines: the slowest port's    2.3 s
                  rate, ``ROUND_MAX`` with the refresh share, lines intact in the frame
                  store, buffer flags, frame sequence
``repeat_drop``   source 0 40% slow, source 1 9% fast, sources 1 and 2 at offset 2: repeats    5.5 s
                  and drops fall only where the rates call for them
``switching``     switches at the switch word, to black and back, three outputs on one         4.5 s
                  source: one frame decision per source and output frame, ``ROUND_MAX``
                  within 56 cycles
``edh``           reference packets from the model, active and blanking errors counted per     2.1 s
                  lane, the interrupt and its clear, packets with clear flags not compared
``resets``        lane unlock, lane disable, transmit unlock, output disable, an aborted SPI   5.5 s
                  transaction, a chip reset in mid-traffic with a transaction right after it
``spi``           reset values, field masks, slot page decode, unused addresses, short and     1.8 s
                  long transactions, ``SDRAM_READY`` interrupt, counter clears, second reset
``short_frames``  one frame a line short and one a line long: both rejected and counted,       3.9 s
                  the next frame written over them
``slots``         one source on three outputs, a lane that stops, the table reordered,         4.8 s
                  lengthened and cut until two buffers overflow, and recovery
``test_mode``     PHY inputs held, transmit data low and scan inputs undriven in capture and   0.04 s
                  shift, chain ends, and operation again after a reset
================  ===========================================================================  ======

Mutant survivors
================

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic, of which the bench must catch 26 and 14. The last full run caught
exactly 26 and 14. None of its ten survivors could be given a test that
kills it. Each is equivalent, changes nothing that a pin of the RTL shows, or
needs two events to meet in one cycle, which no run can aim at.
The reasons follow the table. For each one we ran all nine runs on the
sign-off's mutated design with that mutant selected, and every run printed
the same log as the unmutated design, apart from the simulator's wall time.
Mutant 90 was also applied by hand to a copy of the RTL and traced.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Place and change
     - Answer
   * - 7
     - ``sdram_controller.sv`` 603: ``done_port[3]`` stuck at 0 in the next
       ``port_busy_q``
     - equivalent (see `Port busy`_)
   * - 16
     - ``clock_mux.sv`` 9: input ``A1`` of the lane 0 receive clock mux
       inverted
     - test mode only, no pin of the RTL shows it (see `Test mode`_)
   * - 18
     - ``sram_2p_512x32.sv`` 24: ``shift`` stuck at 0 in the read enable of
       playout buffer 2
     - test mode only (see `Test mode`_)
   * - 23
     - ``calendar_arbiter.sv`` 432: ``!order_previous_valid_q`` stuck at 1 in
       ``combination_fallback``
     - equivalent (see `Round order fallback`_)
   * - 90
     - ``calendar_arbiter.sv`` 717: ``slot_free`` stuck at 1 for
       ``cmd_measure_q``
     - no run of the RTL shows it (see `Round measure`_)
   * - 91
     - ``sdram_controller.sv`` 263: ``act_wait_q[b] != 3'd0`` stuck at 0 in
       ``banks_rested``
     - equivalent (see `Refresh after PRECHARGE ALL`_)
   * - 93
     - ``elastic_buffer.sv`` 107: ``rd_running_q`` of playout buffer 1 never
       reset
     - no pin shows it (see `Read side of a playout buffer`_)
   * - 102
     - ``sample_packer.sv`` 265: ``mark_pending && !buf_mark_busy`` stuck at 1
       for ``buf_mark`` of ingest port 1
     - no check can reach it (see `Late frame mark`_)
   * - 106
     - ``sram_2p_512x32.sv`` 22: ``scan_en`` stuck at 1 in the shift term of
       ingest buffer 2
     - test mode only (see `Test mode`_)
   * - 109
     - ``elastic_buffer.sv`` 297: ``mark_complete_q`` of ingest buffer 2 never
       reset
     - equivalent (see `Mark status`_)

Port busy
---------

The arbiter holds a port in reset while ``port_busy`` is set or its own count
of bursts in flight is not zero. That count rises when the burst is issued,
before the controller queues it, and falls on ``cmd_done``, which the
controller registers one memory cycle after ``done_port``. The mutant keeps
``port_busy[3]`` set for one memory cycle after the last burst of playout
port 0 ends, which is exactly the cycle in which the count still holds the
port. At every edge where the arbiter samples them, the OR of the two is
unchanged. Nothing else reads ``port_busy[3]``, because the mark take reads
only the write ports' bits.

Round order fallback
--------------------

The fallback order is taken only when no combination meets every rule. Its
term is ``lead_allowed && (first_ok || last_ok)``. The mutated term lies in
the branch for rounds without writes, where ``last_ok`` is always true, so
the fallback equals ``lead_allowed`` with or without the mutant.

Round measure
-------------

The mutant lets the arbiter rewrite ``cmd_measure_q`` while it waits for
``cmd_ready``, which clears the flag of the first command of a round while
that command waits in the arbiter's command register. In the RTL simulation
the command has already been queued by then. The controller's clock comes
from the divider register, so its registers load in the same time step as
the arbiter's, after them, and take a command in the cycle in which the
arbiter loads it. The arbiter sees ``cmd_ready`` fall only afterwards. A
trace of the ``workload`` run on a hand-mutated copy shows it for the first
command of a measured round::

    controller takes first command, measure 1 at 600585543 ps
    mutant drops measure at 600602211 ps
    round measured, 51 cycles at 600827229 ps

Every run measured the same rounds, and printed the same log, with and
without the mutant.

Refresh after PRECHARGE ALL
---------------------------

The mutant drops one bank's ``act_wait_q`` from the condition that lets
AUTO REFRESH follow PRECHARGE ALL after tRP. The SDRAM model checks that
spacing, so an early REFRESH would fail any run. None can occur. Every
ACTIVATE and single-bank PRECHARGE serves the burst at the head of the queue,
which then reads or writes that bank, and its precharge wait (7 or 11
cycles) outlasts the activate wait. PRECHARGE ALL waits for every precharge
wait to end, so it finds every ``act_wait_q`` at zero and loads them all with
the same value, after which they fall together. While a refresh is at the
head of the queue, one bank's ``act_wait_q`` is therefore never the only one
above zero.

Read side of a playout buffer
-----------------------------

Both sides of a playout buffer take the same reset. ``rd_ready`` is
``rd_running_q`` ANDed with the synchronized write-side flag, which rises two
read clock edges after the reset ends, later than ``rd_running_q`` would, so
the read side is unchanged. The mutant changes only the write side's view,
which can become ready up to about two transmit clock cycles before the read
side leaves reset. A read burst for the port in that time would need a fetch,
and an output or transmit reset clears the port's fetch, which starts again
only at an output frame start after the reset. No run grants a read burst
that early, and no check can bound the first grant that closely from the
pins.

Late frame mark
---------------

When a frame ends while the previous mark is still pending, the packer posts
a late mark with ``complete`` clear. The mutant raises ``buf_mark`` one cycle
early in that case. The buffer ignores it unless its pending mark is taken in
exactly that cycle, and then the late mark is accepted one cycle earlier, one
word before the first word of the next frame at most. The frames on both
sides of the mark are rejected and written over in the normal and in the
mutated design, so the records, ``FRAME_CNT`` and every output are the same.
Only the SDRAM writes inside the rejected frames could differ, and only when
the mark take meets that single cycle.

Mark status
-----------

``mark_complete_q`` is written by every accepted mark, and the read side
reads it only while ``rd_mark_valid`` is set. That flag needs a mark toggle
that differs from the take toggle, and both toggles and the synchronizer
between them are reset with the buffer. After any reset a mark must be
accepted, which writes ``mark_complete_q``, before the flag can rise.

Test mode
---------

In test mode every register clock is ``clk_core`` and the data pads carry
scan data, whose chain ends the RTL ties low. Mutants 16, 18 and 106 change
only test mode: the clock edge of lane 0's registers, or the SRAM enables of
one buffer in scan shift or capture. What they change stays in registers and
SRAM words of the lanes and buffers. In test mode the SDRAM is out of use
(specification, section Test), the data outputs carry the tied chain ends,
``spi_miso`` stays low after the first 56 cycles and the PHY's inputs are
held, so no pin of the RTL shows these registers. The ``test_mode`` run
checks what test mode does show at the pins. The terms can be seen only
through stitched scan chains, which the RTL does not have.

Mutant check
------------

The sign-off mutant check on the bench and RTL of commit 665278c, with three
jobs, took 884 s and drew the same mutants as the last full run.

=============================  ========  ======  ========
Draw                           Mutants   Caught  Required
=============================  ========  ======  ========
all modules                    30        26      26
control logic                  20        14      14
=============================  ========  ======  ========

Its survivors are the ten in the table above. Two more mutants of the draw
over all modules were replaced as proved equivalent.
