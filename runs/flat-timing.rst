Flat timing across the hierarchy
================================

The array was timed flat for the first time on the final netlists and parasitics
of the first whole sign-off runs of both levels. The top's netlist is linked with
the tile's netlist for each of the eight instances, each level's SPEF of the corner
is read (the tile's with ``-path`` for each instance), clocks are propagated, and
the top's SDC gives the mode. Each mode and corner runs in a session of its own.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
     - worst link hop, setup (ps)
     - worst link hop, hold (ps)
     - skew across the array (ps)
   * - func, SS
     - +26.0
     - -7.3
     - -223.8
     - +349.0
     - +97.1
     - 106.6
   * - func, FF
     - +343.1
     - -32.2
     - -3752.2
     - +593.4
     - +45.7
     - 70.0
   * - shift, SS
     - +787.1
     - -7.3
     - -223.8
     - +9440.0
     - +97.1
     - 106.6
   * - shift, FF
     - +848.8
     - -32.2
     - -3752.2
     - +9684.4
     - +45.7
     - 70.0

All 32 link hops are timed and meet setup and hold with room. Split at the tile
edges, a hop's source part is 85 to 108 ps (budget 125) and its destination part
118 to 226 ps (budget 335). The top's wire takes up to 248 ps into the column-0
tiles' north inputs, where the ingress mux stands (budget 190), and four hops end
at a clock gate's enable, whose clock arrives earlier than the registers', so
their skew part reads up to 137 ps (budget 125). Neither costs slack.

Skew and hold fail for one cause. Inside each tile the registers' clock arrivals
spread by 27 ps at SS (limit 30), but the top's own registers are clocked about
70 ps before the tiles' registers::

  level            registers     late min     late max    spread
  u_tile_r0_c1          3114        304.2        331.5      27.2
  u_tile_r0_c0          3114        315.6        342.8      27.2
  top                    745        236.2        268.1      31.9
  FAIL: clock skew across the array 106.6 ps (late arrivals 106.6, early 90.1), limit 100 ps

At FF the 138 hold misses are 132 at ``out_data`` and ``out_valid``, whose egress
registers now launch well before the mean clock arrival of the array, and six at
the ``ctx_swap`` and ``rst`` input registers of ``u_tile_r0_c0``, ``u_tile_r0_c3``,
``u_tile_r1_c0`` and ``u_tile_r1_c3``, fed by the top's registers. The tile's slow
view that the top's flow reads gives a clock tree path of 0 ps, because it was
written from the placed tile with ideal clocks, while the view written from the
routed tile gives 179 to 250 ps. The top's tree and hold repair therefore saw none
of the tile's insertion delay. With the routed tile's views the top's tree should
add that latency to its own registers, and the next flat run will show whether
skew and hold then close.

A trial on the placed databases, with estimated wires and ideal clocks, timed all
hops and failed the skew, which ideal clocks can't give::

  FAIL: clock skew across the array not measured: ideal clocks, no clock tree

The register port's ``clk_rp`` registers are left out of the skew, since that clock
is asynchronous to ``clk``. Clock gates are left out of it too.

Command: ``make flat-timing``. A level without sign-off parasitics is taken from
its latest database with estimated wires.

Run on the signed-off layouts
-----------------------------

After the top's tree was rebuilt on the routed tile's views (``runs/cgra-clock-tree.rst``),
the flat run on the netlists and parasitics of both levels' whole sign-off runs
passes in every mode and corner. The figures below are from the rebuild of both
levels in an empty build folder at commit e2e95a0, with sign-off 1.6d
(``runs/rebuild.rst``); the earlier runs on the same layouts gave the same figures.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - worst link hop, setup (ps)
     - worst link hop, hold (ps)
     - skew across the array (ps)
   * - func, SS
     - +26.0
     - +25.0
     - +320.9
     - +114.8
     - 44.4
   * - func, FF
     - +360.5
     - +5.7
     - +577.6
     - +52.9
     - 33.3
   * - shift, SS
     - +789.1
     - +25.0
     - +9411.9
     - +114.8
     - 44.4
   * - shift, FF
     - +848.7
     - +5.7
     - +9668.6
     - +52.9
     - 33.3

TNS is 0 in every case. Hold inside a tile reads +5.7 ps flat at FF against +8.3 ps
in the tile's own sign-off run.
