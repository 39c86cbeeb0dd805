Boiro-CGRA integration notes
============================

``boiro_cgra`` is one hardened array: a top level with eight hardened ``boiro_tile``
instances, delivered as a single block of 296.514 x 149.58 um for a chip that carries
four of them. The chip team places it as a macro, feeds its supplies from the bumps
directly above it, drives its two clocks and two resets, and times its ports against the
budgets below. These notes are for release 1.7, the SoC's 1.2 GHz grade: the RTL of
release 1.4, timed and signed off at a core period of 833 ps, with the layout of release
1.6 repaired (section What moved in release 1.7), which also meets the 909 ps
of the 1.1 GHz grade (section What the 1.2 GHz grade changes). The tile is 60.75 um
square and the top 296.514 x 149.58 um. Release 1.4 made the tile's delay lines circular
buffers (section Power and IR drop) and carries the strobe hold of release 1.3 (section
Strobes held after a core reset). Every figure here comes from the sign-off runs of the
working build at commit 36f423c, which the release run rebuilds from a clean clone (run
record Release 1.7), unless the text names another run.

Hand-off set
------------

``make handoff`` builds the set of release 1.7 into ``build/handoff/`` from the
signed-off layouts of both levels and from sign-off's extraction. It
refuses to run unless both whole sign-off runs passed. ``boiro_cgra/RELEASE`` names the
release and the sign-off run of the top, and ``MANIFEST.sha256`` lists every file with
its checksum. The sets of releases 1.4, 1.3, 1.2, 1.1 and 1.0.1 are built at their own
commits.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners and modes
   * - ``boiro_cgra/boiro_cgra.gds``
     - layout of the top with the tile's layout merged in
     -
   * - ``boiro_cgra/boiro_cgra.lef``
     - abstract: outline, pins, supply shapes, obstructions
     -
   * - ``boiro_cgra/boiro_cgra_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the whole array for the chip
     - SS, TT and FF, mode ``func``
   * - ``boiro_cgra/boiro_cgra_scan_slow.lib``, ``_scan_fast.lib``
     - timing model for the chip's test mode
     - SS and FF, mode ``scan``
   * - ``boiro_cgra/boiro_cgra.v``
     - final netlist of the top, tiles as instances of ``boiro_tile``
     -
   * - ``boiro_cgra/boiro_cgra_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top's own wires
     - SS, TT and FF
   * - ``boiro_cgra/boiro_cgra_func.sdc``, ``_shift.sdc``, ``_scan.sdc``
     - constraints of the top by mode, as the timer holds them
     - ``func``, ``shift``, ``scan``
   * - ``boiro_cgra/boiro_cgra.pins``
     - pin order: edge, position, layer, pin
     -
   * - ``boiro_cgra/boiro_cgra.spares``
     - spare map of the top: island, instance, cell, origin, orientation, state, and
       the nets of each used spare
     -
   * - ``boiro_cgra/ir_drop_vdd.png``, ``ir_drop_vss.png``
     - static drop maps of both levels at 1.25 times the peak run's power
     - SS
   * - ``boiro_tile/boiro_tile.gds``, ``.lef``, ``.v``
     - layout, abstract and final netlist of the tile
     -
   * - ``boiro_tile/boiro_tile_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the tile's timing model, as the top was built and signed off with it
     - SS, TT and FF, ``scan_en`` free
   * - ``boiro_tile/boiro_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the tile
     - SS, TT and FF
   * - ``boiro_tile/boiro_tile_func.sdc``, ``_shift.sdc``
     - constraints of the tile by mode
     - ``func``, ``shift``
   * - ``boiro_tile/boiro_tile.pins``
     - pin order of the tile
     -
   * - ``boiro_tile/boiro_tile.spares``
     - spare map of the tile
     -

Modes ``func`` and ``shift`` are the sign-off modes: ``scan_en`` is held at 0 in
``func`` with ``clk`` at 0.833 ns and ``clk_rp`` at 4.0 ns, and at 1 in ``shift`` with
both clocks at 10 ns. Mode ``scan`` runs both clocks at 10 ns with ``scan_en`` free, so
that it times the changes of ``scan_en`` between shift and capture. Each timing model is
written in a session with only its own corner loaded, from the constraints without
driving cells, on sign-off's parasitics of that corner. The pin orders and spare maps of
both levels are also kept in the repository, in ``handoff/``, and the drop maps in
``doc/images/``.

The SDC files hold every constraint with the mean clock arrival resolved to a register
pin (``-reference_pin``), so they read without the sign-off command's own SDC procedures. They
apply to the block's own netlist and SPEF, not to the chip.

``make handoff-read`` reads the top's views as the chip team does: the abstract in a
scratch session of the placer and the timing models in one of the timer, with four
arrays in a scratch chip netlist (``tests/cases/soc_four_arrays.v``). What it read is in
the run record Release 1.6.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - goal in the limits (um2)
   * - ``boiro_tile``
     - 60.75 x 60.75 (1.5: 60.48 x 60.48)
     - 3,690.6 (1.5: 3,657.8)
     - 3,724; the project's own goal 3,691
   * - ``boiro_cgra``
     - 296.514 x 149.58 (1.5: 295.65 x 149.58)
     - 44,352.6 (1.5: 44,223.3)
     - 44,482; the project's own goal 44,353

The abstract is of class BLOCK with its origin at the lower left corner. Signal pins
stand on the edges as below. The pin order in ``boiro_cgra.pins`` gives the position of
each along its edge, counted from the west or the south end, and names the die that
the positions belong to. Releases 1.0 to 1.4 kept every pin of both levels where
release 1.0 had it. Releases 1.5 and 1.6 keep every pin's edge, layer and order and move
the positions with the outlines (sections What the 1.2 GHz grade changes and What moved
in release 1.5).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - M4
     - 132
     - ``in_valid``, ``in_data``
   * - east
     - M4
     - 132
     - ``out_valid``, ``out_data``
   * - north
     - M5
     - 88
     - ``clk`` (x = 150.396 um), ``clk_rp`` (139.788), ``rst_n``, ``rst_rp_n``,
       ``phase_strobe`` and the register port
   * - south
     - M5
     - 19
     - ``scan_en``, ``scan_in``, ``scan_out``

The tile may route signals on M1 to M5 and uses M2 to M5; its grid has M1 and M2 rails
and M5 straps. The top routes signals on M2 to M7, and M6 and M7 also carry power
straps. M8 and M9 carry power only, as the mesh that the bumps feed. The abstract obstructs M1
to M9 over the whole outline, so the chip routes nothing over the block, on any layer.
The supply pins ``VDD`` and ``VSS`` hold the block's grid shapes on every layer, and the
chip connects to them only through the bumps on M9.

In the placer's reading four arrays stood 2x2 with 20 um between them (west pair R0,
east pair MY) without overlap. That spacing is the reading's, not a requirement.

Power and IR drop
-----------------

VDD and VSS bumps stand on a 50 um grid over the whole die, alternating in both
directions, and are the block's only feed points. The grid is centred on the die, with
VDD at the south-west corner: 6 columns at x = 23.257 + 50k um and 3 rows at y = 24.79,
74.79 and 124.79 um, 9 bumps of each rail. Each bump is modelled as the points of its
own rail's M9 straps under a 16 um pad, 64 points for each rail. The chip's bump map must
put the package's bumps on these positions, with these rails.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - peak run's power, SS, top with eight tiles
     - 62.6 mW at 1.2 GHz (each tile 7.30 mW; release 1.6: 60.9 and 7.24 mW; release
       1.5 at 1.1 GHz: 55.8 and 6.65 mW, release 1.3: 80.5 and 9.72 mW)
     - sign-off ``power``, window 1,746.4 to 3,452.4 ns of the bench's workload run
   * - drop from the bumps to the tiles' pins, peak run
     - 1.01% (limit 1.8%)
     - top sign-off ``ir``
   * - drop from a tile's pins to its cells, peak run
     - 0.16% (limit 0.6%)
     - tile sign-off ``ir``
   * - both levels at 1.25 times the peak run, worst tile placement
     - VDD 1.46%, VSS 1.32% (limit 3%)
     - ``make ir-maps``

Release 1.4 cut the array's power by 31%: each tile's operand delay lines write a word
once into a circular buffer instead of shifting it through 12 stages, which took the
tile from 9.72 to 6.54 mW and the array from 80.5 to 55.0 mW in the same peak window
(run record Power 1.4). The chip's supply and its budget for the four arrays can count
on the lower figure. Release 1.5 adds 0.8 mW to the array (0.11 mW a tile, in the
tiles' clock buffers; run record Area 1.5). At 1.2 GHz the array takes 9.1% more than
at 1.1 GHz, as the clock does; a chip that runs the arrays at 1.1 GHz can count on the
1.5 figures. Release 1.7 adds 1.7 mW to the array, most of it in the top's link
repeaters (2.3 mW against the placement buffers that they replace). The grid keeps its layers, widths and pitches, with strap offsets that
follow the outlines.

The requirement of 3% per rail at 1.25 times the peak run's power is counted from the
bumps, which are taken as ideal sources. The block takes 1.46% of it on VDD and 1.32% on
VSS, so 1.54% and 1.68% of the 3% are left. The drop in the package and the chip's
supply ahead of the bumps is outside this budget and must be budgeted by the chip.

Clocks
------

``clk`` (0.833 ns) and ``clk_rp`` (4.0 ns) enter on the north edge. The two clocks are
asynchronous, and the block's crossings between them are its own. The top's tree takes
``clk`` from its pin down to the centre channel and balances the eight tiles' clock pins
and the top's own registers there.

.. list-table:: Insertion delay from the ``clk`` pin to the registers, flat timing
   :header-rows: 1

   * - corner
     - tiles' registers (ps)
     - top's registers (ps)
     - skew across the array (ps)
   * - SS
     - 326.6 to 367.4
     - 319.4 to 353.8
     - 48.0
   * - FF
     - 186.2 to 216.6
     - 183.5 to 205.3
     - 33.0

The figures are late arrivals from the flat timing of both levels with sign-off's
parasitics. The skew limit across the array is 100 ps, 30 ps of it inside a tile, whose
own skew is 17.0 ps. In release 1.7 the tiles of logical column 2 are clocked about 20
ps after those of column 1 at SS (39.5 ps of skew across the array in release 1.6, 48.0
ps now; run record Routing 1.7). The timing model carries the insertion as clock-tree arcs on
``clk`` and ``clk_rp``, so a timer that propagates clocks into the macro applies it.

The port budgets below count from the mean clock arrival at the block's registers,
319 to 368 ps after the ``clk`` pin at SS and 183 to 217 ps at FF (table above). The chip balances ``clk``
so that the four arrays' ``clk`` pins see the same arrival, and clocks its own
registers that exchange data with an array at that array's mean register arrival, not
at its pin. A register clocked at the array's pin needs 169.9 ps of hold after the edge
on ``in_data`` at SS (table below), which it would have to pad with delay cells. Skew
between the four arrays counts only through the chip's own paths, since the arrays
share no signal other than clocks, resets and ``scan_en``.

Resets
------

``rst_n`` (core, ``clk``) and ``rst_rp_n`` (register port, ``clk_rp``) are
asynchronous and active low. Each enters its own two-stage reset synchronizer, which
asserts at once and releases on the second edge after the input rises. The block's
constraints bound each reset from its pin to its synchronizer by one core period
(833 ps) and give it no hold relation. Either reset can be asserted and released alone.

.. list-table::
   :header-rows: 1

   * - reset
     - assertion
     - release
     - what it resets
   * - ``rst_n``
     - registers are reset from the fourth ``clk`` edge after it falls; it must stay
       low for two ``clk`` edges at least
     - with ``E0`` the first edge at which the synchronizer samples it high, ``E0 + 4``
       is the last edge in reset; samples and register accesses are first taken at
       ``E0 + 5``, strobes only after the first ``SEQUENCE`` write
     - contexts, PEs, links, ``LANE_CONTROL``, ``SEQUENCE``, ``STATUS``,
       ``LANE_STATUS``, the strobe hold; an access in progress stops
   * - ``rst_rp_n``
     - the ``clk_rp`` side is reset at the first ``clk_rp`` edge after it falls, and
       ``rp_ack`` keeps its value until then; ``clk_rp`` must run while it is low
     - with ``P0`` the first ``clk_rp`` edge at which the synchronizer samples it high,
       a request is first taken at ``P0 + 2``
     - the ``clk_rp`` side of the register port; ``rp_ack`` is low

While the core is in reset, ingress samples are dropped and not counted, egress valids
are low, strobes are ignored and the register port starts no access. An access that the
core acknowledged before a core reset completes with the value from before it; one not
yet acknowledged is served again after the reset. A write that the core has started
completes across a register-port reset; one that it has not started is lost. The
specification's section Resets gives the full rules.

Registers
---------

The register port is reached over ``rp_*`` on ``clk_rp`` with a four-phase request and
acknowledge. Addresses count 32-bit registers, and reads of unused addresses and bits
return 0. The interface document gives every field and the outcome of each collision.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x0000``
     - ``LANE_CONTROL``
     - read, write
     - ingress selects (3:0), egress enables (11:8)
   * - ``0x0001``
     - ``SEQUENCE``
     - read, write
     - shadow code of each of the eight steps (15:0), last step (18:16)
   * - ``0x0002``
     - ``STATUS``
     - read
     - strobe count (15:0), next step (18:16)
   * - ``0x0003``
     - ``LANE_STATUS``
     - read, write one to clear
     - ``ingress_seen`` (3:0), ``egress_seen`` (11:8); added in release 1.1, read as 0
       in release 1.0
   * - ``0x1000`` to ``0x11FF``
     - ``CONFIG``
     - write
     - one context word of one shadow of one tile

``LANE_STATUS`` shows at bring-up which stream lanes have carried data. Bit ``k`` of
``ingress_seen`` sets one edge after ingress lane ``k`` takes a sample, whatever its
select, and bit ``k`` of ``egress_seen`` at the edge that ends a cycle in which
``out_valid[k]`` is high. A write of ones clears them, a set wins over a clear at the
same edge, a core reset clears them and a register-port reset leaves them.

Strobes held after a core reset
-------------------------------

After a core reset the sequencer ignores ``phase_strobe`` until software writes
``SEQUENCE``: such a strobe is not counted, the step does not advance and no swap
reaches the tiles, exactly as a strobe during the reset. This holds off a frame timer
that already runs while software is still loading the shadows, since every step names
shadow 0 after a reset. Release 1.3 added the hold to the routed 1.2 top in metal
alone; from release 1.4 it is part of the RTL, with the same behaviour, and release
1.2 and earlier take strobes from ``E0 + 5``.

Software must therefore write ``SEQUENCE`` after every core reset, even to keep the
value 0, before it relies on strobes. If the write is performed at edge ``W``, a strobe
sampled at ``W`` is still ignored, and one sampled at ``W + 1`` is the first taken and
uses the written contents. No write can be performed before ``E0 + 6``, so no strobe is
taken before ``E0 + 7``. A register-port reset alone does not hold strobes again. No
register changed its address or fields, and the hold itself cannot be read. The
interface document, section Collisions, gives every case.

Scan
----

Every flip-flop is a scan flip-flop. The chains shift at 100 MHz on both clocks, with
``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - path from ``scan_in[k]`` to ``scan_out[k]``
     - length
     - out
   * - 0
     - ``clk``
     - 97 of the top's registers, then ``u_tile_r0_c0``
     - 3,267
     - inverted
   * - 1
     - ``clk``
     - 101 of the top's registers, then ``u_tile_r0_c1``
     - 3,271
     - inverted
   * - 2
     - ``clk``
     - 97 of the top's registers, then ``u_tile_r0_c2``
     - 3,267
     - inverted
   * - 3
     - ``clk``
     - 103 of the top's registers, then ``u_tile_r0_c3``
     - 3,273
     - inverted
   * - 4
     - ``clk``
     - 99 of the top's registers, then ``u_tile_r1_c0``
     - 3,269
     - inverted
   * - 5
     - ``clk``
     - 95 of the top's registers, then ``u_tile_r1_c1``
     - 3,265
     - inverted
   * - 6
     - ``clk``
     - 99 of the top's registers, then ``u_tile_r1_c2``
     - 3,269
     - inverted
   * - 7
     - ``clk``
     - 97 of the top's registers, then ``u_tile_r1_c3``
     - 3,267
     - inverted
   * - 8
     - ``clk_rp``
     - the top's ``clk_rp`` registers
     - 74
     - not inverted

Each chain from 0 to 7 passes through the four chains of its tile, 794, 791, 790 and
795 flip-flops long, of which the second and the fourth invert. The lengths and
inversions are those seen in the scan flush of the final netlists (``make
scan-shift-tile scan-shift-cgra``): a pattern shifted in comes out after exactly that
many cycles, and every flip-flop of a chain takes the chain's clock. The scan
flip-flops have only an inverting output, so a chain inverts where it passes an odd
number of them. The spare flip-flops stand in the chains (32 in each tile, 30 at the
top), and the lengths move with each new base, since the chains are stitched by location.

``scan_en`` changes only while both clocks run at the test rate. It has up to 3,000 ps
of input delay after the mean clock arrival (0.3 of 10 ns) and none at minimum. In mode
``scan`` it reaches every scan flip-flop and clock gate with +6,024.3 ps of setup slack
at SS and +26.8 ps of hold slack at FF (flat timing). ``scan_in`` has up to 4,000 ps of
input delay and ``scan_out`` up to 4,000 ps of output delay, both 0.4 of the shift
period. The block is not built for at-speed test: ``scan_en`` must not switch while
``clk`` runs at its function period.

Spare cells
-----------

Both levels carry spare cells for a later fix in metal alone. They stand in islands of
16 cells (specification, section Spare cells): two ``SDFHx1``, two each of ``NAND2x1``,
``NOR2x1`` and ``INVx1``, one each of ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``AOI22x1``
and ``OAI22x1``, two ``BUFx4`` and the ``TIELOx1`` that holds the island's inputs, all
LVT. The tile has 16 islands on a 4 x 4 grid, the top 15, one at each crossing of its
strips and channels. Every cell of the tile lies within 16 um of an island's cell, and
every cell of the top's own within 40 um.

``handoff/boiro_tile.spares`` and ``handoff/boiro_cgra.spares``, written by ``make
spare-map`` from the final DEFs and copied into the hand-off set, list each spare:
island, instance, cell, origin in um, orientation, and whether it is free or used with
its nets. In release 1.7 every spare of both levels is free. A free spare gate's inputs
are on its island's tie net (``spare_N_tie_lo``) and its output is open. A spare
flip-flop has ``D`` on the tie net, ``SE`` on ``scan_en`` and ``CLK`` on a leaf of
``clk`` below no clock gate, and it stands in a scan chain, so a fix that uses it
changes its ``D`` and ``QN`` nets. The spare flip-flops count in the chain lengths
above. The chip sees the spares only as cells of the block's GDS and netlist, and in
the scan chains. The islands of release 1.3's top, six of whose spares that release
used, are not those of this base, whose layout is new.

Port timing
-----------

The block's constraints give each port group a budget, counted from the mean clock
arrival at the block's registers. The chip's side of a path (its register's clock to
output and its wires) must fit the external delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, maximum
     - minimum
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 365 ps input delay
     - 0
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 410 ps output delay
     - 0
   * - ``phase_strobe``
     - ``clk``
     - 320 ps input delay
     - 0
   * - ``rp_req``, ``rp_we``, ``rp_addr``, ``rp_wdata``
     - ``clk_rp``
     - 2,000 ps input delay
     - 0
   * - ``rp_ack``, ``rp_rdata``
     - ``clk_rp``
     - 2,000 ps output delay
     - 0

A sample is accepted when its ``in_valid`` bit is registered outside reset, at every
``clk`` edge. ``phase_strobe`` is sampled at every edge, and each edge at which it is
high is one strobe. Strobes on consecutive edges give swaps on consecutive edges, and a
strobe sampled at edge ``s`` changes the active context of every tile at ``s + 4``. An
egress lane's ``out_valid`` is registered and changes only at ``clk`` edges. The
register port is a four-phase handshake on ``clk_rp``: the requester holds ``rp_req``
and the request words until ``rp_ack`` rises, then lowers ``rp_req``, and raises it again
only once ``rp_ack`` is low (interface document, section Handshake). The interface
document, section Top-level ports, gives every port.

The timing model expresses the same paths at the array's pins. With the clocks
propagated and no external delay, the timer's reading of the models gives:

.. list-table:: Pin timing of the model at 833 ps, ps from the clock edge at the array's pin
   :header-rows: 1

   * - ports
     - figure
     - SS
     - FF
   * - ``in_data``
     - latest arrival for the next edge; hold after the edge
     - 876.5; 162.8
     - 885.4; 112.0
   * - ``in_valid``
     - latest arrival; hold
     - 859.5; 182.4
     - 869.6; 115.9
   * - ``phase_strobe``
     - latest arrival; hold
     - 886.4; 137.2
     - 889.6; 109.9
   * - ``rp_req``
     - latest arrival; hold
     - 3,859.3; 41.8
     - 3,930.9; 29.9
   * - ``rp_we``, ``rp_addr``, ``rp_wdata``
     - latest arrival; hold, the worst of the three
     - 3,968.0; 36.5
     - 3,995.4; 32.0
   * - ``scan_in``
     - latest arrival; hold
     - 885.7; 185.7
     - 886.9; 122.4
   * - ``out_data``
     - clock to output, latest; earliest
     - 429.8; 371.7
     - 239.4; 210.5
   * - ``out_valid``
     - clock to output, latest; earliest
     - 434.2; 415.1
     - 242.0; 231.7
   * - ``rp_ack``, ``rp_rdata``
     - clock to output, latest; earliest
     - 230.0; 198.1
     - 122.2; 107.2
   * - ``scan_out``
     - clock to output, latest; earliest
     - 531.2; 323.0
     - 297.5; 171.5

Against release 1.6 the layout moved these, the budgets not. The top's tree, built
again, clocks the ingress and egress registers differently against the ``clk`` pin:
``in_data`` must arrive 13.8 ps earlier at SS (876.5 against 890.3 ps) and needs 7.1 ps
less hold, ``in_valid`` may come 11.3 ps later and needs 10.4 ps more hold, and
``phase_strobe`` may come 42.0 ps later and needs 27.3 ps more hold. ``out_valid``
leaves 34.8 ps and ``out_data`` 40.3 ps earlier at SS (434.2 and 429.8 ps), ``rp_ack``
and ``rp_rdata`` 35.7 ps earlier, and ``scan_out`` 24.8 ps earlier. A chip that
clocks its registers at the array's mean register arrival, as section Clocks asks, meets
these holds by that arrival; sign-off checks the budgets from that mean.

The reading leaves 16 ports without an arc in mode ``func``: ``scan_en``, held at 0;
``rst_n`` and ``rst_rp_n``, which the block bounds by ``set_max_delay`` alone and a
timing model leaves out; and ``rp_rdata[31:19]``, which no register drives and which
read 0. The model also leaves out the block's path exceptions that name ``-through`` or
``-to`` (the register-port crossings), which can only make it tighter than the block.

What moved in release 1.7
-------------------------

Release 1.7 changes no function and nothing at the block's boundary: ``rtl/``,
``model/`` and ``tb/`` are those of release 1.4, and the outline, the pins (edges,
layers, order and positions), the grid, the bumps and the port budgets are those of
release 1.6. ``boiro_cgra.pins`` and ``boiro_tile.pins`` are unchanged. Inside:

- Tile: the cells are placed again once the placement regions are dropped, so the
  switch stands in the middle of the north half and each PE below its two delay lines.
  The tile routes with 31% less wire (66,933 um) and no detours, carries 1,882 hold
  buffers (784 in 1.6), and its timing views changed with it; its link port delays
  and the clock-to-output share are the same.
- Top: every bit of the 32 links has a launch buffer beside its source pin and a
  ``BUFx4`` beside its destination pin (2,124 repeaters), kept from the repairs. The
  four ingress muxes stand beside the column-0 tiles' north and south inputs. The top's
  own cells grew from 7,069 to 7,439.
- Timing at the ports: the model's pin timing moved as section Port timing gives; the
  budgets did not.
- Clocks: the top's tree was built again; the array's skew is 48.0 ps at SS (39.5 in
  1.6), within the 100 ps.
- Scan: the tile's four chains are 794, 791, 790 and 795 flip-flops long and the top's
  chains 3,265 to 3,273 (section Scan); the chip's test program takes the new lengths.
- Spares: the maps in ``handoff/`` give the new positions; all spares are free.

What the 1.2 GHz grade changes
------------------------------

Release 1.6 changes no function: ``rtl/``, ``model/`` and ``tb/`` are those of release
1.4. For a chip that runs its arrays at 1.2 GHz:

- Views: every timing model, SDC and sign-off figure of the hand-off set is at a core
  period of 833 ps. The same layout meets 909 ps (1.1 GHz), since the longer period only
  adds to every setup slack and hold does not depend on it; the chip may time the arrays
  at either period with these views. That follows from the constraints; no run of
  release 1.6 at 909 ps was made. The SDC of mode ``func`` keeps the port budgets in
  ps (365, 410, 320 ps and 2.0 ns), and its crossing and reset bounds are 833 ps.
- Port timing: the budgets are unchanged in ps. The model's pin timing is given in
  section Port timing, ``out_valid`` 36.2 ps later at SS than in release 1.5.
- Power: 60.9 mW for the array in the peak window at 1.2 GHz (7.24 mW a tile), against
  55.8 mW at 1.1 GHz in release 1.5; the drop maps give 1.46% and 1.32% of the 3% at
  1.25 times that load.
- Outline: the synthesis for 833 ps took the tile's scan-inserted cell area from 1,971.9
  to 1,973.2 um2, one row more at 58%: the tile is 60.75 um square and the top 296.514
  x 149.58 um (44,352.6 um2, 129.3 um2 more than release 1.5, under the 44,482 um2 that
  the chip's floorplan holds). With the reading's 20 um between them, four arrays stand
  2x2 in 633.028 x 339.160 um. The tiles stand at x = 9.072, 81.594, 154.224 and 226.746
  um and y = 6.48 and 78.57 um.
- Pins: same edges, layers and order. North pins moved east by 0.336 to 0.48 um
  (``clk`` to x = 150.396 um), south pins by 0.192 to 0.72 um; east and west pins did
  not move. The bump grid moved 0.432 um east with the die's centre (x = 23.257 + 50k
  um), the rows stayed.
- Scan: every chain's length changed (section Scan).

What moved in release 1.5
-------------------------

Release 1.5 changes no function: ``rtl/``, ``model/`` and ``tb/`` are those of release
1.4. For a chip floorplan that places four arrays:

- Outline: 295.65 x 149.58 um in place of 297.378 x 149.58 um, 1.728 um narrower and
  as high (44,223.3 against 44,481.8 um2). Four arrays save 1,034 um2 of block area; with
  the reading's 20 um between them, the 2x2 group is 631.300 x 339.160 um against
  634.756 x 339.160 um. The origin stays at the lower left corner.
- Pins: same edges, layers and order, at new positions. On the north edge every pin
  moved west by up to 0.72 um (``clk`` to x = 149.964 um, ``clk_rp`` to 139.404 um), on
  the south edge by up to 1.44 um; the east and west pins did not move, since the height
  did not change. ``boiro_cgra.pins`` gives every position; a chip route to the array
  keeps its order and shifts with the pins.
- Inside: the tile is 60.48 um square (61.02 um in 1.4), every channel 11.88 um, the
  tiles at x = 9.072, 81.432, 153.792 and 226.152 um and y = 6.48 and 78.84 um.
- Power: the supplies, grid layers, widths and pitches are those of release 1.4; the
  straps' offsets follow the outline. The bumps keep their 50 um grid and rails; the
  grid is centred on the narrower die, so the columns moved 0.864 um west (x = 22.825 +
  50k um) and the rows stayed (y = 24.79, 74.79 and 124.79 um). The array takes 55.8 mW
  in the peak window (55.0 in 1.4), and the drop maps give 1.30% and 1.21% of the 3%.
- Timing: the block's budgets are unchanged; the model's pin timing moved as section
  Port timing gives, ``out_valid`` most of all (62.3 ps later at SS).
- Scan: chains 1 and 7 changed length and inversion (section Scan); the chip's test
  program takes the new lengths.

What was not checked
--------------------

- The timing models were read in the timer and the placer, but no chip was built or
  timed with them, and nothing compared them with the block's own timing beyond what the
  reading prints.
- The drop maps take the bumps as ideal sources. No package or chip grid was modelled.
- The IR drop is static, from the activity of the bench's peak window without cell
  delays, so glitch power is left out.
- The sign-off command's DRC deck samples the die in windows, and ASAP7 has no antenna
  rules, so neither is a full check. A chip-level DRC of the merged GDS is the chip's.
- The scan flush checks the lengths and inversions of the chains and the clock of each
  flip-flop in them. No ATPG was run, and no fault coverage is given.
- The sample half of the test of the first cycle after a core reset is seen only in the
  model's count.
- The array has 125,804 placed instances against the plan's estimate of about 205,000.
  The specification's section Size gives the counts.
- The strobe hold and the circular delay lines were checked in the bench, in gate
  simulation of both levels' netlists, by the equivalence proofs of sign-off and, for
  the tile, by the co-simulation against the released tile, not in silicon or at the
  chip.
