IR maps of the array
====================

The drop maps of the first whole sign-off runs of both levels were combined at
1.25 times their load. Each level's drop on a rail (the supply less the voltage at
a cell pin on VDD, the voltage on VSS) is scaled by 1.25. Every pin of the tile's
map is then placed at each of the eight tile placements, with the origin and
orientation that the top's DEF gives, and takes on top of its own drop the top's
drop at that tile's pins. The limit is 3% of 0.63 V, 18.9 mV.

.. list-table::
   :header-rows: 1

   * - rail
     - top alone (mV)
     - tile alone (mV)
     - worst over a tile (mV)
     - worst anywhere (mV)
     - share of 0.63 V
   * - VDD
     - 11.56
     - 1.50
     - 1.78 (``u_tile_r1_c0``)
     - 11.56
     - 1.84%
   * - VSS
     - 9.75
     - 1.50
     - 1.78 (``u_tile_r0_c0``)
     - 9.75
     - 1.55%

Both rails are under the limit, and the worst drop lies at the top's own cells in
the centre channel. The check still fails, because the top's map lacks the tiles'
load::

  FAIL: the top's run gives 0.0 mW in its tiles and 3.25 mW in all, so its map lacks the tiles' current

The tile's own run gives 9.64 mW a tile, 77 mW for the eight. The top's run came
before the tile's run existed, so it took no current through the tiles' pins, and
the top drops only 0.1 to 0.3 mV (scaled) at them. The check therefore reads the
top's sign-off report and fails while its tiles draw no power. The top's sign-off
run should be repeated now that the tile's run gives the tiles' power. The early trial suggests the
outcome: at 3.36 W/mm2 over each tile it gave 1.50% at the tile pins, and the
tile's 9.64 mW over 3723 um2 is 2.59 W/mm2. That would put the top near 1.15% at
the run's load, and the sum of both levels near 1.7% at 1.25 times it.

Run on the signed-off layouts
-----------------------------

The top's whole sign-off run was repeated with each tile drawing the 9.639 mW of the
tile's own run, and the M6 and M8/M9 straps made denser (``runs/cgra-signoff.rst``).
On those runs the check passes. The figures are from the rebuild at commit e2e95a0
(``runs/rebuild.rst``), which gave the same maps as the runs before it::

  pass: the top's run gives 77.11 mW in its tiles, 79.65 mW in all
  pass: VDD worst drop 12.01 mV, 1.91% against 3.0% (top alone 10.51 mV, tile alone 1.50 mV)
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0% (top alone 9.64 mV, tile alone 1.50 mV)

.. list-table::
   :header-rows: 1

   * - rail
     - worst tile placement
     - top at it (mV)
     - tile (mV)
     - sum (mV)
     - share of 0.63 V
   * - VDD
     - ``u_tile_r1_c2``
     - 10.51
     - 1.50
     - 12.01
     - 1.91%
   * - VSS
     - ``u_tile_r1_c0``
     - 9.64
     - 1.50
     - 11.14
     - 1.77%

The sum at the other placements lies between 8.8 and 11.3 mV on VDD and 8.5 and
11.1 mV on VSS. ``make ir-images`` copies the maps that ``make ir-maps`` draws to
``doc/images/ir_drop_vdd.png`` and ``ir_drop_vss.png``.

The maps (``VDD_drop.png`` and ``VSS_drop.png``) colour each pin from blue at no
drop to red at the limit, and magenta above it, with the tile outlines in black and
the scale below.

Commands: ``make ir-maps``, and ``make ir-maps-case`` for the hand-made case in
``tests/cases/ir_maps``, which checks the sums and where each orientation puts the
tile's far corner.
