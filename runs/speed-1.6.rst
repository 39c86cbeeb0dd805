Speed 1.6
=========

Release 1.6 closes the block at a core period of 833 ps, the SoC's 1.2 GHz grade, from
the RTL of release 1.5 (6c1a949). The plan expected the tile's register paths about 52 ps
short and allowed, cheapest first, synthesis for the new clock, SLVT on the critical
cones and a balance of the PE's stages. Synthesis for 833 ps with the layout's own
repair closed every register path, and one change to the tile's clock tree closed its
link outputs and its skew. No RTL changed, SLVT was not pushed, and no stage moved.

The constraints carry the period before any run (commit 16b0c31): the core period is set
once in each SDC, the top's ingress, egress and strobe delays stay 365, 410 and 320 ps in
mode ``func`` and in the flow and scale only in ``shift`` and ``scan``, the tile's link
ports are 471 and 681 ps (833 - 27 - 335 and 833 - 27 - 125), the four crossing bounds
and two reset bounds follow the core period, and both design descriptions give ``clk``
0.833 ns. ``flow/scripts/unit_slack.tcl``, new in this release, groups every endpoint's
worst setup path by the unit that holds the endpoint, in the placed, routed and flat
timing reports (``*.rpt.units``). It was seen to fail on the placed tile read without
constraints (``unit_slack_report: no timed endpoint``). The hand-off reading's timer now
takes both periods from the hand-off SDC of mode ``func``; on a copy of that SDC
without its clocks it failed (``FAIL: clock periods from noclk.sdc: none ps for clk,
none ps for clk_rp``).

First run
---------

The 1.5 RTL with the 833 ps SDC, through placement of the tile and the top, and flat
timing on placement estimates with ideal clocks (commit 16b0c31). Synthesis for 833 ps
gives 10,215 cells, 3,138 registers and 1,744.5 um2 (1.5 at 909 ps: 10,200 cells, 1,743.1
um2). Its own estimate before layout was -31.8 ps worst and -356.7 ps in all, on the link
outputs (-6.7 ps) and below that a PE accumulator path (+5.2 ps). The scan-inserted cell
area of 1,973.2 um2 takes the tile to 217 rows (section Outline below).

Placed tile, setup at SS, ideal clocks (``placed_timing.rpt.units``):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - failing
     - under +10 ps
     - worst path
   * - ports (link outputs)
     - 136
     - +19.6
     - 0
     - 0
     - ``u_switch.g_output[2].data_q[5]`` to ``south_out_data[5]``
   * - ``u_pe_1``
     - 1,496
     - +31.4
     - 0
     - 0
     - ``stage3_second_term[15]`` to ``accumulator[22]``
   * - ``u_delay_line_0``
     - 1,227
     - +31.6
     - 0
     - 0
     - ``u_context.ctx_shadow_q[1]`` to ``read_pointer[3]``
   * - ``u_delay_line_3``, ``_1``, ``_2``
     - 1,227 each
     - +33.0, +36.1, +63.2
     - 0
     - 0
     - the context's shadow to a read pointer
   * - ``u_pe_0``
     - 1,496
     - +36.3
     - 0
     - 0
     - ``stage3_first_term[15]`` to ``accumulator[36]``
   * - ``u_switch``
     - 808
     - +41.7
     - 0
     - 0
     - ``scan_en`` to an output register
   * - ``u_context``
     - 863
     - +43.8
     - 0
     - 0
     - ``scan_en`` to a configuration register

Hold at placement was +14.3 ps at SS and +2.0 ps at FF. Flat timing of the placed top and
tiles gave +31.4 ps of setup at SS (``u_pe_1``, as in the tile), +322.2 ps on the worst
hop, +18.1 and +2.2 ps of hold at SS and FF, and no failing endpoint in any unit; the
top's own units kept +149.6 ps (register port) and more. The placed tile missed nothing,
so synthesis for the clock was the whole of the first means: the repair at placement
took the PE path from +5.2 ps to +31.4 ps.

Routed tile: the link outputs and the tree
------------------------------------------

The first routed tile (same commit) kept its register paths (``u_pe_1`` +18.8 ps, the
rest over +38 ps in the flow's report) but not its link outputs: the flow read -16.6 ps
on 81 of them, and ``make clock-tile`` gave::

  final:
  clock SS (extracted wires, late derate): 3170 registers, mean 217.1 ps, 198.3 to 235.3 ps, skew 37.0 ps
  link output registers SS: 132, 208.3 to 235.3 ps, -8.7 to +18.2 ps against the mean

The tile's skew of 37.0 ps was over its 30 ps, and the late end was the west bank. Its
clock gate's branch had four ``BUFx4`` leaves of 5 to 11 registers along the north edge,
where the other banks and the 1.5 tree had ``BUFx8``: once routed, the west bank's
registers came at 232.6 to 235.3 ps, against 221.5 to 226.4 ps for the other three
(1.5: 214.7 to 220.2 ps for all four). The tree builder chose the size; nothing in the
placement or the netlist of that bank differs in kind from 1.5.

Fix (commit 81526c3): ``flow/boiro_tile/post_cts.tcl`` gives every buffer below the four
banks' gates at least the branch buffer's size (``TILE_LINK_CLOCK_BUFFER``, ``BUFx8``)
before the repair that follows the tree. Routed again::

  final:
  clock SS (extracted wires, late derate): 3170 registers, mean 219.7 ps, 201.9 to 230.1 ps, skew 28.2 ps
  link output registers SS: 132, 211.4 to 227.6 ps, -8.3 to +7.9 ps against the mean

Sign-off's ``slack`` and ``clocks`` on that tile then passed: link output setup +10.6
ps, register setup +22.2 ps (``u_pe_1``), hold +22.3 ps at SS and +5.6 ps at FF, skew
23.7 ps in sign-off's own count. The flow's report reads the link outputs 25 to 30 ps
worse than sign-off, because its reference register for the mean (``-reference_pin``)
is picked before routing and lands 29.5 ps before the routed mean; the same held in 1.5
(-5.7 ps in the flow, +19.1 ps in sign-off).

Paths by unit after the fix, routed tile, the flow's report (``route_timing.rpt.units``):
``u_pe_1`` +16.3, ``u_pe_0`` +16.4, ``u_switch`` +21.2 (``west_in_valid`` to a clock
gate's enable), delay lines +135.5 to +147.7, ``u_context`` +139.5 ps, and the link
outputs as above. In flat timing on sign-off's parasitics (``func_SS.rpt.units``) the
tiles' PEs keep +22.0 ps, the switches +51.3 ps, the register port +97.4 ps and every
other unit of the top over +100 ps.

SLVT was not raised for any cone: the layout's repair left 5.2% of the tile's instances
and 2.5% of the top's in SLVT (``make slvt``), against 28%. Leakage is 0.161 mW of the
tile's 7.240 mW and 0.052 mW of the top's own 2.980 mW. No stage of the PE moved, so the
co-simulation's two bad cases of a moved stage and a dropped first term were not written;
the co-simulation with the 1.5 tile as reference (``COSIM_RELEASE = 6c1a949``) passes
200,000 cycles, and its two cases of release 1.4 still fail at edges 62 and 58.

Outline
-------

::

  floorplan: scan-inserted cell area 1973.2 um2, core 58.590 um square (217 rows),
    die 60.750 um (3690.6 um2), starting utilization 57.48%
  [INFO FLW-0935] floorplan: tile 60.750 x 60.750 um, die 296.514 x 149.580 um (1.982:1)
  [INFO FLW-0937] floorplan: centre channel 11.340 um, column channels 11.772 11.880 11.772 um

1,973.2 um2 at 58% needs 3,402.1 um2, 58.33 um or 216.03 rows, so the rule takes 217 rows;
1.3 um2 more cell area than in 1.5 crossed a row. Both outlines stay under the locked
ceilings (3,724 and 44,482 um2), and the configurations hold them as goals (3,691 and
44,353 um2). The pin order files were written again from the new final DEFs, and a
rebuild from them gave both DEFs byte for byte.

Against release 1.5
-------------------

1.6 figures: the working build of commit 5c49f88 (whole sign-off of both levels with
``--record``, ``make own-checks``, ``make clock-tile``, ``make clock-cgra
CGRA_STAGE=final``, ``make top-regions``). 1.5 figures: its run record Area 1.5 and the
1.5 build kept on the machine. Figures bound to the period lose 76 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 at 909 ps
     - 1.6 at 833 ps
     - change
   * - tile
     - 60.48 um square, 3,657.8 um2
     - 60.75 um square, 3,690.6 um2
     - +32.8 um2
   * - tile rows, start
     - 216, 57.98%
     - 217, 57.48%
     -
   * - top die
     - 295.650 x 149.58 um, 44,223.3 um2
     - 296.514 x 149.58 um, 44,352.6 um2
     - +129.3 um2
   * - column channels; centre channel
     - 11.880, 11.880, 11.880; 11.880 um
     - 11.772, 11.880, 11.772; 11.340 um
     -
   * - tile setup, func, SS (worst: a link output)
     - +19.1
     - +10.6
     - -8.5
   * - tile register setup, func, SS
     - +23.9
     - +22.2
     - -1.7 (period -76)
   * - tile hold, SS / FF
     - +18.5 / +7.0
     - +22.3 / +5.6
     - +3.8 / -1.4
   * - top setup, func, SS
     - +189.0
     - +93.5
     - -95.5 (period -76, E)
   * - top hold, SS / FF
     - +42.4 / +16.0
     - +43.4 / +17.1
     - +1.0 / +1.1
   * - top setup, shift, SS (a crossing bound)
     - +791.1
     - +719.0
     - -72.1 (period)
   * - flat, func: setup SS / setup FF / hold SS / hold FF
     - +23.5 / +352.5 / +18.5 / +7.0
     - +22.0 / +274.5 / +22.3 / +5.6
     - -1.5 / -78.0 (period) / +3.8 / -1.4
   * - flat, shift and scan: setup SS / setup FF
     - +791.1 / +849.5
     - +719.0 / +775.9
     - -72.1 / -73.6 (period)
   * - ``scan_en``, mode scan: setup SS / setup FF / hold SS / hold FF
     - +5,921.3 / +6,426.2 / +50.4 / +26.9
     - +5,580.7 / +6,250.9 / +120.1 / +41.3
     - -340.6 (F) / -175.3 (F) / +69.7 / +14.4
   * - link hops, worst setup SS / FF
     - +336.4 / +584.1
     - +225.8 / +496.5
     - -110.6 (period -76, G) / -87.6 (period -76, G)
   * - link hops, worst hold SS / FF
     - +120.0 / +61.2
     - +142.7 / +65.5
     - +22.7 / +4.3
   * - clock skew across the array, SS / FF
     - 49.9 / 38.3 ps
     - 39.5 / 26.6 ps
     - -10.4 / -11.7 ps
   * - clock skew inside the tile (sign-off)
     - 21.8 ps
     - 23.7 ps
     - +1.9 ps
   * - IR drop, tile / top (sign-off)
     - 0.15% / 0.90%
     - 0.18% / 0.99%
     - +0.03 / +0.09 points
   * - IR maps at 1.25 times the load, VDD / VSS
     - 1.30% / 1.21%
     - 1.46% / 1.32%
     - +0.16 / +0.11 points
   * - SLVT share, tile / top
     - 4.2% / 2.5%
     - 5.2% / 2.5%
     - +1.0 / 0 points
   * - leakage, tile / top's own cells
     - 0.166 / 0.051 mW
     - 0.161 / 0.052 mW
     - -0.005 / +0.001 mW
   * - power, tile / top
     - 6.651 / 55.834 mW
     - 7.240 / 60.899 mW
     - +8.9% / +9.1% (the clock's 9.1%)
   * - instances, tile: cells and taps
     - 13,157 and 650
     - 12,290 and 653
     - -864
   * - instances, top's own: cells and taps
     - 6,718 and 5,288
     - 7,069 and 5,293
     - +356
   * - instances, whole array
     - 122,462
     - 115,906
     - -6,556
   * - cell area, tile / top's own
     - 2,264.1 / 782.5 um2
     - 2,189.6 / 809.9 um2
     - -74.5 / +27.4 um2
   * - routed wire, tile / top
     - 75,500 / 111,168 um
     - 97,274 / 111,682 um
     - +28.8% (H) / +0.5%
   * - detailed route violations; sign-off ``drc``, tile / top
     - 0; 0 / 0
     - 0; 0 / 0
     -

The tile's hold buffers fell from 1,621 to 784 (the tree's own hold repair inserted 586
against 1,289), which is most of its fewer cells. The top's own cells rose by 351: 226
more hold buffers and 133 more slew and timing buffers, with 38 fewer length buffers.
The drops of both levels rise with the power, which rises with the clock; the tile's
sign-off drop rose by 22%, more than its power's 9%, and that was not traced. Spares: every tile cell lies within
11.34 um of an island (16 um allowed), every top cell within 38.07 um (40 um). Scan chains
flush at 792, 793, 792 and 793 in the tile and 3,265 to 3,273 and 74 at the top.

Causes of the losses over 10 ps that the period does not explain:

E. Top setup, 19.5 ps past the period. The worst top path is the same kind as in 1.5,
   ``u_register_port.ingress_select[1]`` through the ingress select to ``u_tile_r0_c0``'s
   ``north_in_valid``. In flat timing (``make flat-path`` on both builds) its register is
   clocked 21.8 ps later (354.6 against 332.8 ps) and the top's part from the register to
   the tile pin takes 34.5 ps more (415.9 against 381.4 ps): the top's repair left five
   ``BUFx2`` and ``BUFx3`` slew and timing buffers where 1.5 had ``BUFx6f`` ones. The tile's
   capture gate is clocked 27.5 ps later, which gives some back. The path keeps +93.5 ps.
F. ``scan_en`` setup, 340.6 ps at SS. The worst end moved from a clock gate of
   ``u_tile_r0_c1`` to one of ``u_tile_r1_c2``, whose path from the port takes 19 of the
   top's repair buffers in series (959 ps, against 13 and 580 ps in 1.5), counted from a
   mean clock 38.9 ps later. ``scan_en`` has the 10 ns test period, and 5.58 ns of it is
   left.
G. The worst hop, 34.6 ps past the period at SS. It is now ``u_tile_r0_c1`` into
   ``u_tile_r0_c0/east_in``, a two-pitch link that ends at a clock gate's enable in the
   switch (``g_output[5]``), not at a register. On that hop the top's wire takes 219.1 ps
   through four ``BUFx2`` and ``BUFx3`` buffers against 134.9 ps through two in 1.5, and
   the source register is clocked 30.1 ps later; the destination gate 27.5 ps later gives
   some back. The hop table's parts read 101.6, 182.1 and 180.3 ps against 125, 190 and
   335, and the hop keeps +225.8 ps against its 31 ps of margin. The same slower top
   wires put 10 hops over the table's 190 ps for the wire (190.1 to 232.5 ps; 1.5: 2
   hops, up to 215.1 ps). Every hop still meets setup by +225.8 ps or more, because the
   tiles' parts stay well inside theirs (source at most 105.2 ps against 125,
   destination at most 205.3 ps against 335), but the top's wire budget is no longer met
   on every hop. The top's repair sees positive slack on these nets and leaves them; no
   run with the top's repair set to keep the wire budget was made.
H. The tile's routed wire, +21,774 um. Placement's wire estimate is the same as in 1.5
   (84,683 against 86,107 um after the tree), but global routing starts at 125,465 um
   against 102,242 um, with vertical demand on M3 and M5 up by 21,408 and 15,680 and 13.8%
   of the die over 100% (1.5: 0.4%). The tile routes with no violation and meets timing,
   and power rose with the clock alone. The cause was not traced further than the global
   router's first pass; it is listed as a known weakness.

Checks not run for this record: no trial of a tighter bound on the top's tree, no
SLVT or stage-balance run (the paths did not call for either), and no second seed.
