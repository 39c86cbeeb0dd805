Routing 1.7
===========

Release 1.6 (c97362a) left two faults in its layout: the tile's global routing started
far over capacity and its routed wire grew by 28.8% with the same RTL, and on 9 of the
32 link hops the top's wire took more than its 190 ps share of the specification's hop
table. Release 1.7 traces both to their causes and fixes them in the flow, with no
change to the RTL, the outline, the pins, the grid, the clock plan, the spares or scan.

Measures
--------

Two measures came first, each in a project script that fails on a missing or unparsed
file, and both were run on the builds of 1.5 (6c1a949) and 1.6 (c97362a) before any fix.

``make congestion-tile`` routes the tile's clock-tree database once more, loaded as the
flow loads it, up to the router's first pass and not into its rounds against overflow.
Its two overflow lines equal those of the flow's own global route in every build read
here. It reads each gcell's capacity and usage by layer from the router's grid, checks
that reading against the router's congestion report and its layer totals (they agree
exactly in every run), and gives the share of the core's gcells (103 x 103 of 0.57 um)
over capacity on at least one of M2 to M5, with each layer's share. It failed, as it
should, on a missing report, on reports cut short and on a corrupted line.

``make flat-timing`` now times the top's wire of every link bit in a session of the top
with the tile as a macro, so that both tile pins are leaf pins: the late arrival at the
destination tile's input pin less that at the source tile's output pin, at SS with the
derate, for all 1,056 link nets, each link reported by its worst bit. The clock part of
a hop is the source tile's mean late clock arrival less the destination tile's mean
early arrival, less the pessimism of their shared top path, over the registers that the
tile's mean clock arrival counts. The run fails on a wire over 190 ps or a clock part
over 125 ps. It failed on a missing tile view and on a wire file with one corrupted line.

The tile's congestion
---------------------

Read on the router's first pass (``make congestion-tile``):

.. list-table::
   :header-rows: 1

   * - build
     - gcells over capacity
     - M2
     - M3
     - M4
     - M5
     - demand M2 / M3 / M4 / M5 (tracks)
   * - 1.5 (6c1a949)
     - 2.80%
     - 0.36%
     - 0.07%
     - 2.44%
     - 0.00%
     - 22,658 / 43,987 / 44,845 / 20,090
   * - 1.6 (c97362a)
     - 15.29%
     - 1.24%
     - 8.94%
     - 3.91%
     - 5.05%
     - 23,388 / 65,503 / 42,239 / 35,023
   * - 1.7
     - 0.67%
     - 0.06%
     - 0.01%
     - 0.60%
     - 0.00%
     - 18,145 / 40,988 / 38,895 / 19,045

The maps give the gcells over capacity on any layer in 10 x 10 bins of the core (about
5.9 um each), north at the top::

  1.5                                         1.6
     .  16  21  29  35  20  38  23   2   1       .  14  34  47  60  51  64  35  20   .
     1   3   8  10  15   7  19  12   1   .       .   7  23  26  10  33  17  12   3   .
     .   .   .   1   2   .   6   .   .   .       1   1   .   1   1   4   1   2   1   1
     1   .   5   1   .   .   .   .   .   1       8  39  47  26  11  18  25  51  34  12
     .   .   2   .   .   1   .   3   .   .       5  46  91  83  50  74  50  93  48  15
     .   1   .   .   .   .   .   .   .   .      11  47  59  42  22  31  16  54  35   9
     .   .   1   1   1   2   .   .   .   .       1   .   .   .   .   .   .   .   .   .
     .   .   .   1   .   .   .   .   .   .       .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .       .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .       .   .   .   .   .   .   .   .   .   .

  1.7
     2   6   .   1   2   9   4   4   7   .
     .   2   1   8   1   7   4   .   2   .
     .   .   .   2   2   1   .   .   .   .
     .   .   2   .   .   .   .   .   .   .
     .   .   .   .   .   1   2   .   .   .
     .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .

Release 1.5 is crowded only along the north edge, horizontally on M4, where the switch
meets the link pins. Release 1.6 has the same north rows and a band across the whole
width between the PEs and the delay lines (about 23 to 41 um up), vertical on M3 and
M5: 21,516 more tracks of M3 demand and 14,933 more of M5 than 1.5, and 2,606 fewer of
M4. In 1.6 the PEs end at 25 um, the delay lines start at 38 um and the configuration
store sits between them, so every operand, result and setting crosses that band.

Cause
~~~~~

The placement of both releases is congested before the clock tree. The tile's
placement regions (switch, delay lines, PEs in bands from north to south) guide global
placement and are dropped after it, and the placement that they leave reads 15.37% over
capacity in 1.5 and 15.06% in 1.6 on the placed database (same measure, no tree). What
made 1.5 routable was the repair after the clock tree: it placed the cells again from
where they stood, which cut the wire estimate by 20.8% (86,107 to 67,522 um) and moved
the PEs up to 33 to 35 um, and it kept that placement after judging its effect on hold
(1,289 hold buffers followed). In 1.6 the same repair placed the cells again and put the
result back for the sake of hold, so the tree's database kept the banded placement
(84,683 um; 784 hold buffers in all, against 1,621 in 1.5) and global routing detoured around the band. The
router's lines are in ``tools/README.rst``, section Tree-stage repair.

Crossed runs, each taken to the clock tree and judged by the same measure at the
router's first pass:

.. list-table::
   :header-rows: 1

   * - run
     - what it crosses
     - repair placed again
     - gcells over capacity
   * - 1.6 placement, tree stage with the SDC at 909 ps
     - repair at the 1.5 period
     - put back
     - 16.18%
   * - 1.5 placement, tree stage with the SDC at 833 ps
     - repair at the 1.6 period
     - kept, wire -20.5%
     - 2.56%
   * - 1.5 netlist in the 1.6 flow at 833 ps (216 rows)
     - netlist and placer weights
     - kept, wire -22.3%
     - not measured
   * - 1.6 flow with the SDC at 909 ps, synthesis included (216 rows)
     - synthesis and placer weights
     - kept, wire -20.2%
     - not measured
   * - 1.6 netlist held to 216 rows (utilization 0.583)
     - the 217th row and the pins respaced
     - kept, wire -21.7%
     - 2.78%

Neither the repair's period, nor the netlist of the 833 ps synthesis, nor the placer's
weights at 833 ps changed the outcome; the 1.6 netlist on 216 rows routes as 1.5 did.
The 217th row, with its pins respaced, tipped the repair's hold judgment from keeping
its new placement to dropping it. The cause is that the tile's routability hung on a
step that decides by hold: the banded placement was never routable by itself.

Fix
~~~

The fix acts on the placement, so that the tree and the repairs start from a routable
one: once the regions are dropped (``flow/boiro_tile/post_global_place.tcl``), the cells
are placed again incrementally, timing- and routability-driven, at 0.85 of the router's
capacity (``TILE_ROUTING_DEMAND_TARGET``). Four tries were judged at global routing:

.. list-table::
   :header-rows: 1

   * - try
     - gcells over capacity (first pass)
     - note
   * - incremental placement at the flow's density (0.64), routability target 1.0
     - 1.90%
     - the switch draws in to the middle of the north rows; 1.68% on M4 there
   * - as above, the switch region kept during the new placement
     - 3.45% by a first pass without timing
     - the switch band stays, and the band below it crowds again
   * - as the first, at a density of 0.58
     - 1.68% by a first pass without timing
     - no better than the first
   * - incremental placement, routability target 0.85
     - 0.67%
     - kept; 0.60% on M4 along the north rows, 0.06% on M2, 0.01% on M3

The routed tile of 1.7 against 1.5 and 1.6 (flow's global route and detailed route,
sign-off's figures for the rest):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5
     - 1.6
     - 1.7
   * - placement's wire estimate after the tree (um)
     - 86,107
     - 84,683
     - 56,170
   * - the same after the tree stage's repair (um)
     - 67,522
     - 83,248
     - 57,294
   * - global route, total (um)
     - 102,242
     - 125,465
     - 92,918
   * - routed wire (um)
     - 75,499
     - 97,274
     - 66,933
   * - routed wire over the estimate after the tree
     - 0.877
     - 1.149
     - 1.192
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - hold buffers of the layout's repairs
     - 1,621
     - 784
     - 1,882
   * - cell area (um2, sign-off)
     - 2,264.1
     - 2,189.6
     - 2,304.9

The routed wire is 31.2% under 1.6's and 11.3% under 1.5's, 15% under the 78,800 um that
the target meant at the 1.6 estimate. The target as written, 0.93 times the estimate
after the tree, is missed (1.192): the relaxed placement shortened the estimate itself
by a third, and routed wire runs over the wire length of a placement's bounding boxes on
nets of three pins and more. Release 1.5's 0.877 compared its routed wire with the
estimate from before its repair placed the cells again; against the placement that it
routed (67,522 um) its ratio is 1.118. Of the other tries above, the first was routed
and gave 1.197 (68,076 um); the other two did not route better at the first pass and
were not taken further. The figure stays listed with this cause.

The relaxed placement has more short register-to-register paths, and the repairs added
1,882 hold buffers against 784; the cell area grew by 115.3 um2 (5.3%) and the tile's
power by 0.8%, inside the outline, which the rule sizes from the scan-inserted cells
alone.

IR drop of the tile
~~~~~~~~~~~~~~~~~~~

Sign-off's IR figure of the tile is the drop at its worst cell, and it rose from 0.15%
to 0.18% between 1.5 and 1.6 against 9% more power. The worst cell moved:

.. list-table::
   :header-rows: 1

   * - release
     - worst drop
     - cell
   * - 1.5
     - VSS 0.92 mV (0.146%)
     - ``clkbuf_leaf_5_clk``, a leaf of the main tree among the PEs
   * - 1.6
     - VDD 1.12 mV (0.178%)
     - ``clkbuf_0_u_switch__0004_``, the ``BUFx12`` root of one switch output's gated
       tree, in the switch band
   * - 1.7
     - VDD 1.01 mV (0.160%)
     - ``clkbuf_leaf_9_clk``, a leaf of the main tree among the PEs

The same ``BUFx12`` dropped 0.63 mV in 1.5, where it stood about 0.4 um from a VDD strap
of M5; in 1.6 it stood about 0.9 um from one, and its current ran that much farther
along the 18 nm M2 rail. The rise was the place of one large clock buffer, not the
grid or the power; with the grid unchanged, 1.7 reads 0.16%.

The top's hop wires
-------------------

Cause
~~~~~

The top left its 1,056 link nets to its repairs. Timing-driven global placement put
``BUFx2`` and ``BUFx3`` buffers on them, and the repair after global routing added
slew and length buffers beside those. Every hop met setup by +225.8 ps or more, so no
repair sized these chains again, and the flat timing of 1.6 read a wire over 190 ps on
9 links (15 bits, 190.3 to 227.9 ps by the new measure; 10 hops by the old split). The
tile pins saw nothing like what the tile's sign-off assumes: link outputs loaded with up
to 12.58 fF (735 pins over 4 fF), and 1,019 link inputs driven by ``BUFx2``, ``BUFx3``,
an ingress mux (``AO32x2``) or straight by the other tile's output pin. The worst top
path of 1.6 (loss E, the register port's lane select to a column-0 tile's
``north_in_valid``) ran through the same kind of chain around the west strip.

Fix
~~~

``flow/boiro_cgra/link_repeaters.tcl`` runs after the top's global placement and the
spare islands, before the first repair (run record Link repeaters, specification
section Link repeaters). It takes out the placement's 679 buffers on the links, puts a
launch buffer beside each source pin (``BUFx4`` for a column link, ``BUFx12`` for a
row link, by the length of its leg) and a ``BUFx4`` beside each destination pin, and
keeps the repeaters, the pin nets and the 528 legs over a tile from the repairs. The
eight links whose pin faces the west or east strip are driven from that strip. The
column-0 ingress muxes stand beside the drive buffers that they feed, and each lane's
select and inverse select come from a launch buffer at the register port and one
``BUFx12`` amid its 33 muxes. The legs in the centre channel stay open to hold repair.
Sign-off's SDC gained nothing. In the first integration with the 1.7 tile views the
script stopped placement (a net that it holds was rewired by the spare islands, which
join the scan chains); it now runs after the spares.

``make check-links-cgra`` reports the worst wire, the worst load on a link output and
the weakest driver of a link input, and fails on any of them over its limit (190 ps,
4 fF, ``BUFx4``). On the 1.6 top with sign-off's SS extraction it fails::

  FAIL: worst wire 227.9 ps at u_tile_r0_c0/south_out_data[5], at most 190 ps (9 links over)
  FAIL: worst load 12.58 fF on u_tile_r0_c2/east_out_data[31], at most 4 fF (735 pins over)
  FAIL: weakest driver AO32x2_ASAP7_75t_R on u_tile_r1_c0/south_in_data[2], at least BUFx4_ASAP7_75t_L (1019 pins weaker)

and on the 1.7 top it passes::

  pass: worst wire 123.2 ps at u_tile_r1_c0/north_out_data[7], at most 190 ps (0 links over)
  pass: worst load 1.90 fF on u_tile_r1_c3/west_out_data[18], at most 4 fF (0 pins over)
  pass: weakest driver BUFx4_ASAP7_75t_L on u_tile_r0_c1/west_in_valid, at least BUFx4_ASAP7_75t_L (0 pins weaker)

``make flat-timing`` fails on 1.6, on 15 bits of 9 links (ps)::

  u_tile_r0_c0/south_out -> u_tile_r1_c0/north_in  north_in_data[5] 227.9, [4] 220.3
  u_tile_r1_c2/west_out  -> u_tile_r1_c1/east_in   east_in_data[17] 221.7
  u_tile_r0_c2/east_out  -> u_tile_r0_c3/west_in   west_in_data[28] 219.5
  u_tile_r0_c0/north_out -> u_tile_r1_c0/south_in  south_in_data[22] 219.2, [4] 208.2, [5] 207.2, [8] 206.2
  u_tile_r1_c1/west_out  -> u_tile_r1_c0/east_in   east_in_data[17] 215.7
  u_tile_r1_c0/north_out -> u_tile_r0_c0/south_in  south_in_data[24] 215.1, [8] 201.3, [4] 191.8
  u_tile_r0_c2/west_out  -> u_tile_r0_c1/east_in   east_in_data[17] 214.7
  u_tile_r0_c1/west_out  -> u_tile_r0_c0/east_in   east_in_data[17] 208.5
  u_tile_r1_c0/south_out -> u_tile_r0_c0/north_in  north_in_data[6] 190.3

It fails on 1.5 on the two column-0 ingress links into ``u_tile_r1_c0`` (north_in_data[5]
214.3 and [4] 191.0; south_in_data[4] 209.5, [5] 203.7, [6] 202.9 and [21] 191.9). The
record of 1.6 counted 10 hops over by the old split, which charged the tiles' own wires
to the top; by the new measure it is 9, among them two that the old split had inside the
share. It passes on 1.7::

  func SS pass: link parts at SS: worst wire 123.2 ps (u_tile_r1_c0/north_out -> u_tile_r0_c0/south_in south_in_data[7]), worst clock 58.7 ps (u_tile_r1_c2/west_out -> u_tile_r1_c1/east_in), links over 190 ps wire: 0, over 125 ps clock: 0

The 32 links, worst bit of each, wire and clock part at SS by ``make flat-timing`` (ps)
and the pins by ``make check-links-cgra`` on sign-off's SS extraction. Column links in
the centre channel were bare wires of about 1 ps in 1.6 and take 64 to 84 ps through
their two repeaters in 1.7, well inside the share; their hold rose with them.

.. list-table::
   :header-rows: 1

   * - link
     - wire 1.6
     - wire 1.7
     - clock 1.6
     - clock 1.7
     - load 1.6 (fF)
     - load 1.7 (fF)
     - weakest driver 1.6
     - 1.7
   * - ``r1_c0/south_out`` to ``r0_c0/north_in``
     - 190.3
     - 122.9
     - 31.1
     - 30.2
     - 9.98
     - 0.95
     - ``AO32x2_L``
     - ``BUFx4_L``
   * - ``r0_c1/west_out`` to ``r0_c0/east_in``
     - 208.5
     - 95.4
     - 42.1
     - 33.1
     - 9.93
     - 1.89
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c0/north_out`` to ``r0_c0/south_in``
     - 215.1
     - 123.2
     - 31.1
     - 30.2
     - 8.46
     - 0.89
     - ``AO32x2_L``
     - ``BUFx4_L``
   * - ``r0_c3/east_out`` to ``r0_c0/west_in``
     - 185.2
     - 96.9
     - 35.1
     - 32.3
     - 12.10
     - 1.74
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c1/south_out`` to ``r0_c1/north_in``
     - 1.0
     - 64.7
     - 31.4
     - 30.2
     - 3.64
     - 1.00
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c2/west_out`` to ``r0_c1/east_in``
     - 214.7
     - 92.9
     - 43.6
     - 58.6
     - 10.62
     - 1.61
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c1/north_out`` to ``r0_c1/south_in``
     - 0.9
     - 64.2
     - 31.4
     - 30.2
     - 3.40
     - 0.89
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c0/east_out`` to ``r0_c1/west_in``
     - 171.3
     - 93.8
     - 39.3
     - 44.5
     - 10.25
     - 1.79
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c2/south_out`` to ``r0_c2/north_in``
     - 4.2
     - 81.0
     - 31.8
     - 30.1
     - 10.85
     - 1.04
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c3/west_out`` to ``r0_c2/east_in``
     - 189.5
     - 95.7
     - 31.5
     - 24.4
     - 10.53
     - 1.79
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c2/north_out`` to ``r0_c2/south_in``
     - 1.7
     - 80.8
     - 31.8
     - 30.1
     - 10.72
     - 1.04
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c1/east_out`` to ``r0_c2/west_in``
     - 178.8
     - 92.7
     - 27.6
     - 20.2
     - 9.84
     - 1.74
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r1_c3/south_out`` to ``r0_c3/north_in``
     - 1.1
     - 64.3
     - 30.9
     - 30.1
     - 3.80
     - 0.92
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c0/west_out`` to ``r0_c3/east_in``
     - 182.4
     - 86.8
     - 35.7
     - 35.9
     - 11.15
     - 1.60
     - ``BUFx2_L``
     - ``BUFx4_L``
   * - ``r1_c3/north_out`` to ``r0_c3/south_in``
     - 0.7
     - 64.3
     - 30.9
     - 30.1
     - 3.22
     - 0.87
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r0_c2/east_out`` to ``r0_c3/west_in``
     - 219.5
     - 93.9
     - 50.9
     - 55.0
     - 12.58
     - 1.77
     - ``BUFx2_L``
     - ``BUFx4_L``
   * - ``r0_c0/south_out`` to ``r1_c0/north_in``
     - 227.9
     - 122.7
     - 30.8
     - 29.9
     - 11.08
     - 0.98
     - ``AO32x2_R``
     - ``BUFx4_L``
   * - ``r1_c1/west_out`` to ``r1_c0/east_in``
     - 215.7
     - 96.2
     - 42.5
     - 33.2
     - 10.73
     - 1.81
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c0/north_out`` to ``r1_c0/south_in``
     - 219.2
     - 123.1
     - 30.8
     - 29.9
     - 9.41
     - 0.95
     - ``AO32x2_R``
     - ``BUFx4_L``
   * - ``r1_c3/east_out`` to ``r1_c0/west_in``
     - 189.2
     - 95.6
     - 34.8
     - 32.3
     - 9.02
     - 1.77
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c1/south_out`` to ``r1_c1/north_in``
     - 1.0
     - 63.9
     - 30.5
     - 29.8
     - 3.59
     - 0.92
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c2/west_out`` to ``r1_c1/east_in``
     - 221.7
     - 91.6
     - 43.7
     - 58.7
     - 9.19
     - 1.71
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c1/north_out`` to ``r1_c1/south_in``
     - 0.8
     - 64.2
     - 30.5
     - 29.8
     - 3.01
     - 0.91
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c0/east_out`` to ``r1_c1/west_in``
     - 180.1
     - 93.2
     - 39.0
     - 44.5
     - 10.56
     - 1.71
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c2/south_out`` to ``r1_c2/north_in``
     - 1.7
     - 84.0
     - 30.6
     - 29.5
     - 11.50
     - 0.98
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c3/west_out`` to ``r1_c2/east_in``
     - 176.7
     - 96.7
     - 30.9
     - 24.3
     - 10.69
     - 1.90
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c2/north_out`` to ``r1_c2/south_in``
     - 2.7
     - 83.8
     - 30.6
     - 29.5
     - 9.52
     - 1.17
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c1/east_out`` to ``r1_c2/west_in``
     - 182.3
     - 94.0
     - 27.6
     - 20.1
     - 10.28
     - 1.72
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c3/south_out`` to ``r1_c3/north_in``
     - 1.0
     - 64.6
     - 31.1
     - 29.9
     - 3.68
     - 0.98
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c0/west_out`` to ``r1_c3/east_in``
     - 143.9
     - 91.2
     - 35.9
     - 35.9
     - 9.13
     - 1.64
     - ``BUFx2_R``
     - ``BUFx4_L``
   * - ``r0_c3/north_out`` to ``r1_c3/south_in``
     - 0.9
     - 64.4
     - 31.1
     - 29.9
     - 2.93
     - 0.92
     - ``boiro_tile``
     - ``BUFx4_L``
   * - ``r1_c2/east_out`` to ``r1_c3/west_in``
     - 185.8
     - 93.8
     - 51.5
     - 55.2
     - 9.63
     - 1.75
     - ``BUFx2_R``
     - ``BUFx4_L``

The pins of every link meet the tile's assumptions on all 1,056 bits: 1.90 fF at most
on a link output and a ``BUFx4`` at least on every link input. The worst top path of 1.6
(loss E) is recovered: the top's setup at SS rose from +93.5 to +151.3 ps in sign-off,
and the select paths to the column-0 tiles are no longer the worst.

Against 1.6
-----------

The working build of the commit before the documents (sign-off runs with ``--record``,
then ``make own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6
     - 1.7
   * - tile setup at SS (sign-off)
     - +10.6 ps (a link output)
     - +26.1 ps (a PE accumulator path)
   * - tile hold at SS / FF
     - +22.3 / +5.6 ps
     - +26.4 / +8.8 ps
   * - top setup at SS
     - +93.5 ps
     - +151.3 ps
   * - top hold at SS / FF
     - +43.4 / +17.1 ps
     - +31.8 / +16.3 ps
   * - flat setup at SS; hold at SS / FF
     - +22.0; +22.3 / +5.6 ps
     - +25.3; +26.4 / +8.8 ps
   * - flat setup in modes ``shift`` and ``scan`` at SS
     - +719.0 ps
     - +720.8 ps
   * - ``scan_en`` setup at SS / hold at FF
     - +5,580.7 / +41.3 ps
     - +6,024.3 / +26.8 ps
   * - link hops: worst setup; hold at SS / FF
     - +225.8; +142.7 / +65.5 ps
     - +334.9; +178.1 / +87.3 ps
   * - worst link wire; worst clock part
     - 227.9 ps (9 links over 190); 51.5 ps
     - 123.2 ps (none over); 58.7 ps
   * - array skew at SS / FF
     - 39.5 / 26.6 ps
     - 48.0 / 33.0 ps
   * - tile skew (sign-off)
     - 23.7 ps
     - 17.0 ps
   * - IR maps at 1.25 times the peak, VDD / VSS
     - 1.46% / 1.32%
     - 1.46% / 1.32%
   * - IR, sign-off, tile / top
     - 0.18% / 0.99%
     - 0.16% / 1.01%
   * - power, tile / top (goals 8.0 / 67.1 mW)
     - 7.240 / 60.899 mW
     - 7.300 / 62.603 mW
   * - leakage, tile / top's own cells
     - 0.161 / 0.052 mW
     - 0.157 / 0.085 mW
   * - SLVT share, tile / top
     - 5.2% / 2.5%
     - 3.2% / 2.5%
   * - outline, tile / top
     - 60.75 um, 217 rows / 296.514 x 149.58 um
     - unchanged
   * - cells, tile / top's own (final)
     - 12,290 / 7,069
     - 13,481 / 7,439
   * - placed instances, whole array
     - 115,906
     - 125,804
   * - spare islands, largest distance, tile / top
     - 11.34 / 38.07 um
     - 11.50 / 37.75 um

Three figures lost more than 10 ps, each still inside its limit:

- The top's hold at SS fell by 11.6 ps. The worst end is now a scan input inside the
  channel stage ``u_channel_r0_c1``: its ``cfg_data`` registers sit behind the stage's
  write clock gate, which the top's tree, built again on the placement with the link
  repeaters, clocks 31 ps after the stage's ungated registers. At FF, where the repair
  aims, the top keeps +16.3 ps against +17.1.
- ``scan_en`` hold at FF fell by 14.5 ps, on the same end as in 1.6 (``spare_2_dff_1``
  in the island nearest the port): the top's repair put four faster buffers on the way
  (27.7 ps less delay), against 13.5 ps less clock latency at that island.
- The clock part of the hop from ``u_tile_r1_c2`` into ``u_tile_r1_c1/east_in`` rose
  from 43.7 to 58.7 ps, and the array skew by 8.5 ps: the top's tree, built again on
  the new placement, splits the clocks of logical columns 1 and 2 at its root (7.1 ps
  of shared pessimism removed, against 12.1) and clocks the tiles of column 2 about 20
  ps after those of column 1 at SS. It keeps 66 ps of the 125.

The tile's power rose by 0.8% and the top's by 2.8%: the repeaters take 2.3 mW of the
top's 4.2 mW of own cells. The whole array holds 9,898 more instances: 1,191 more in each tile,
most of them hold buffers of the relaxed placement, and 370 more in the top, where
2,124 repeaters replace the placement's 679 link buffers and fewer repair buffers.

Not done: the tile and top were laid out with one placement seed; no run at 909 ps was
made; the congestion target was read at the router's first pass only, as defined, not
at its later rounds; the per-layer reading relies on the router's grid, which the
script checks against the router's own report and totals.
