Release 1.7
===========

Release 1.7 was built from a clean clone of commit 050f6fa into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores, and the locked files beside the clone as sign-off's ``lock`` expects them. The
run was ``make signoff`` (both levels from the RTL to GDS, the whole sign-off of the
tile and the top, and the project's own checks), then ``signoff run
signoff/NAME.toml --release`` on both configurations, then ``make handoff`` and ``make
handoff-read``, alone on the machine apart from document edits. ``make signoff`` took
82 min 59 s (4,979 s) and the whole run 159 min 25 s (9,565 s). ``git status`` in the
clone stayed clean. The final DEFs of both levels, the IR map of VDD and the
32-link table of flat timing equal those of the working build from which the run
record Routing 1.7 was written, byte for byte.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 4979 s

  signoff run ... --release:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  tile figures: synth_cells=10215 die_area_um2=3690.6 core_area_um2=3432.8 cell_area_um2=2304.9
    wire_length_um=66934 power_mw=7.3005 period_ns=0.833 setup_slack_ns=0.026063 hold_slack_ns=0.008822
  top figures: synth_cells=2145 die_area_um2=44353 cell_area_um2=957.53 wire_length_um=1.0334e+05
    power_mw=62.603 period_ns=0.833 setup_slack_ns=0.15128 hold_slack_ns=0.016259

``lock`` (3 of 3), ``goals`` (4 of 4 at the tile, 9 of 9 at the top) and ``record`` (22
of 22 and 23 of 23) passed at both levels; the record is the one that the working
build's runs with ``--record`` wrote to ``runs/signoff.csv`` (commits c5e9a4c and
36f423c).

Unchanged function
------------------

``rtl/``, ``model/`` and ``tb/`` are those of release 1.6, and the bench and the model
equal the locked files. ``equiv``, ``rtl``, ``bench``, ``gatesim`` and ``coverage``
passed at both levels; the mutants at the tile keep the survivor of earlier releases
(``rtl/tile/tile_context.sv:159``, bit 6 of the active context's reset value) within
sign-off's bars. The co-simulation against the released tile passed 200,000 cycles,
and its two bad cases failed at edges 62 and 58 as expected.

Own checks, hand-off
--------------------

The own checks of ``make signoff`` passed on both levels with the figures of the run
record Routing 1.7: flat timing +25.3 ps of setup at SS, +26.4 and +8.8 ps of hold at SS
and FF, worst hop +334.9 ps, worst link wire 123.2 ps, worst clock part 58.7 ps, array
skew 48.0 ps; the routed top's link check (123.6 ps, 1.97 fF, ``BUFx4`` on the flow's
extraction); the tile's first-pass congestion 0.67%; IR maps 1.46% and 1.32%; SLVT 3.2%
and 2.5%; spares 11.50 and 37.75 um; the scan flush of every chain.

``make handoff`` built the set of release 1.7 (32 files with ``MANIFEST.sha256``), and
``make handoff-read`` passed: the abstract 296.514 x 149.580 um against the Makefile's
outline, the clocks of 833 and 4,000 ps taken from the hand-off SDC at both corners,
and the pin timing of the integration notes, section Port timing, which equals the
working build's reading.

CI
--

``.ci/run`` under ``env -i`` (``HOME`` unset) on a clean clone of 36f423c passed in
1,123 s (18 min 43 s) with nothing else running, before this run. 36f423c differs from
050f6fa only in the own checks' list and the congestion target's limit, which CI does
not run.
