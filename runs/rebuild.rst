Rebuild from committed files, sign-off 1.6d
===========================================

The build folder was empty, and the sign-off command had moved to version 1.6d,
whose notes on closing a block now ask for each corner's timing view of a partition
to be written in a session of its own. The tile's views already were (``make
views-tile`` runs one session a corner, from ``constraints/boiro_tile.sdc``, which
has no ``set_driving_cell``). Both levels were rebuilt from commit 3a442de and then
e2e95a0 (which changes only the Makefile's export of the flow's home) and signed off
again, each stage in the order that ``make signoff`` runs them, on 15 cores with the
flow pinned at its default of 4 threads and sign-off at 8 jobs.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - wall time
     - outcome
   * - tile to GDS and its views
     - ``make final-tile views-tile``
     - 1 min 33 s
     - setup +10.7 ps at SS, hold +6.6 ps at FF on the flow's own report, router
       violations 0
   * - tile sign-off
     - ``signoff run signoff/boiro_tile.toml -j 8 --out build/signoff/boiro_tile_full``
     - 8 min 26 s
     - SIGNOFF PASS
   * - top to GDS
     - ``make final-cgra``
     - 1 min 12 s
     - router violations 0; the flow's own report reads -26.9 ps setup, see below
   * - top sign-off
     - ``signoff run signoff/boiro_cgra.toml -j 8 --out build/signoff/boiro_cgra_full``
     - 14 min 57 s
     - SIGNOFF PASS
   * - own checks
     - ``make own-checks``
     - 57 s
     - every check passes

The verdicts::

  SIGNOFF PASS boiro_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure that ``runs/signoff.csv`` holds came out as before, to the digit: setup
+26.1 ps and hold +8.3 ps in the tile, setup +139.7 ps and hold +15.2 ps at the top,
9.639 mW a tile and 79.65 mW in all, IR drop 0.19% in the tile and 1.33% at the
top. Every own check passed, with the figures that ``runs/flat-timing.rst``,
``runs/scan-shift.rst``, ``runs/four-state.rst``, ``runs/ir-maps.rst`` and
``runs/slvt-levels.rst`` give for the signed-off layouts. ``make picture`` and
``make ir-images`` drew the committed pictures again, byte for byte. The top's check ``record``,
not applicable under the earlier version, now compares 23 figures and passes.

Excerpts of the tile's run::

  PASS  slack        30 of 30 items passed, 51 s
  PASS  clocks       10 of 10 items passed, 228 s
  PASS  ir           2 of 2 items passed, 447 s
        note: static, with ideal supplies: VDD over its 20 pin shapes on M5; VSS over its 20 pin shapes on M5
  PASS  drc          3 of 3 items passed, 487 s
        note: the deck ran on 36 of the die's 49 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 503 s
        note: survivor 20 (all): rtl/tile/tile_context.sv:158: bit 6 of a constant inverted in 'if (rst) begin', in the logic of u_context.active_switch (Yosys's $mux, pin B, bit 6 of 24)

Excerpts of the top's run::

  PASS  slack        42 of 42 items passed, 25 s
  PASS  crossings    8 of 8 items passed, 29 s
  PASS  power        4 of 4 items passed, 391 s
        note: each boiro_tile counts with the 9.639 mW of its own run
  PASS  ir           2 of 2 items passed, 476 s
        note: static, with ideal supplies: VDD at the 64 points of power.sources; VSS at the 64 points of power.sources
  PASS  drc          3 of 3 items passed, 894 s
  PASS  levels       1 of 1 items passed, 0 s

Whole make signoff from a clean clone
-------------------------------------

``make signoff`` was then run in one go on a fresh clone of commit e2e95a0, with its
build folder empty. It took 24 min 17 s and gave the same verdicts, the same
sign-off figures and the same own-check results as above; ``git status`` in the clone
stayed clean. ``make handoff`` gathered the hand-off views from that build, and
``make pin-orders`` wrote the committed pin orders again unchanged.

The scan enable in the top's flow
---------------------------------

The top's flow report after fill reads -26.9 ps of setup on four paths, from the
``scan_en`` port to the ``scan_en`` pins of ``u_tile_r1_c0``, ``u_tile_r0_c0``,
``u_tile_r1_c2`` and ``u_tile_r0_c2``. The flow's constraints leave ``scan_en``
free and time it against ``clk`` at 909 ps, so that shift paths get hold repair.
Sign-off holds ``scan_en`` at 0 in mode ``func`` and times it in mode ``shift`` at
100 MHz, where setup has +789.1 ps. These four paths were left as they are.

That last statement was wrong: mode ``shift`` holds ``scan_en`` at 1, so +789.1 ps is
the worst setup of the mode and times none of these paths. Release 1.0 gave ``scan_en``
the test period in the flow and timed it in the project's own mode ``scan`` (run record
Release 1.0).
