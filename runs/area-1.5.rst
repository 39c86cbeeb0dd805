Area 1.5
========

Release 1.4 held the tile's core at the 218 rows of release 1.2 while its circular
delay lines took the scan-inserted cell area from 2,004.5 to 1,971.9 um2, so the tile
started at 56.9%, under the floorplan check's band of 57% to 59%. Release 1.5 sizes the
tile from its cell area again, and the top follows from the tile. Nothing in ``rtl/``,
``model/`` or ``tb/`` changed, nor the constraints, the synthesis script or the clock,
scan, spare and grid settings of either level.

The 1.5 figures come from the working build of commit a633275 (the layouts of the
release commit; the commits after it change a comment of the top's plan script, the
hand-off reading's outline and documents): the whole sign-off of the tile and of the
top with ``--record`` (``build/signoff/NAME_full``), ``make own-checks``, ``make
clock-tile``, ``make clock-cgra CGRA_STAGE=final``, ``make top-regions``, ``make
handoff`` and ``make handoff-read``. The 1.4 figures come from the release run of
55ea2bb (run record Release 1.4), and where that record gives none, from a rebuild of
55ea2bb in a clean clone with an empty build folder: both levels to GDS, sign-off's
``parasitics`` at both levels and ``make flat-timing``, whose figures equal those of the
1.4 release run to the tenth of a picosecond (+24.4, +22.6 and +7.7 ps, skew 34.5 and
24.4 ps, ``scan_en`` +6,034.0 and +19.9 ps), and whose pin orders equal ``handoff/`` at
55ea2bb. The project's scripts that are new in 1.5 (``flow/scripts/link_clock.tcl``,
``flow/scripts/top_regions.tcl``) were run from the head on the rebuilt 1.4 databases.

Outline arithmetic
------------------

The tile's floorplan now takes the fewest whole rows whose square core holds the
scan-inserted cells at the configuration's 58% (``TILE_UTILIZATION``), with a margin of
1.08 um::

  floorplan: scan-inserted cell area 1971.9 um2, core 58.320 um square (216 rows),
    die 60.480 um (3657.8 um2), starting utilization 57.98%

1,971.9 um2 / 0.58 = 3,399.8 um2, a side of 58.31 um, or 215.96 rows of 0.27 um,
rounded up to 216 rows: 58.32 um (1,080 sites of 0.054 um), 3,401.2 um2 of core and a
start of 57.98%. The die is 60.48 um square, 3,657.8 um2, 65.6 um2 (1.8%) less than the
3,723.4 um2 of 1.4. The floorplan check passes its band and checks the row count
against the rule (``make check-floorplan-tile``)::

  pass: core of 216 rows (58.320 um), sized from 1972.0 um2 of cells at 58%: 216 rows
  pass: utilization 58.0% at the start, target 58%

The check reads 1,972.0 um2 from the placed cells where the floorplan reads 1,971.9
um2 from the netlist's scan twins; both give 216 rows. With a configuration copy at 59%
the same database failed the row count (``215 rows``), the target and the band, and the
check exited with 3 failures. ``signoff/pending`` had only the row
``tile_start_utilization``, and is removed.

The top's outline follows from the tile by its formula, ``18 + 4t + 3c`` wide and ``15
+ 2t + c`` high with strips of 9, 9, 10 and 5 um. With ``t`` = 60.48 um and the
configuration's ``c`` = 12 um that is 295.92 x 147.96 um before snapping (the plan
quoted 295.56 x 147.84 um with ``c`` = 11.88 um). The tiles are then snapped to steps of
0.432 um across (sites and M5 tracks; the tile is 140 steps) and 2.16 um up (rows and
M4 tracks; the tile is 28 steps), so that their pins land on the top's tracks in each
orientation, and never so as to widen a channel: the west column and the south row go
up from their strips, each next column and the north row down from a full channel.
The floorplan log gives::

  floorplan: tile 60.480 x 60.480 um, die 295.650 x 149.580 um (1.977:1), core 1.080 1.080 294.570 148.500
  floorplan: tile columns at x 9.072 81.432 153.792 226.152, rows at y 6.480 78.840 um
  floorplan: centre channel 11.880 um, column channels 11.880 11.880 11.880 um

.. list-table:: Outlines, snapped
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
   * - tile
     - 61.02 um square, 3,723.4 um2
     - 60.48 um square, 3,657.8 um2
   * - tile rows, start
     - 218, 56.9%
     - 216, 57.98%
   * - top die
     - 297.378 x 149.58 um, 44,481.8 um2
     - 295.650 x 149.58 um, 44,223.3 um2
   * - column channels
     - 11.664, 11.880, 11.664 um
     - 11.880, 11.880, 11.880 um
   * - centre channel
     - 10.800 um
     - 11.880 um
   * - tile columns (x) and rows (y)
     - x 9.072, 81.756, 154.656, 227.340; y 6.48, 78.30 um
     - x 9.072, 81.432, 153.792, 226.152; y 6.48, 78.84 um

Every channel is at most 12 um. The top's saving is 258.5 um2 (0.58%), not the about
640 um2 that the plan expected. The width fell by 1.728 um, four tile widths of 0.54 um
less 0.432 um of column channels that now snap to 11.880 um where two snapped to
11.664 um. The height did not fall. The south row stays at y = 6.48 um, the lowest row
position on the tracks above the 5 um strip. The north row is mirrored, so its tiles'
M4 pins meet the tracks half a step (1.08 um) from the south row's, and the centre
channel can only be 9.72 or 11.88 um on the 60.48 um tile; the plan's 10.80 um is not a
position on the tracks. The rule that never widens a channel gives 11.88 um, which takes
back the 1.08 um that the two rows of tiles gave up. A centre channel of 9.72 um would
have saved another 2.16 um of height (about 640 um2), but it is narrower than any
centre channel built so far, in the channel that carries the clock's trunk, the ingress
muxes and the centre hops, so the released rule stands. The goal in
``signoff/boiro_cgra.toml`` is the snapped outline rounded up, 44,224 um2.

Pins
----

The pin order files now name the die that their positions came from, and the pin plan
scales each edge's positions to the new edge, snaps them to the pin layer's tracks and
keeps the smallest gap of that edge (``flow/scripts/pin_plan.tcl``). From the release
1.4 files::

  pins: north edge, 185 pins, scale 0.99115, smallest gap 0.096 um kept, largest move from the scaled position 0.026 um
  pins: east edge, 66 pins, scale 0.99115, smallest gap 0.096 um kept, largest move from the scaled position 0.053 um
  pins: west edge, 66 pins, scale 0.99115, smallest gap 0.096 um kept, largest move from the scaled position 0.053 um
  pins: 317 placed from boiro_tile.pins, 73 moved on to keep their edge's gap
  pins: north edge, 88 pins, scale 0.99419, smallest gap 0.528 um kept, largest move from the scaled position 0.263 um
  pins: south edge, 19 pins, scale 0.99419, smallest gap 0.528 um kept, largest move from the scaled position 0.021 um
  pins: east edge, 132 pins, scale 1.00000, smallest gap 0.528 um kept, largest move from the scaled position 0.000 um
  pins: west edge, 132 pins, scale 1.00000, smallest gap 0.528 um kept, largest move from the scaled position 0.000 um
  pins: 371 placed from boiro_cgra.pins, 78 moved on to keep their edge's gap

Edges, layers and order are those of release 1.4 at both levels. In the tile 315 of 317
pins moved, by up to 0.528 um; at the top 107 of 371 moved, the north pins by up to
0.72 um (``clk`` from 150.684 to 149.964 um, ``clk_rp`` from 140.124 to 139.404 um) and
the south pins by up to 1.44 um, and the east and west pins stayed, since the height did
not change. ``make pin-orders`` wrote both files again from the final DEFs, and a
rebuild from them gave both final DEFs byte for byte.

Utilization
-----------

``make top-regions`` on the final tops: the top's own cells whose centre lies in each
region against the rows inside it (the tiles' halos have no rows).

.. list-table:: The top's strips and channels, final layout
   :header-rows: 1

   * - region
     - 1.4: size (um), cells, utilization
     - 1.5: size (um), cells, utilization
   * - west strip
     - 7.992 x 147.42, 1,175, 13.4%
     - 7.992 x 147.42, 1,202, 12.8%
   * - east strip
     - 7.938 x 147.42, 893, 10.5%
     - 7.938 x 147.42, 770, 9.6%
   * - south strip
     - 279.288 x 5.40, 78, 0.7%
     - 277.560 x 5.40, 78, 0.8%
   * - north strip
     - 279.288 x 9.18, 1,198, 7.0%
     - 277.560 x 9.18, 1,171, 7.1%
   * - column channels 1, 2, 3
     - 0.8%, 1.6%, 0.6%
     - 0.8%, 1.5%, 0.7%
   * - centre channel at tile columns 0, 1, 2, 3
     - 20.8%, 14.6%, 14.9%, 14.7%
     - 18.1%, 13.3%, 13.2%, 13.2%
   * - all strips and channels
     - 7,019 cells, 798.3 um2 on 11,587.3 um2 of rows, 6.9%
     - 6,718 cells, 782.5 um2 on 11,876.1 um2 of rows, 6.6%

The tile's cells fill 67.1% of its core after placement, repair and the tree (sign-off
``placement``; 2,264.1 um2 of cells on 3,401.2 um2), against 64.7% in 1.4 (2,240.9 on
3,464.5 um2).

Tile clock tree
---------------

``make clock-tile`` reads the tile's clock at SS with the flow's derates, on the tree
before routing (placement parasitics) and on the routed tile (its extraction):

.. list-table:: Tile clock at SS, ps, late arrivals
   :header-rows: 1

   * - figure
     - 1.4, tree
     - 1.4, routed
     - 1.5, tree
     - 1.5, routed
   * - registers' mean
     - 203.6
     - 196.7
     - 221.0
     - 211.5
   * - spread (earliest to latest register)
     - 22.9
     - 29.8
     - 18.8
     - 22.8
   * - link output registers against the mean
     - -12.0 to +10.4
     - -10.4 to +13.1
     - -1.7 to +4.3
     - +2.9 to +8.7

Sign-off's ``clocks`` on the routed tile: latency 194.1 ps (1.4: 180.6), skew 21.8 ps
(27.0) against 30, port skew 10.3 ps (13.4), now at ``u_context.cfg_data_q[2]``, 10.3 ps
before the mean; at TT and FF the latest port register is
``u_switch.g_output[2].data_q[29]``, 8.7 and 7.8 ps after the mean. The tree was read
before routing: skew under 30 ps, and the link output registers at the mean, a little
after it. The tile's output setup did not lose (+17.8 to +19.1 ps at SS). The link
output registers still come after the mean, which the specification's rule of 5 to 15
ps before it (releases 1.0 to 1.2) no longer describes; the specification now says so.

Before and after
----------------

.. list-table:: Release 1.4 against release 1.5, ps of slack unless named
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5
     - change
   * - tile setup, func, SS (worst: a link output)
     - +17.8
     - +19.1
     - +1.3
   * - tile register setup, func, SS
     - +25.3
     - +23.9
     - -1.4
   * - tile hold, func and shift, SS / FF
     - +22.6 / +7.7
     - +18.5 / +7.0
     - -4.1 / -0.7
   * - top setup, func, SS
     - +145.6
     - +189.0
     - +43.4
   * - top hold, func, SS / FF
     - +44.8 / +17.8
     - +42.4 / +16.0
     - -2.4 / -1.8
   * - top output setup, shift, SS (register port)
     - +4,796.7
     - +4,790.9
     - -5.8
   * - flat, func: setup SS / setup FF / hold SS / hold FF
     - +24.4 / +355.7 / +22.6 / +7.7
     - +23.5 / +352.5 / +18.5 / +7.0
     - -0.9 / -3.2 / -4.1 / -0.7
   * - flat, shift: setup SS / setup FF / hold SS / hold FF
     - +799.4 / +851.7 / +22.6 / +7.7
     - +791.1 / +849.5 / +18.5 / +7.0
     - -8.3 / -2.2 / -4.1 / -0.7
   * - flat, scan: setup SS / setup FF / hold SS / hold FF
     - +799.4 / +851.7 / +22.6 / +7.7
     - +791.1 / +849.5 / +18.5 / +7.0
     - -8.3 / -2.2 / -4.1 / -0.7
   * - ``scan_en``, mode scan: setup SS / setup FF / hold SS / hold FF
     - +6,034.0 / +6,482.5 / +53.1 / +19.9
     - +5,921.3 / +6,426.2 / +50.4 / +26.9
     - -112.7 (C) / -56.3 (C) / -2.7 / +7.0
   * - link hops, func, worst setup SS / FF
     - +286.9 / +568.4
     - +336.4 / +584.1
     - +49.5 / +15.7
   * - link hops, worst hold SS / FF
     - +135.0 / +64.1
     - +120.0 / +61.2
     - -15.0 (B) / -2.9
   * - shortest hop, centre channel, ``u_tile_r1_c1`` into ``u_tile_r0_c1/north_in``: hold SS / FF
     - +135.3 / +65.2
     - +120.0 / +61.2
     - -15.3 (B) / -4.0
   * - clock skew across the array, SS / FF
     - 34.5 / 24.4 ps
     - 49.9 / 38.3 ps
     - +15.4 / +13.9 ps (A)
   * - clock skew inside the tile, SS
     - 27.0 ps
     - 21.8 ps
     - -5.2 ps
   * - IR drop, tile / top (sign-off)
     - 0.15% / 0.91%
     - 0.15% / 0.90%
     - level
   * - IR maps at 1.25 times the load, VDD / VSS
     - 1.31% / 1.23%
     - 1.30% / 1.21%
     - level
   * - SLVT share, tile / top
     - 3.4% / 4.9%
     - 4.2% / 2.5%
     - +0.8 / -2.4 points
   * - power, tile / top
     - 6.544 / 55.044 mW
     - 6.651 / 55.834 mW
     - +0.107 / +0.790 mW (D)
   * - die area, tile / top
     - 3,723.4 / 44,481.8 um2
     - 3,657.8 / 44,223.3 um2
     - -65.6 (1.8%) / -258.5 um2 (0.58%)
   * - instances, tile: cells and taps
     - 12,968 and 656
     - 13,157 and 650
     - +183
   * - instances, top's own: cells and taps
     - 7,019 and 5,298
     - 6,718 and 5,288
     - -311
   * - instances, whole array
     - 121,309
     - 122,462
     - +1,153
   * - cell area, tile / top's own
     - 2,240.9 / 798.3 um2
     - 2,264.1 / 782.5 um2
     - +23.2 / -15.8 um2
   * - global route, tile: edges over the adjusted capacity after repair
     - 9 (9 tracks), all with free tracks
     - 14 (14 tracks), all with free tracks
     - +5
   * - global route, top: overflow
     - 0
     - 0
     -
   * - detailed route violations; sign-off ``drc``, tile / top
     - 0; 0 / 0
     - 0; 0 / 0
     -

The shortest hops are the centre channel's between tiles of one column, whose pins
face each other across it; in 1.5 their top wire takes about 1 ps. The shortest named
above is the worst hop in hold at both corners, and keeps +120.0 ps at SS and +61.2 ps
at FF, against at least +5 ps.

Each loss of more than 10 ps, and the power, has one of these causes:

A. Clock skew across the array. The top's tree, built with the same settings and skew
   bound, now reaches the tiles' clock pins 29.4 ps apart at SS (late arrivals 126.7 to
   156.1 ps at the pins, ``make clock-cgra CGRA_STAGE=final``), where in 1.4 it reached
   them within 6.0 ps (131.2 to 137.2 ps): the two tiles of logical column 2, at the
   east end, come 18.5 to 29.4 ps after the others. The tree builder spends skew on timing
   within its bound, and here it gave the top's setup +43.4 ps and the worst hop +49.5
   ps. In flat timing the tiles' registers span 301.8 to 351.1 ps at SS (1.4: 290.5 to
   324.5 ps), and the array skew stays under half of its 100 ps. The same cause puts
   the egress registers later: ``out_valid[0]``'s register is clocked 29.6 ps later at
   SS in flat timing (295.7 to 325.3 ps, ``make flat-path FLAT_TO='out_valid[0]'``, its
   data path 1.3 ps longer), and the port timing of the hand-off model moved with it
   (integration notes, section Port timing).

B. Hold of the worst hop, the shortest one, at SS. ``make flat-path FLAT_DELAY=min
   FLAT_THROUGH='u_tile_r1_c1/*_out_* u_tile_r0_c1/north_in_*'`` on both builds: the
   worst path now ends at ``u_switch.g_output[5].valid_q`` (an SDFHx1 with 7.2 ps of
   library hold) in place of ``g_output[2].data_q[31]`` (an SDFHx4 with 0.9 ps), and
   arrives 11.1 ps earlier (439.2 against 450.3 ps): a BUFx3 input buffer in place of a
   BUFx2 (23.5 against 31.1 ps) and a path through AO221 and AND2 in the switch (63.4
   against 70.7 ps). The launch clock is 2.6 ps earlier and the capture clock, less
   its common path, 2.1 ps earlier. The sum is -15.3 ps. At FF the hop loses 4.0 ps.

C. ``scan_en`` setup, mode scan. The worst end moved from a clock gate's enable in
   ``u_tile_r0_c3`` to one in ``u_tile_r0_c1``. Its path from the port to the tile's pin
   takes 561.4 ps through 11 of the top's buffers, where 1.4's took 470.3 ps through 10
   (the top's repair builds the ``scan_en`` net's buffers anew with each placement), and
   8.8 ps more inside the tile; the mean clock arrival from which its input delay counts
   is 19.3 ps later (cause A), and the capture clock and setup time give back 6.6 ps.
   At FF the worst end moved from ``u_tile_r0_c2`` to ``u_tile_r1_c1``: 28.1 ps more
   to the tile's pin, 12.4 ps more inside the tile and a mean 17.4 ps later, 1.6 ps
   given back. The path keeps 5.9 ns of its 10 ns test period at SS.

D. Power. The tile's clock buffers take 0.120 mW more (1.148 to 1.268 mW; delay lines
   0.071 to 0.102, PEs 0.530 to 0.578, switch 0.225 to 0.263 mW, ``make
   power-breakdown``), with a tree 13.5 ps deeper (latency 180.6 to 194.1 ps) in the
   denser core; flip-flops, gates, logic and hold and repair buffers moved by 0.011 mW
   or less each. Eight tiles give 0.862 mW of the top's 0.790 mW, and the top's own
   cells fell from 2.695 to 2.623 mW. Both stay under their goals, 7.3 and 61.5 mW.

The tile's register setup and hold at SS lost 1.4 and 4.1 ps with the new placement; the
flat hold at SS is the tile's own (+18.5 ps, on the same path,
``u_switch.g_output[2].data_q[29]`` into ``valid_q``'s scan input).
