Link repeaters
==============

The top of release 1.6 left the 32 torus links to its repairs. Timing-driven global
placement put ``BUFx2`` and ``BUFx3`` buffers (``rebuffer*``) on the links, and the
repair after global routing added ``load_slew*`` and ``max_length*`` ones beside them.
Every hop met setup, so nothing sized these chains again, and on the routed top the
wire of 9 links (flow's extraction: 13) took more than the 190 ps of the hop table.
No link pin saw what the tile's sign-off assumes: the link outputs carried up to 13 fF,
and the link inputs were driven by the tiles' own pins, by ``BUFx2`` and ``BUFx3`` or by
the ingress muxes. The ingress select nets took the same kind of chain from the
register port around the west strip to the muxes, which is loss E of the run record
Speed 1.6.

Fix
---

``flow/boiro_cgra/link_repeaters.tcl`` runs after global placement, before the
resizer's first repair (specification, section Link repeaters). It takes out the
placement's buffers on the links, puts a launch buffer beside each source pin and a
``BUFx4`` drive buffer beside each destination pin, moves each ingress mux beside its
drive buffer, and builds each lane's select and inverse select from a launch buffer
beside the register and one ``BUFx12`` amid the lane's muxes. The repeaters, the pin
nets, the legs over a tile and the select nets are under ``set_dont_touch``. The legs
in the centre channel stay open, so hold repair can still pad them.

Two earlier tries of the same script failed and shaped it:

- With the legs over the tiles left to the repairs, the repair after global routing
  split them again (``max_length*``, ``load_slew*``), and the worst link took 212.9 ps
  at global routing and 206.2 ps routed.
- With the muxes moved but their select nets left as placed, the select ran from the
  register port through eight ``BUFx2`` to ``BUFx5`` buffers and the worst top path in
  the flow's report fell from +35.9 to +11.5 ps.

The run was ``make place-cgra``, ``cts-cgra``, ``route-cgra`` and ``final-cgra`` with
the tile views of release 1.6, then ``make check-links-cgra`` at each stage and
``signoff run signoff/boiro_cgra.toml --only slack,electrical`` on the routed top.
The floorplan, pin plan, clock plan, spares and scan settings are those of 1.6.

Check
-----

``make check-links-cgra`` on the release 1.6 top (its final DEF, sign-off's SS
extraction) fails::

  pass: 2112 of 2112 link edges timed
  FAIL: worst wire 227.9 ps at u_tile_r0_c0/south_out_data[5], at most 190 ps (9 links over)
  FAIL: worst load 12.58 fF on u_tile_r0_c2/east_out_data[31], at most 4 fF (735 pins over)
  FAIL: weakest driver AO32x2_ASAP7_75t_R on u_tile_r1_c0/south_in_data[2], at least BUFx4_ASAP7_75t_L (1019 pins weaker)

The same check on a stage that has no database stops with an error on the missing
file. On the new top it passes at every stage::

  final:
  pass: worst wire 125.2 ps at u_tile_r1_c0/south_out_data[9], at most 190 ps (0 links over)
  pass: worst load 1.99 fF on u_tile_r0_c0/east_out_data[15], at most 4 fF (0 pins over)
  pass: weakest driver BUFx4_ASAP7_75t_L on u_tile_r0_c1/west_in_valid, at least BUFx4_ASAP7_75t_L (0 pins weaker)

Sign-off's own SS extraction of the new top gives 124.9 ps, 1.89 fF and ``BUFx4``.

Wire per link
-------------

Worst bit of each link at SS with the late derate, in ps. Release 1.6 is its routed
top on the flow's extraction. The new top is given on placement estimates, on global
routes and on the flow's extraction of the routed top.

.. list-table::
   :header-rows: 1

   * - source
     - destination
     - 1.6 routed
     - placed
     - global route
     - routed
   * - ``u_tile_r0_c0/east_out``
     - ``u_tile_r0_c1/west_in``
     - 173.5
     - 97.2
     - 108.0
     - 92.8
   * - ``u_tile_r0_c0/west_out``
     - ``u_tile_r0_c3/east_in``
     - 186.6
     - 94.0
     - 103.3
     - 88.6
   * - ``u_tile_r0_c0/north_out``
     - ``u_tile_r1_c0/south_in``
     - 227.7
     - 125.4
     - 124.8
     - 124.1
   * - ``u_tile_r0_c0/south_out``
     - ``u_tile_r1_c0/north_in``
     - 229.8
     - 126.1
     - 125.3
     - 124.8
   * - ``u_tile_r0_c1/east_out``
     - ``u_tile_r0_c2/west_in``
     - 184.7
     - 93.2
     - 101.4
     - 88.3
   * - ``u_tile_r0_c1/west_out``
     - ``u_tile_r0_c0/east_in``
     - 218.7
     - 99.0
     - 112.4
     - 93.6
   * - ``u_tile_r0_c1/north_out``
     - ``u_tile_r1_c1/south_in``
     - 0.8
     - 66.9
     - 66.2
     - 65.6
   * - ``u_tile_r0_c1/south_out``
     - ``u_tile_r1_c1/north_in``
     - 0.9
     - 67.1
     - 66.6
     - 65.9
   * - ``u_tile_r0_c2/east_out``
     - ``u_tile_r0_c3/west_in``
     - 229.5
     - 97.4
     - 115.0
     - 88.6
   * - ``u_tile_r0_c2/west_out``
     - ``u_tile_r0_c1/east_in``
     - 217.9
     - 94.8
     - 103.1
     - 88.4
   * - ``u_tile_r0_c2/north_out``
     - ``u_tile_r1_c2/south_in``
     - 2.8
     - 88.5
     - 81.7
     - 84.5
   * - ``u_tile_r0_c2/south_out``
     - ``u_tile_r1_c2/north_in``
     - 1.9
     - 86.2
     - 82.9
     - 85.0
   * - ``u_tile_r0_c3/east_out``
     - ``u_tile_r0_c0/west_in``
     - 190.5
     - 93.2
     - 104.9
     - 84.5
   * - ``u_tile_r0_c3/west_out``
     - ``u_tile_r0_c2/east_in``
     - 197.3
     - 99.2
     - 114.4
     - 88.9
   * - ``u_tile_r0_c3/north_out``
     - ``u_tile_r1_c3/south_in``
     - 0.9
     - 66.8
     - 66.2
     - 65.5
   * - ``u_tile_r0_c3/south_out``
     - ``u_tile_r1_c3/north_in``
     - 0.9
     - 66.9
     - 66.7
     - 65.4
   * - ``u_tile_r1_c0/east_out``
     - ``u_tile_r1_c1/west_in``
     - 182.0
     - 97.3
     - 128.4
     - 89.0
   * - ``u_tile_r1_c0/west_out``
     - ``u_tile_r1_c3/east_in``
     - 147.2
     - 94.2
     - 116.8
     - 85.3
   * - ``u_tile_r1_c0/north_out``
     - ``u_tile_r0_c0/south_in``
     - 218.1
     - 126.0
     - 124.8
     - 124.5
   * - ``u_tile_r1_c0/south_out``
     - ``u_tile_r0_c0/north_in``
     - 198.0
     - 126.5
     - 125.4
     - 125.2
   * - ``u_tile_r1_c1/east_out``
     - ``u_tile_r1_c2/west_in``
     - 186.5
     - 92.6
     - 110.7
     - 88.7
   * - ``u_tile_r1_c1/west_out``
     - ``u_tile_r1_c0/east_in``
     - 216.8
     - 98.9
     - 103.6
     - 87.9
   * - ``u_tile_r1_c1/north_out``
     - ``u_tile_r0_c1/south_in``
     - 0.9
     - 66.8
     - 66.2
     - 65.5
   * - ``u_tile_r1_c1/south_out``
     - ``u_tile_r0_c1/north_in``
     - 0.9
     - 67.0
     - 65.9
     - 65.1
   * - ``u_tile_r1_c2/east_out``
     - ``u_tile_r1_c3/west_in``
     - 193.6
     - 97.4
     - 128.4
     - 89.3
   * - ``u_tile_r1_c2/west_out``
     - ``u_tile_r1_c1/east_in``
     - 224.5
     - 95.1
     - 122.1
     - 90.3
   * - ``u_tile_r1_c2/north_out``
     - ``u_tile_r0_c2/south_in``
     - 1.8
     - 84.8
     - 85.5
     - 83.6
   * - ``u_tile_r1_c2/south_out``
     - ``u_tile_r0_c2/north_in``
     - 4.3
     - 88.2
     - 87.3
     - 84.1
   * - ``u_tile_r1_c3/east_out``
     - ``u_tile_r1_c0/west_in``
     - 194.3
     - 92.9
     - 110.5
     - 89.9
   * - ``u_tile_r1_c3/west_out``
     - ``u_tile_r1_c2/east_in``
     - 179.2
     - 99.0
     - 124.3
     - 92.6
   * - ``u_tile_r1_c3/north_out``
     - ``u_tile_r0_c3/south_in``
     - 0.7
     - 67.0
     - 65.9
     - 65.4
   * - ``u_tile_r1_c3/south_out``
     - ``u_tile_r0_c3/north_in``
     - 1.0
     - 66.7
     - 66.4
     - 65.7

The column links of 1.6 ran straight from pin to pin, which is why they took almost no
time while loading their source pins with 3 to 12 fF. They now pay about 65 ps for the
two repeaters, well inside the share.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - link repeaters
   * - flow's final report, setup SS (placement estimates)
     - +35.9 (ingress select)
     - +75.8 (``scan_in[1]`` to a spare flop)
   * - flow's final report, hold SS / FF
     - +49.1 / +20.0
     - +48.7 / +20.0
   * - sign-off ``slack``, func, setup SS / FF
     - +93.5 / +276.7
     - +171.4 / +309.6
   * - sign-off ``slack``, func, hold SS / FF
     - +43.4 / +17.1
     - +45.0 / +18.0
   * - sign-off ``slack``, shift, setup SS
     - +719.1
     - +726.6
   * - worst ingress select path, func, SS (flow's extraction)
     - +35.9 in the flow's report, +93.5 in sign-off
     - +189.4
   * - top's own cells
     - 7,069, 809.9 um2
     - 7,617, 967.1 um2
   * - link repeaters
     -
     - 2,124 cells, 287.6 um2 (1,584 ``BUFx4``, 540 ``BUFx12``)
   * - detailed route violations
     - 0
     - 0

Sign-off's ``slack`` (42 items) and ``electrical`` (13 items) passed on the routed top.
Its worst setup path is now an ingress lane input (``in_valid[3]`` to
``u_ingress.lane_valid[3]``, +171.4 ps), and the worst ingress select path keeps
+189.4 ps, so loss E is recovered. From the select register to the tile pin that path
takes 322 ps on the flow's extraction, through two ``BUFx12`` on each select net, the
moved inverter, the mux and the drive buffer. In flat timing of 1.6 the same part took
415.9 ps.

The top's own cells grew by 548 and 157.2 um2. The repeaters add 287.6 um2, and 650
placement buffers on the links and 41 on the select nets were taken out. The busiest
region is the centre channel at column 0 with 18.9% (``make top-regions``).

Not checked
-----------

The whole sign-off, flat timing across both levels (``make own-checks``) and the IR
maps were not run. ``make check-spares`` keeps every cell within 37.83 um of an island
(40 um allowed) but fails on the spare map of ``handoff/``, which holds the places of
release 1.6 and has to be written again (``make spare-map``) for a release. Only one
placement seed was run. The ingress mux guide still gathers the muxes at the west end
of the centre channel during global placement, before the script moves them.
