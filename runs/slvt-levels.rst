SLVT share of both levels
=========================

``make slvt`` counts the instances of each level's own netlist by threshold
flavour, the tile's and the top's final netlists from the first whole sign-off
runs. Tap, fill and decap cells are not counted, and the top's count leaves out
the tiles.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - LVT
     - RVT
     - SLVT
     - share
     - limit
   * - ``boiro_tile``
     - 13,647
     - 4597
     - 8639
     - 411
     - 3.0%
     - 28%
   * - ``boiro_cgra``
     - 5504
     - 1175
     - 4150
     - 179
     - 3.3%
     - 28%

Both levels stay far under the limit. Until a level has a sign-off run, its
latest layout database is written out and counted instead.

On the signed-off layouts of the rebuild at commit e2e95a0 (``runs/rebuild.rst``),
the top's own netlist holds more cells after its tree and hold repair, and the tile's
is unchanged::

  pass boiro_tile: 13647 instances (L 4597, R 8639, SL 411), SLVT 3.0% against 28%
  pass boiro_cgra: 6355 instances (L 1256, R 4842, SL 257), SLVT 4.0% against 28%
