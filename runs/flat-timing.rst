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

Release 1.0: the rebuilt top and mode scan
------------------------------------------

The top was rebuilt once its flow gave ``scan_en`` the 10 ns test period (run record
Release 1.0), and flat timing gained mode ``scan``: both clocks at 10 ns with
``scan_en`` free, so that its changes between shift and capture are timed. Both
sign-off modes hold ``scan_en`` constant and time none of them. The figures are from
the release run.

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
     - +1.8
     - +349.0
     - +115.3
     - 53.9
   * - func, FF
     - +366.8
     - +2.6
     - +585.4
     - +52.9
     - 32.0
   * - shift, SS
     - +805.6
     - +1.8
     - +9440.0
     - +115.3
     - 53.9
   * - shift, FF
     - +855.2
     - +2.6
     - +9676.4
     - +52.9
     - 32.0
   * - scan, SS
     - +805.6
     - +1.8
     - +9440.0
     - +115.3
     - 53.9
   * - scan, FF
     - +855.2
     - +2.6
     - +9676.4
     - +52.9
     - 32.0

In mode ``scan``, ``scan_en`` reaches every scan flip-flop and clock gate with
+5928.2 ps of setup slack at SS and +20.6 ps of hold slack at FF.

Hold fell from +25.0 to +1.8 ps at SS and from +5.7 to +2.6 ps at FF. The worst path
is now the top's scan input ``scan_in[5]`` into the scan pin of a register-port
flip-flop, timed against its port budget of 0 ps minimum input delay::

  scan_in[5] (in) -> rebuffer378 -> input212 -> u_register_port.access_data[4]/SI
  1.8   slack (MET)

Flat timing counts that budget from the mean arrival of all 25,731 registers, most of
them in the tiles, while the top's own sign-off counts it from the top's registers,
and its worst hold at SS is +21.7 ps. The array skew rose from 44.4 to 53.9 ps at SS.
The top's own registers now arrive at 304.3 to 346.0 ps (303.5 to 341.8 before) and
the tiles' at 292.1 to 324.8 ps (297.5 to 328.5 before). Both figures remain inside
their limits, and were left as they are.
