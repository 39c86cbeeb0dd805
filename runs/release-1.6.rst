Release 1.6
===========

Release 1.6 was built from a clean clone of commit c97362a into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores, and the locked files beside the clone as sign-off's ``lock`` expects them. The
run was ``make signoff`` (both levels from the RTL to GDS, the whole sign-off of the
tile and the top, and the project's own checks), then ``signoff run
signoff/NAME.toml --release`` on both configurations, then ``make handoff`` and ``make
handoff-read``. ``make signoff`` took 80 min 2 s (4,802 s) and the whole run 136 min 33
s (8,193 s), alone on the machine apart from document edits. ``git status`` in the
clone stayed clean. The final DEFs of both levels and the IR maps equal those of the
working build from which the run record Speed 1.6 was written, byte for byte.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 4802 s

  signoff run ... --release:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  tile figures: synth_cells=10215 die_area_um2=3690.6 core_area_um2=3432.8 cell_area_um2=2189.6
    wire_length_um=97274 power_mw=7.2398 period_ns=0.833 setup_slack_ns=0.010604 hold_slack_ns=0.005642
  top figures: synth_cells=2145 die_area_um2=44353 cell_area_um2=809.9 power_mw=60.899
    period_ns=0.833 setup_slack_ns=0.093463 hold_slack_ns=0.017084

``lock`` passed at both levels (0 of 5 locked files missing or changed). ``goals``
passed at both levels::

  tile: die_area_um2 3690.6 (at most 3724); period_ns 0.833 (at most 0.833); power_mw 7.2398 (at most 8);
        die_area_um2 3690.6 (at most 3691)

``record`` passed at both levels against the figures that the working build's runs with
``--record`` wrote to ``runs/signoff.csv`` (commit 5c49f88). ``power`` ran the workload at
0.833 ns at both levels, as the mode ``func`` signs it off.

Unchanged function
------------------

``rtl/``, ``model/`` and ``tb/`` are those of 6c1a949, and the bench and the model equal
the locked files. What sign-off ran on them at the tile: ``equiv`` and ``rtl`` proved 132
of 132 outputs and 3,159 of 3,159 registers' next states equal; ``bench`` 15 items and
``gatesim`` 24 items pass; coverage 216 of 216 lines and 53 of 53 branches; mutants 29
of 30 and 20 of 20, with the survivor of earlier releases::

  21,all,survived,,"rtl/tile/tile_context.sv:159: bit 6 of a constant inverted in 'if (rst) begin', ..."

At the top the mutants were 30 of 30 and 20 of 20, and every function check passed. The
co-simulation against the tile of release 1.5 (6c1a949) passed 200,000 cycles, and its
two bad cases of release 1.4 failed at edges 62 and 58 as expected.

Own checks, hand-off
--------------------

The own checks of ``make signoff`` passed on both levels with the figures of the run
record Speed 1.6: flat timing +22.0 ps of setup at SS, +22.3 and +5.6 ps of hold at SS
and FF, worst hop +225.8 ps, array skew 39.5 ps; IR maps 1.46% and 1.32%; SLVT 5.2% and
2.5%; spares 11.34 and 38.07 um; the scan flush of every chain. ``make handoff`` built
the set of release 1.6 (32 files with ``MANIFEST.sha256``), and ``make handoff-read``
passed: the abstract 296.514 x 149.580 um against the Makefile's outline, the clocks of
833 and 4,000 ps taken from the hand-off SDC at both corners, and the pin timing of the
integration notes, section Port timing.

CI
--

``.ci/run`` under ``env -i`` (``HOME`` unset) on a clean clone of c97362a passed in 873 s
(14 min 33 s) alone on the machine, before this run. ``lock`` is not applicable in a
clean clone; every other group passed.
