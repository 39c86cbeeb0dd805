Runs
====

Each row is one run of the flow that decided something. Slack is at SS with
scan flip-flops, clock gates, 5% derates and the setup uncertainty, on placement
estimates of the wires. Hold is the worst at FF. Overflow and DRC are not counted
before global routing. The record of each run gives its cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis depth sweep
     - ``boiro_tile``
     - synthesis
     -
     -
     -
     -
     -
     - 1339, 1557, 1779
     - :doc:`delay-depth`
   * - tile depth 8
     - ``boiro_tile``
     - detailed placement
     - +17.8
     - 0
     - +2.6
     - not run
     - not run
     - 1824 (die 57.24 um square)
     - :doc:`placement-trial`
   * - tile depth 12
     - ``boiro_tile``
     - detailed placement
     - +16.4
     - 0
     - +1.8
     - not run
     - not run
     - 2091 (die 61.02 um square)
     - :doc:`placement-trial`
   * - top, first
     - ``boiro_cgra``
     - detailed placement
     - -90.4
     - -1716
     - -3.3
     - not run
     - not run
     - 30,385 with tiles
     - :doc:`placement-trial`
   * - top, crossing fixed
     - ``boiro_cgra``
     - detailed placement
     - +18.8
     - 0
     - -3.4
     - not run
     - not run
     - 30,385 with tiles
     - :doc:`placement-trial`
   * - IR trial
     - both
     - floorplan and placement
     -
     -
     -
     -
     -
     -
     - :doc:`ir-trial`
   * - top with scan
     - ``boiro_cgra``
     - detailed placement
     - +1.4
     - 0
     - +2.2
     - not run
     - not run
     - 30,455 with tiles
     - :doc:`cgra-scan-placement`
   * - top, tree and route on the routed tile's views
     - ``boiro_cgra``
     - GDS
     - +139.7
     - 0
     - +15.2
     - 0
     - 0
     - 30,684 with tiles
     - :doc:`cgra-clock-tree`
   * - tile, tree and route (extracted wires)
     - ``boiro_tile``
     - GDS
     - +10.7
     - 0
     - +6.6
     - 1 track on 1 gcell edge, none short
     - 0
     - 2,222 (core 3,464, 64.7%)
     - :doc:`tile-route`
   * - tile, whole sign-off
     - ``boiro_tile``
     - sign-off
     - +26.1
     - 0
     - +8.3
     -
     - 0
     - 2,222 (core 3,464, 64.7%)
     - :doc:`tile-signoff`
   * - top sign-off, denser grid
     - ``boiro_cgra``
     - whole sign-off, PASS
     - +139.7
     - 0
     - +15.2
     - 0
     - 0
     - 30,684 with tiles
     - :doc:`cgra-signoff`
   * - rebuild of both levels in an empty build folder, sign-off 1.6d
     - both
     - whole sign-off, PASS at both levels
     - tile +26.1, top +139.7
     - 0
     - tile +8.3, top +15.2
     - 0
     - 0
     - tile 2,222; top 30,684 with tiles
     - :doc:`rebuild`
   * - ``make signoff`` from a clean clone of e2e95a0
     - both
     - whole sign-off and own checks, PASS
     - tile +26.1, top +139.7
     - 0
     - tile +8.3, top +15.2
     - 0
     - 0
     - tile 2,222; top 30,684 with tiles
     - :doc:`rebuild`
   * - both levels with the outline goals; top rebuilt with ``scan_en`` at the test rate
     - both
     - whole sign-off, PASS at both levels
     - tile +26.1, top +137.6
     - 0
     - tile +8.3, top +12.2
     - 0
     - 0
     - tile 2,222; top 751 of own cells and 29,788 of tiles
     - :doc:`release-1.0`
   * - release 1.0, ``make signoff`` and ``--release`` from a clean clone of b39228b
     - both
     - whole sign-off, own checks and release sign-off, PASS
     - tile +26.1, top +137.6
     - 0
     - tile +8.3, top +12.2
     - 0
     - 0
     - tile 2,222; top 751 of own cells and 29,788 of tiles
     - :doc:`release-1.0`
   * - ``make signoff`` from a clean clone of 556b372, the commit named for release 1.0
     - both
     - whole sign-off, FAIL at both levels on ``record`` (top also on ``levels``); own
       checks pass
     - tile +26.1, top +137.6
     - 0
     - tile +8.3, top +12.2
     - 0
     - 0
     - tile 2,222; top 751 of own cells and 29,788 of tiles
     - :doc:`release-1.0.1`
   * - release 1.0.1, ``make signoff`` and ``--release`` from a clean clone of f83418b
     - both
     - whole sign-off, own checks and release sign-off, PASS
     - tile +26.1, top +137.6
     - 0
     - tile +8.3, top +12.2
     - 0
     - 0
     - tile 2,222; top 751 of own cells and 29,788 of tiles
     - :doc:`release-1.0.1`
   * - lane status ECO on the routed 1.0 top, whole sign-off of the ECO top
     - ``boiro_cgra``
     - ECO routed, whole sign-off PASS, own checks pass
     - +137.5
     - 0
     - +11.7
     - 0
     - 0
     - top 762.7 of own cells (118 added) and 29,788 of tiles
     - :doc:`eco-lane-status`
   * - release 1.1, ``make signoff`` and ``--release`` from a clean clone of 22e5e1f
     - both, ECO top
     - whole sign-off of tile, 1.0 top and ECO top, own checks of both tops and release
       sign-off, PASS
     - tile +26.1, 1.0 top +137.6, ECO top +137.5
     - 0
     - tile +8.3, 1.0 top +12.2, ECO top +11.7
     - 0
     - 0
     - tile 2,222; ECO top 762.7 of own cells and 29,788 of tiles
     - :doc:`release-1.1`
   * - 1.2 base, first tile build with spare islands
     - ``boiro_tile``
     - routed; islands moved up to 27 um by the repair after the tree, so the spares were held from then on
     - +3.9 (flow)
     - 0
     - +9.3 (flow)
     - 0
     - 0
     - not judged
     - :doc:`base-1.2`
   * - 1.2 base, tile with the islands held, whole sign-off
     - ``boiro_tile``
     - whole sign-off PASS (28), spare check pass, largest distance 11.56 um
     - +24.6
     - 0
     - +8.9
     - 0
     - 0
     - 2,256.2
     - :doc:`base-1.2`
   * - 1.2 base, first top build, whole sign-off
     - ``boiro_cgra``
     - whole sign-off: 29 passed, record failed (figures moved); 356 pins moved by the pin placer
     - +101.3
     - 0
     - +18.5
     - 0
     - 0
     - 806.8
     - :doc:`base-1.2`
   * - 1.2 base, top with the released pin order, whole sign-off and own checks
     - ``boiro_cgra``
     - whole sign-off: 29 passed, record failed until renewed by ``--record``; own checks pass, flat hold +28.2 (SS) and +8.9 (FF)
     - +148.4
     - 0
     - +16.6
     - 0
     - 0
     - 804.1 of own cells
     - :doc:`base-1.2`
   * - release 1.2, ``make signoff`` and ``--release`` from a clean clone of d27e472
     - both
     - whole sign-off of both levels, own checks with the spare check, release sign-off, hand-off and its reading, PASS
     - tile +24.6, top +148.4
     - 0
     - tile +8.9, top +16.6
     - 0
     - 0
     - tile 2,256.2; top 804.1 of own cells and 29,788 of tiles
     - :doc:`release-1.2`
   * - 1.3 strobe hold ECO, spares from islands 12 and 11, sign-off without the bench
     - ``boiro_cgra_strobe_hold``
     - ECO routed; the strobe mask took two NORs from island 11, 62 um away; frozen 0 changes, 12 nets rerouted; equiv, rtl and slack pass
     - +148.3
     - 0
     - +16.6
     - 0
     - 0
     - 804.1 of own cells, 0 added
     - :doc:`eco-strobe-hold`
   * - 1.3 strobe hold ECO, several trees an endpoint, all spares from island 12, whole sign-off
     - ``boiro_cgra_strobe_hold``
     - whole sign-off: 30 passed, record failed (no row yet), then PASS with ``--record``; own checks pass on the ECO top
     - +148.2
     - 0
     - +16.7
     - 0
     - 0
     - 804.1 of own cells, 0 added, 11 nets rerouted
     - :doc:`eco-strobe-hold`
   * - release 1.3, ``make signoff`` and ``--release`` from a clean clone of 3e4b16b
     - all three
     - whole sign-off of the tile, the 1.2 top and the ECO top, own checks on both tops, release sign-off, hand-off and its reading, PASS
     - tile +24.6, 1.2 top +148.4, ECO top +148.2
     - 0
     - tile +8.9, 1.2 top +16.6, ECO top +16.7
     - 0
     - 0
     - tile 2,256.2; top 804.1 of own cells, 0 added by the ECO
     - :doc:`release-1.3`
   * - 1.4 mutants on the locked bench alone, before the new delay lines (cef685b)
     - ``boiro_tile``
     - sign-off ``mutants`` only: 29 of 30 and 20 of 20 caught, one survivor in ``tile_context``
     -
     -
     -
     -
     -
     -
     - :doc:`power-1.4`
   * - 1.4 base, first tile build, pins moved by the pin placer
     - ``boiro_tile``
     - whole sign-off: 27 passed, record failed (figures moved), then PASS with ``--record``; 6.499 mW
     - +26.5
     - 0
     - +9.4
     - 0
     - 0
     - 2,206.7; start 56.9%
     - :doc:`power-1.4`
   * - 1.4 base, tile with the released pin order
     - ``boiro_tile``
     - whole sign-off PASS with ``--record``, 6.544 mW
     - +17.8
     - 0
     - +7.7
     - 0
     - 0
     - 2,240.9; start 56.9%
     - :doc:`power-1.4`
   * - 1.4 base, top on that tile
     - ``boiro_cgra``
     - whole sign-off PASS with ``--record``, 55.044 mW; own checks pass, utilization open
     - +145.6
     - 0
     - +17.8
     - 0
     - 0
     - 798.3 of own cells
     - :doc:`power-1.4`
   * - release 1.4, ``make signoff`` and ``--release`` from a clean clone of 55ea2bb
     - both
     - whole sign-off of the tile and the top, own checks with the co-simulation, release sign-off, hand-off and its reading, PASS; start utilization open
     - tile +17.8, top +145.6
     - 0
     - tile +7.7, top +17.8
     - 0
     - 0
     - tile 2,240.9; top 798.3 of own cells
     - :doc:`release-1.4`
   * - release 1.2 layouts rebuilt from d27e472 for the comparison of release 1.4
     - both
     - both levels to GDS, sign-off ``parasitics``, ``slack`` and ``clocks``, flat timing; figures of release 1.2 again
     - tile +24.6, top +148.4
     - 0
     - tile +8.9, top +16.6
     - 0
     - 0
     -
     - :doc:`release-1.4`
   * - 1.5 tile sized at 58% from the cell area, pins respaced (working build of 55bcfec)
     - ``boiro_tile``
     - whole sign-off PASS with ``--record``; 216 rows, 57.98% at the start, floorplan
       check passes its band; own checks pass
     - +19.1
     - 0
     - +7.0
     - 14 edges over the adjusted capacity, all with free tracks
     - 0
     - 2,264.1 (die 60.48 um square, 3,657.8)
     - :doc:`area-1.5`
   * - 1.5 top on that tile (working build of 55bcfec)
     - ``boiro_cgra``
     - whole sign-off PASS with ``--record``, 295.65 x 149.58 um, every channel 11.88
       um; own checks pass with the spare maps written again
     - +189.0
     - 0
     - +16.0
     - 0
     - 0
     - 782.5 of own cells (die 44,223.3)
     - :doc:`area-1.5`
   * - release 1.4 layouts rebuilt from 55ea2bb for the comparison of release 1.5
     - both
     - both levels to GDS, sign-off ``parasitics``, flat timing, ``make clock-tile`` and
       ``make top-regions`` from the head; figures of release 1.4 again
     - flat +24.4
     - 0
     - flat +7.7
     - tile 9 edges over the adjusted capacity; top 0
     - 0
     -
     - :doc:`area-1.5`
   * - release 1.5, ``make signoff`` and ``--release`` from a clean clone of 6c1a949
     - both
     - whole sign-off of the tile and the top with ``lock``, own checks, release
       sign-off, hand-off and its reading, PASS; nothing open
     - tile +19.1, top +189.0
     - 0
     - tile +7.0, top +16.0
     - 0
     - 0
     - tile 2,264.1; top 782.5 of own cells
     - :doc:`release-1.5`
   * - release 1.6, first run: the 1.5 RTL with the 833 ps constraints
     - both
     - synthesis for 833 ps, placement of the tile and the top, flat timing on ideal
       clocks; no failing endpoint in any unit
     - tile +19.6, flat +31.4
     - 0
     - tile +2.0, flat +2.2
     -
     -
     - tile 1,744.5 synthesized (217 rows)
     - :doc:`speed-1.6`
   * - release 1.6, first routed tile
     - ``boiro_tile``
     - GDS; the west link bank's tree leaves came out ``BUFx4``, tile skew 37.0 ps, link
       outputs up to +18.2 ps after the mean
     - -16.6 (the flow's reference; link outputs)
     - -408.7
     - +5.7
     - 0
     - 0
     -
     - :doc:`speed-1.6`
   * - release 1.6, link bank buffers at ``BUFx8``, sign-off of both levels with
       ``--record``
     - both
     - whole sign-off of the tile and the top in the working build of 5c49f88, PASS; own
       checks pass with the spare maps written again
     - tile +10.6, top +93.5
     - 0
     - tile +5.6, top +17.1
     - 0
     - 0
     - tile 2,189.6; top 809.9 of own cells (dies 3,690.6 and 44,352.6)
     - :doc:`speed-1.6`
   * - release 1.6, ``make signoff`` and ``--release`` from a clean clone of c97362a
     - both
     - whole sign-off of the tile and the top with ``lock``, own checks, release
       sign-off, hand-off and its reading, PASS; nothing open
     - tile +10.6, top +93.5
     - 0
     - tile +5.6, top +17.1
     - 0
     - 0
     - tile 2,189.6; top 809.9 of own cells
     - :doc:`release-1.6`
   * - link repeaters on the 1.6 top, tile views of 1.6
     - ``boiro_cgra``
     - detailed route and GDS; sign-off ``slack`` and ``electrical`` PASS, link check
       passes at every stage (worst wire 125.2 ps)
     - +171.4 (sign-off)
     - 0
     - +18.0
     - 0
     - 0
     - 967.1 of own cells
     - :doc:`link-repeaters`
   * - release 1.7, first-pass congestion and link measures on the 1.5 and 1.6 builds
     - both
     - measures only: tile 2.80% and 15.29% of gcells over capacity; top wire up to
       214.3 and 227.9 ps (2 and 9 links over 190 ps)
     - tile +19.1 / +10.6, top +189.0 / +93.5
     - 0
     - tile +7.0 / +5.6
     - 
     - 0
     - 
     - :doc:`routing-1.7`
   * - release 1.7, crossed tile runs to the clock tree (909 ps repair, 1.5 netlist, 216
       rows, 833 ps synthesis held to 909 ps)
     - ``boiro_tile``
     - clock tree; judged at global routing's first pass: only the 217th row turns
       the tree-stage repair's re-placement away
     -
     -
     -
     - 2.56% to 16.18% of gcells
     - 
     - 
     - :doc:`routing-1.7`
   * - release 1.7, relaxed tile placement (three tries, then routability target 0.85)
     - ``boiro_tile``
     - detailed route and GDS, 0 violations; first pass 0.67% of gcells over capacity
     - +26.1 (sign-off)
     - 0
     - +8.8
     - 0.67% of gcells at the first pass
     - 0
     - 2,304.9
     - :doc:`routing-1.7`
   * - release 1.7, link repeaters with the 1.7 tile views, sign-off of both levels with
       ``--record`` and own checks
     - both
     - whole sign-off PASS at both levels (tile 27, top 29, record written); own checks
       pass; worst link wire 123.2 ps
     - tile +26.1, top +151.3
     - 0
     - tile +8.8, top +16.3
     - 0
     - 0
     - tile 2,304.9; top 957.5 of own cells
     - :doc:`routing-1.7`
   * - release 1.7, ``make signoff`` and ``--release`` from a clean clone of 050f6fa
     - both
     - whole sign-off of the tile and the top with ``lock``, own checks, release
       sign-off, hand-off and its reading, PASS; nothing open
     - tile +26.1, top +151.3
     - 0
     - tile +8.8, top +16.3
     - 0.67% of gcells at the first pass
     - 0
     - tile 2,304.9; top 957.5 of own cells
     - :doc:`release-1.7`
   * - locked bench with the first swap after a reset (367ce5f), function checks and
       ``make signoff`` on the 1.7 layouts rebuilt
     - both
     - whole sign-off PASS at both levels (tile 28, top 30), record unchanged; mutants
       30 of 30 and 20 of 20 at both levels, the tile's listed survivor caught in
       ``first_cycle``; own checks pass
     - tile +26.1, top +151.3
     - 0
     - tile +8.8, top +16.3
     - 0.67% of gcells at the first pass
     - 0
     - tile 2,304.9; top 957.5 of own cells
     - :doc:`first-swap`
