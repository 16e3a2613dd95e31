=====================================
012: the release run on 0d5166b
=====================================

A clean clone of commit 0d5166b, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``. The layout is
identical to run 19's (final DEF and netlist equal line for line; the GDS
differs only in its header's date).

- ``make signoff``: 4,923 s (layout about 20 min, sign-off the rest). Verdict::

    SIGNOFF OPEN fsr_chip (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, levels, record

  ``record`` is not applicable because the run renewed ``runs/signoff.csv``.
  Figures: setup slack +0.381 ns, hold slack +0.026 ns, 31,793 synthesized
  cells, cell area 763,370 um2, wire 3.104 m, power 124.3 mW on the workload.
  Open: mutants over all modules 25 of 30 (26 required; control 14 of 20
  passes), and the data pads' load of 10.39 pF against 10 pF.
- The project's checks after it: ``check-figures`` FAILED, because it reads
  ``build/bench/workload.log``, which ``make signoff`` does not write in a
  clean build folder. The other project checks passed. This is a defect of
  the make targets, left open.
- ``make handoff``: 169 s, passed.
- ``signoff run --release`` was not run in the session; with two rows open
  it cannot pass.

The kit's extra DRC rules (``make drc-extra``) ran on run 19's GDS, the same
layout, in 7,190 s on one core: ``PASS drc 3 of 3 items``, with 1,372
markers inside black boxes where a bond pad meets its I/O cell not counted.
