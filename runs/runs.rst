====
Runs
====

Each row is a routed layout judged by sign-off's timing and electrical
checks (``--only slack,electrical,clocks``). Runs 1, 2, 3, 5 and 6 were
built from an empty results folder, and run 4 is the ECO stage of its commit
on the routed database of run 3. Runs 1 to 5 lay out the first synthesis,
runs 6 to 10 the frozen RTL, and runs 11 and 12 the RTL with the packer fix
of 5d5bbca (runs 13 and 14 too). Runs 7 to 9 rebuild the trees, routing and ECO stage on the
placement of run 6; runs 7 and 8 ran earlier versions of the ECO script of
commit 0c6b3e7 (no scan data delay, then one delay cell). WNS and TNS are
functional setup at the slow corner, hold is functional hold at the fast
corner. Overflow counts the global-route gcell edges over the derated
capacity (none exceeded the real track count). DRC is the router's own count
after detailed routing; the kit's deck was not run. Area is the standard
cell area after placement on a die of 3.846 x 2.565 mm.

===  =======  ==============  =========  ==========  ========  ========  ===  ===========  ======================
Run  Commit   Stage reached   WNS (ns)   TNS (ns)    Hold      Overflow  DRC  Cells (um2)  Record
===  =======  ==============  =========  ==========  ========  ========  ===  ===========  ======================
1    3d7db9e  sealed GDS      -17.672    -353.9      +0.056    73        0    660,681      001-first-route.rst
2    c3e7a3a  sealed GDS      -18.578    -452.2      +0.047    39        0    665,224      001-first-route.rst
3    f71c1d7  sealed GDS      -0.751     -271.5      +0.035    59        0    665,123      001-first-route.rst
4    9cb54b6  sealed GDS      -0.751     -271.5      +0.035    59        0    665,123      001-first-route.rst
5    0f6436f  sealed GDS      -0.519     -172.0      -0.001    49        0    665,123      001-first-route.rst
6    ad64006  sealed GDS      -0.408     -1.6        +0.046    33        0    714,436      001-first-route.rst
7    0c6b3e7  routed, ECO     +0.539     0.0         +0.005    43        0    714,436      003-output-and-shift-hold.rst
8    0c6b3e7  routed, ECO     +0.535     0.0         +0.007    43        0    714,436      003-output-and-shift-hold.rst
9    0c6b3e7  routed, ECO     +0.535     0.0         +0.008    43        0    714,436      003-output-and-shift-hold.rst
10   0c6b3e7  routed, ECO     +0.535     0.0         +0.008    43        0    714,436      004-packer-fix-and-scan-hold.rst
11   5d5bbca  routed, ECO     +0.434     0.0         +0.039    56        0    713,547      004-packer-fix-and-scan-hold.rst
12   9a92653  routed, ECO     +0.464     0.0         +0.038    56        0    713,547      004-packer-fix-and-scan-hold.rst
13   e783bc2  full sign-off   +0.464     0.0         +0.038    56        0    713,547      005-full-signoff.rst
14   448a3a7  full sign-off   +0.464     0.0         +0.038    56        0    713,547      005-full-signoff.rst
15   47e9631  full sign-off   +0.260     0.0         +0.036    42        0    715,677      006-three-rows.rst
16   4a3a7af  full sign-off   +0.260     0.0         +0.036    42        0    715,677      007-bench-time.rst
17   e7e1ae1  slack only      +0.537     0.0         -0.086                                010-clock-stage-and-partner-rows.rst
18   20a8c7f  slack only      +0.384     0.0         +0.007    47        0    725,105      010-clock-stage-and-partner-rows.rst
19   f6cacf5  ECO, slack      +0.381     0.0         +0.026    47        0    725,105      010-clock-stage-and-partner-rows.rst
20   0d5166b  full sign-off   +0.381     0.0         +0.026    47        0    725,105      012-release-run.rst
21   fde6ccc  full sign-off   +0.381     0.0         +0.026    47        0    725,105      013-release-1.0.rst
22   babe3e8  full sign-off   +0.381     0.0         +0.026    47        0    725,105      014-burst-counts-and-reset-recovery.rst
23   8a9d503  full sign-off   -0.254     -2.0        +0.052    59        0    728,808      014-burst-counts-and-reset-recovery.rst
24   4feec90  full sign-off   +0.431     0.0         +0.052    59        0    728,808      014-burst-counts-and-reset-recovery.rst
25   098aaac  full sign-off   +0.431     0.0         +0.052    59        0    728,808      (this page)
26   f01a00c  full sign-off   +0.431     0.0         +0.052    59        0    728,808      (this page)
27   fce4bd6  sign-off, cut                                                                016-distribution-trees-and-spares.rst
28   dda1ec5  full sign-off   +0.574     0.0         +0.043    51        0    716,336      016-distribution-trees-and-spares.rst
29   b2a775e  slack only      +0.494     0.0         +0.029    78        0                 017-rtl-repairs.rst
30   (tree)   slack only      +0.453     0.0         +0.028    43        0                 017-rtl-repairs.rst
31   e9b3454  full sign-off   +0.453     0.0         +0.028                                017-rtl-repairs.rst
32   cd1e852  full sign-off   +0.471     0.0         +0.025    43        0                 018-spares-reach.rst
33   56a0d1d  full sign-off   +0.633     0.0         +0.031    104       0                 019-lock-interrupts.rst
34   e075d67  full sign-off   +0.627     0.0         +0.031    104       0                 020-top-metal2-ring-space.rst
===  =======  ==============  =========  ==========  ========  ========  ===  ===========  ======================

The first full sign-off run, on the layout of run 2, is recorded in
``002-first-signoff.rst``. Run 13 is the layout of run 12 rebuilt by
``make signoff`` from an empty build folder on another machine, with the
same figures, and the whole sign-off on it is recorded in
``005-full-signoff.rst``; its DRC count is the kit's deck as well, which
found nothing. One earlier full run, on the layout of run 12, ended in
SIGNOFF FAIL on the equivalence settings for the inserted scan and on
pending rows that no longer failed; commits f4c69fd, 9aa9e6a and ec4dd23
fixed those, and run 13 shows them passing. Run 14 rebuilt the same
layout from synthesis on commit 448a3a7 and repeated every figure.

Run 15 is the layout of the arbiter that holds back one of three reads of
one source in three rows, made and signed off by ``make signoff`` on commit
47e9631.

Run 16 is the same layout, signed off with the bench's faster models on
commit 4a3a7af; no stage of the layout was redone.

From run 17 on, WNS and Hold are sign-off's ``setup_slack_ns`` and
``hold_slack_ns``, the worst over modes and corners. From run 19 on, the
worst hold is at the fast corner in both modes, at ``A_DIN[14]`` of ingest
buffer 0's SRAM (+0.026 ns in shift mode, +0.026 ns functional, read from
sign-off's timing facts in run 21). The +0.202 ns given for run 19's
functional hold at the fast corner was the first path of the hold report,
which holds register endpoints only and leaves out the SRAMs' pin checks;
it is not the functional worst. Runs 17 and 18 were built from an empty build folder by
``make gds`` and judged by ``--only slack``; run 17's overflow and cell area
were not kept. Run 19 is the ECO stage of its commit on the routed database
of run 18.

Run 20 is the release run: ``make signoff`` from a clean clone of 0d5166b
with an empty build folder, whose layout equals run 19's.

Run 21 is the release run of 1.0: ``make signoff`` from a clean clone of
fde6ccc with an empty build folder, on another machine (15 cores). The RTL
and every layout input are those of run 20; the 15 figures that
``runs/signoff.csv`` records equal run 20's,
and its layout picture is the same file byte for byte.

Runs 22 to 24 are ``make signoff`` from clean clones with empty build
folders on the machine of run 21. Run 22 repeats run 21's layout with the
bench's join in the closing line. Run 23 lays out the RTL with the wider
burst counts of 8a9d503 and fails sign-off on one shift-mode recovery path
from ``rst_n`` (its WNS and TNS are that path group's). Run 24 adds the ECO
stage's reset buffer upsizing and is the release run of 1.1.

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
098aaac with an empty build folder, on the machine of run 21. Since 1.1 its
commits change the arbiter's unit bench, scripts, the README and documents,
and no RTL, constraint or layout input. It took 53 minutes 15 seconds and
ended as run 24 did::

    SIGNOFF OPEN fsr_chip (not signed off): 30 passed; open: electrical; not applicable: frozen, levels, record

with every project check passed after it. Its final DEF is the same file
byte for byte as run 24's, so is its layout picture, and ``--record`` left
``runs/signoff.csv`` unchanged. The mutant check caught 27 of 30 and 15 of
20 with the same survivors, and ``make handoff`` on the same build passed
in 107 s (largest model difference 0.115 ns at typical, as before).

Run 26 is ``make signoff`` from a clean clone of f01a00c with an empty build
folder, on a new machine (15 cores, 47 GB), whose cache held nothing of the
earlier runs. Since run 25 its commits change the arbiter's unit bench,
documents and run records only. The continuous-integration test ran beside
it for its first 21 minutes. It took 96 minutes 50 seconds, 75 minutes of
them in the sign-off command (its last check, LVS, ended 4,491 s in), and
ended::

    SIGNOFF OPEN fsr_chip (not signed off): 31 passed; open: electrical; not applicable: frozen, levels

Without ``--record``, the record check compared the run with
``runs/signoff.csv`` and passed 17 of 17, so it counts among the 31. Every
figure of its report equals run 24's as this page and the README give them
(setup +0.431 ns, hold +0.052 ns, shift setup +0.973 ns, 32,088 cells,
762,806 um2, 124.1 mW, IR drop 0.257%, mutants 27 of 30 and 15 of 20 with
the same eight survivors, coverage 98.8% of lines and 97.9% of branches), and
its layout picture is run 24's file byte for byte. Its final DEF
(``eco/6_final.def``) has the SHA-256 sum
2dd8ac62437681e867d3763cab534daef3436b308607117df3923e987250ce90, against
which a later rebuild can be compared; run 24's DEF was not kept on this
machine, so the two were not compared. Every project check
passed after it, and ``make handoff`` on the same build passed in 216 s
(largest model difference 0.115 ns at typical, as in runs 24 and 25). The
bench's runs took 72 s in the bench check, against 25 to 33 s on the machine
of runs 21 to 25, and the whole of ``make signoff`` took 1.8 times as long
as run 25 there. The I/O register distances, the congestion
markers by band, the current by pad and the SRAM supply pin drop in
``doc/plan.rst`` and ``doc/integration.rst`` are read from this run's build
by ``make report-floorplan`` and ``make report-pad-currents``. Excerpts of its
report are in ``015-signoff-excerpt.txt``.

After run 26, ``make antenna-strict`` (``scripts/antenna_strict.py`` at
9427f5b) ran the kit's antenna deck, with each diode counted only from the
metal that joins it, on run 26's final GDS: 31 rules, no marker, from 07:46
to 08:42 on 8 threads. The same deck on run 15's GDS, by hand, had found no
marker either (``006-three-rows.rst``). ``make fault-antenna-strict`` shows
the check failing (14 Ant.b markers) on a small GDS that the kit's deck
passes.

Runs 27 and 28 lay out release 1.2, whose planned distribution trees and
spare clusters are described in ``016-distribution-trees-and-spares.rst``.
Run 27, ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
fce4bd6, was cut off in its sign-off when its machine was shut down, and its
figures were lost with the build. Run 28 is the release run of 1.2, the same
command and ``make handoff`` from a clean clone of dda1ec5 on a new machine
(15 cores, 2.2 GHz), which built the same final DEF as run 27. It ended
SIGNOFF OPEN with 30 checks passed and only electrical open, every project
check passing and ``make handoff`` passing, in 49 min 44 s and 3 min 33 s.
Its cell area in the table is that of placement, before the 864 spare and
288 tie cells that the clock tree stage adds; the routed layout holds
769,719 um2. The excerpt of its report is ``016-signoff-excerpt.txt``.
On its build, ``signoff run --release``, ``make antenna-strict`` and
``make drc-extra`` ran afterwards, and ``make gds`` on a8dbc56 repeated its
final DEF byte for byte (the same record).

Runs 29 to 31 lay out the RTL repairs after 1.2
(``017-rtl-repairs.rst``). Run 30 was built from a work tree holding the
reset hold before it was committed as b76c679 and e9b3454, whose RTL is the
same. Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of e9b3454; its overflow and placed area were not read into this table.

Run 32 lays out the spare step that counts the places in front of the data
pads (``018-spares-reach.rst``): ``make signoff SIGNOFF_FLAGS=--record`` and
``make handoff`` from a clean clone of cd1e852, beside the folder of the
locked limits, so that its lock check ran. Its placed area was not read into
this table.

Run 33 lays out the lock interrupt repair (``019-lock-interrupts.rst``):
``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` from a clean
clone of 56a0d1d, beside the folder of the locked limits. Its placed area
was not read into this table.

Run 34 lays out the core ring with its lines 5 um apart
(``020-top-metal2-ring-space.rst``): ``make signoff SIGNOFF_FLAGS=--record``
and ``make handoff`` from a clean clone of e075d67, beside the folder of the
locked limits. Its placed area was not read into this table.
