Release 1.0.1
=============

Release 1.0.1 carries the design of release 1.0 unchanged. It was cut again because a
clean clone of 556b372, the commit that the README named for release 1.0, did not sign
off: ``make signoff`` rebuilt the tile with every figure as recorded, and its sign-off
then failed on the record check, so make stopped before the top.

What failed
-----------

A clean clone of 556b372 into an empty build folder, ``make signoff`` on 15 cores::

  FAIL  record       21 of 22 items passed, 0 s
          fail measured: 84 recorded figures were not measured: all_levels_cells, bench_max_cycles, bench_max_lost_samples, bench_max_macs_per_cycle, bench_max_passthrough_cycles and 79 more
  SIGNOFF FAIL boiro_tile (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The rest of the run, started by hand in the same clone (the top's flow, its sign-off and
``make own-checks``), reproduced every figure of the README and passed every own check,
but the top's sign-off failed on the same check and on the tile's verdict::

  FAIL  levels       0 of 1 items passed, 0 s
          fail boiro_tile: build/signoff/boiro_tile_full/report.json says FAIL
  FAIL  record       22 of 23 items passed, 0 s
          fail measured: 91 recorded figures were not measured: all_levels_cells, bench_max_cycles, bench_max_lost_samples, bench_max_macs_per_cycle, bench_max_passthrough_cycles and 86 more
  SIGNOFF FAIL boiro_cgra (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Cause
-----

``runs/signoff.csv`` is the sign-off command's own record. Its ``record`` check holds
each run's main figures to it within 2%, and ``signoff run ... --record`` writes it.
Commit 171d770 replaced the file with the output of a project script, in another
format and with rows of four runs and of every figure, which the check read as
figures that the run had not measured. The release run had been made at b39228b,
before that commit, so it could not see the change, and the statement that the later
commits touched only documents and records missed that this record is an input of
sign-off.

Fix
---

- The project script and its make target are removed. ``runs/signoff.csv`` is written
  only by the sign-off command, with ``--record`` at each level from a passing whole
  run, and committed as written (f83418b). The plain and release figures of release
  1.0 stay in ``runs/runs.rst`` and the run record Release 1.0.
- ``make signoff`` now runs the tile, the top and the own checks even when one of them
  fails, and fails at the end if any did (ac9b043), so one run shows every failure.
- The release is the commit that a clean clone signs off, and nothing that sign-off or
  the flow reads changes after it.

Release run
-----------

A clean clone of f83418b into an empty build folder, sign-off 1.6d, the flow at its
pinned 4 threads and sign-off at 8 jobs on 15 cores: ``make signoff``, then
``signoff run signoff/NAME.toml --release`` at both levels, then ``make handoff`` and
``make handoff-read``. ``make signoff`` took 28 min 5 s (1,685 s) and the whole run
51 min. ``git status`` in the clone stayed clean. The commits after f83418b change
documents and records, and add the release 1.1 work, which the release 1.0.1 run did
not see.

::

  make signoff:
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 1685 s

  signoff run ... --release:
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The own checks in the same run::

  SHIFT PASS: scan shift, 1035 cycles at 100 MHz            (tile, 4 chains)
  SHIFT PASS: scan shift, 3464 cycles at 100 MHz            (top, 9 chains)
  rtl, synth and last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  func SS pass: setup WNS 26.0 ps, TNS 0.0 ps
  func SS pass: hold WNS 1.8 ps, TNS 0.0 ps
  func FF pass: hold WNS 2.6 ps, TNS 0.0 ps
  scan SS pass: scan_en to every scan flop and clock gate: setup slack 5928.2 ps, hold slack 55.3 ps
  scan FF pass: scan_en to every scan flop and clock gate: setup slack 6419.1 ps, hold slack 20.6 ps
  pass: VDD worst drop 12.00 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0%
  pass boiro_tile: 13647 instances (L 4597, R 8639, SL 411), SLVT 3.0% against 28%
  pass boiro_cgra: 6574 instances (L 1459, R 4751, SL 364), SLVT 5.5% against 28%

Every figure equals that of release 1.0: setup +26.1 ps (tile) and +137.6 ps (top),
hold +8.3 ps and +12.2 ps at FF, power 9.64 mW and 79.73 mW, IR drop 0.19% and 1.33%,
die 3,723.4 um2 and 44,481.8 um2. The record check compared each run with
``runs/signoff.csv`` and passed, plain and with ``--release``.
