Boiro-CGRA design review
========================

The plan's design review worked concrete cases through the plan against the
requirements and reported the faults that they showed, as findings R1 to R7 and lesser
findings. A second review of the plan added cases C1 to C3, and the review of the
release 1.1 plan (the lane status ECO) findings E1 to E6, and the review of the plans
for releases 1.2 and 1.3 (spare cells, metal-only ECO) findings S1 to S4, and the review
of the release 1.4 plan (power recovery) findings P1 to P7, and the review of the
release 1.5 plan (area recovery) findings O1 to O4. The table keeps each
finding, its severity, the fix or the reason for none, and the test or run that covers
it. Bench runs are named by their plusargs, own checks by their make targets.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The link-hop table gave 80 ps to skew and derate together and left the derate out
       of its data rows. Two registers in adjacent tiles may differ by 100 ps of skew,
       and 5% of about 250 ps of unshared clock path on each side adds 25 ps, so the
       tile's link port delays were up to 45 ps too loose.
     - serious
     - The table includes derate in every row and gives the clock 125 ps, with 107 ps of
       margin. The tile's link port delays are derived from it (specification, section
       Link-hop timing).
     - the tile's link port delays (547 ps in, 757 ps out); ``make flat-timing`` at SS
       and FF in both modes times all 32 link hops against the budget (worst setup
       slack +320.9 ps)
   * - R2
     - No level owned hold on a hop. A 12 um centre-channel link has a minimum path of
       about 50 ps at FF against up to 100 ps of skew, the derate and 8 ps.
     - serious
     - The top closes hold on the link net in a channel against the tile's timing view.
       The tile sets a zero minimum input delay on its link inputs.
     - the tile's zero minimum input delay; the top sign-off's hold at FF in both modes
       (+15.2 ps); ``make flat-timing`` at FF (worst link-hop hold slack +52.9 ps)
   * - R3
     - A core reset 1.4 ns after an acknowledge cleared the read data before ``clk_rp``
       sampled it. A register-port reset just after a request cleared the address and
       data, so the core could write zeros to an address never sent.
     - serious
     - Address, write data and read data take no reset. Only the handshake levels do.
     - ``+test=resets`` (each reset swept across the handshake); the handshake at
       1.3 and 9.7 ns in ``+test=delays +rp_period_ns=1.3`` and
       ``+test=register_map +rp_period_ns=9.7``
   * - R4
     - The tiles' reset was one or two registers deeper than the ingress's, so a sample
       taken in the first cycle after reset entered a column-0 tile still in reset and
       was lost, and a strobe there could swap tiles still in reset.
     - serious
     - One release edge for the whole ``clk`` domain, every register three pipeline
       registers behind the synchronizer. The specification gives edge ``E0 + 5`` as the
       first in which a sample, a strobe and an access are taken.
     - ``+test=first_cycle``, at ``E0 + 4`` and ``E0 + 5``; the strobe and the access
       are seen at the ports, the sample only in the model's count, because the reset
       clears the lane selects and contexts that would carry it out
   * - R5
     - A synchronous reset acts only on edges that a clock gate passes. The active
       context's gate opens only on a swap, held off in reset, so the switch selected
       from unknown sources and ``out_valid`` was unknown after reset.
     - serious
     - Every clock gate of a bank with a reset has the bank's enable ORed with the
       domain's reset.
     - sign-off ``gatesim``: every bench run on the synthesized and the final netlists
       from three random starts and from all ones; ``make four-state`` on the RTL,
       the synthesized and the final netlists (no control output unknown in 1,529
       checks after reset)
   * - R6
     - Configuration through the 250 MHz register port takes 1,700 to 13,400 core
       cycles with the PEs idle. Averaged over the whole run, the power fell to 0.54 to
       0.82 of the peak, and ``macs_per_cycle`` read about 22.
     - serious
     - The peak run marks its window with ``FIGURE peak_start_ns`` and
       ``FIGURE peak_end_ns``. Power and the throughput figures use that window.
     - ``+test=workload`` and the power check's window
   * - R7
     - The finding read the limits' ``cells`` as the planned size, so a tile of 72,000
       synthesized cells would pass.
     - not adopted
     - ``cells`` is a ceiling at twice each level's estimate, because synthesis settings
       alone move the count by half. The size target is held by the project's own count
       of placed instances and by ``DELAY_DEPTH``.
     - placed-instance count per level in the README's table

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - The four ingress muxes had no legal place.
     - minor
     - They stand at the west end of the centre channel.
     - top floorplan script
   * - Shift-mode hold is never repaired if the flow's SDC holds ``scan_en`` at 0,
       because the scan flip-flop checks its scan input only with its enable at 1.
     - minor
     - The flow's SDC and the tile's timing views leave ``scan_en`` free.
     - flow SDC; hold at FF in mode ``shift`` at both levels
   * - A swap that flushes the PE pipeline costs 4 of every 64 cycles, about 30 MACs
       per cycle.
     - minor
     - A swap neither stalls the PEs nor puts a bubble into them. Each word keeps the
       PE settings it entered with.
     - ``macs_per_cycle`` over the peak window of ``+test=workload``
   * - The accumulator wraps after 256 full-scale sums and the plan put no limit on a
       phase.
     - minor
     - The specification states the limit as 255 terms (case C3 below).
     - ``+test=accumulate``
   * - Shadow code 3 named nothing.
     - minor
     - Writes and swaps that name it are ignored.
     - ``+test=collisions``
   * - The top's share of 1.8% holds only below about 1.1 W/mm2 at SS.
     - minor
     - The split is tried early on estimated power and may be moved with its sum held
       at 2.4%.
     - early IR trial at both levels
   * - The tile side was quoted at 80 to 90 um, while the plan's cell estimate gives
       about 76 um at 58%.
     - minor
     - Quoted as 75 to 90 um and set from the first synthesis.
     - tile floorplan script, which sizes the die from the scan-inserted cell area
   * - In the peak run the column-0 vertical links are replaced by ingress at the muxes,
       so their words are driven but not used.
     - minor
     - None, because every link output still switches.
     - ``+test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The egress registered the column-2 north and south outputs, which are also the
       torus links between the rows, with no enable. Partial sums sent from
       ``u_tile_r0_c2`` to ``u_tile_r1_c2`` left the east port as valid samples.
     - serious
     - Each egress lane has an enable in ``LANE_CONTROL``, reset to 0, ANDed with the
       link's valid bit in front of the egress register.
     - ``+test=egress_enable``
   * - C2
     - A core reset shortly after an acknowledge cleared the core's acknowledge level
       before ``clk_rp`` saw it. The core then served the still-raised request again,
       returning the reset value or repeating a write.
     - serious
     - The core's acknowledge level and request synchronizer take no reset. The level
       is set when an access is performed and cleared only while the synchronized
       request is low, and an access starts only while it is low.
     - ``+test=resets``, with the core reset swept across the handshake
   * - C3
     - 256 terms of 2^31 reach 2^39, one above the largest 40-bit value, so the
       accumulator wraps and the result saturates with the wrong sign.
     - serious
     - The specification states the limit as 255 terms.
     - ``+test=accumulate``, at 255 and 256 terms with every component at -32768

Release 1.1, lane status ECO
----------------------------

The make targets and configuration named in E1 to E6 stand at release 1.1's commit
22e5e1f. Release 1.2 carries ``LANE_STATUS`` in its RTL, and its bench keeps the tests
of E1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan set ``ingress_seen`` at the edge that takes a sample, but its source is
       the lane register's valid bit, loaded at that edge, so the bit sets one edge
       later. With samples at ``E0 + 5`` and a read performed at ``E0 + 6``, a model
       written from the plan returns 0x00F and the RTL 0x000.
     - serious
     - Both fields set at the edge that ends a cycle in which the lane register's valid
       bit (or ``out_valid[k]``) is high (interface, section Register map).
     - ``+test=first_cycle`` (reads performed at ``E0 + 6`` and ``E0 + 7`` with samples
       up to ``E0 + 5``), ``+test=collisions`` (clear and read 0 to 7 edges after a
       sample), ``+test=resets`` (each reset alone in mid-stream, first access after
       it), ``+test=register_map``; all in the ECO configuration's bench
   * - E2
     - Replacing the read data bits' fan-in cones removes 1.0 multiplexer cells, and a
       resized 1.0 cell that the legalizer moves fails ``[frozen]`` placement.
     - serious
     - The address-3 term enters each read data register through a new OR gate in
       front of the 1.0 logic. No 1.0 cell is resized, and every 1.0 cell is held in
       place through repair and legalization.
     - ECO sign-off ``frozen``: 118 cells added, 0 removed, 0 resized, 0 moved
   * - E3
     - A new flop below a register bank's clock gate clocks only when that bank is
       enabled, and a new clock gate is a clock-tree cell that ``except`` does not name.
     - serious
     - The eight flops are not clock-gated and hang on ``clknet_leaf_20_clk``, a
       ``clk`` leaf below no clock gate.
     - ECO sign-off ``frozen`` (clock tree, the eight flops under ``except``),
       ``equiv`` and ``gatesim``
   * - E4
     - No timing repair after the edit, beside the worst flat hold path (+1.8 ps into
       ``u_register_port.access_data[4]`` behind ``u_access_gate``).
     - serious
     - Setup and hold repair on new cells only, at SS and FF with the flow's margins,
       on sign-off's parasitics; no new sink on ``u_access_gate``'s leaf
       (``clknet_leaf_7_clk``). Flat hold on that path is +1.3 ps on the ECO top.
     - ECO sign-off ``slack``; ``make own-checks-eco`` (flat timing)
   * - E5
     - CI ran only the 1.0 configurations, so a change to the patch alone passed, and a
       thirteenth bench run would fail ``design``.
     - serious
     - CI applies the patches and runs the ECO configuration's function group and
       ``--early`` on the resynthesized top; the new tests sit in the existing runs.
     - ``make ci`` (``ci_eco_function``, ``ci_eco_early``)
   * - E6
     - The scan flip-flop has only an inverting output, so an odd number of new flops
       in a chain flips its inversion, and the integration notes would give the wrong
       length and polarity.
     - lesser
     - All eight flops in one chain, chain 7, in front of
       ``u_phase_sequencer.strobe``; the notes' scan table is rewritten for 1.1.
     - ``make own-checks-eco`` (scan flush: chain 7 of 3,216, not inverted)

Release 1.2, spare cells
------------------------

Release 1.2 covers S4 and the base's part of S2. S1 and S3 concern the metal-only ECO
of release 1.3 (section Release 1.3, metal-only ECO).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S2 (base)
     - A used spare has its inputs off the tie net and loads on its outputs, and a partly
       used island breaks the distance rule for the cells that it alone reached, so a
       spare check written for the base fails on any ECO top by its own rules.
     - serious
     - The spare map lists the used spares with their new nets. The check holds a used
       spare to those nets and a free one to the base rules, binds the distance rule only
       when no spare is used, and otherwise reports, for each kind, the largest distance
       to a free spare of that kind. The ECO top's run belongs to release 1.3.
     - ``make check-spares`` on both 1.2 levels; ``make check-spares-case``, whose ECO
       variant passes with one spare used and whose bad map fails
   * - S4
     - The top's own logic lies in three full-width bands at least 63 um apart and in
       the channels between tile columns, so about 8 islands under a 40 um rule leave
       cells uncovered, and in the tile a core corner lies 14.7 um from its island's
       point, so the 16 um rule depends on how far legalization moves the island.
     - lesser
     - 15 islands at the top, one at each crossing of a band and a channel, with the
       island's cells spread about 3.5 um along their rows; 16 on a 4 x 4 grid in the
       tile; every spare cell held in place from the clock tree on. The distance runs
       from a cell to the nearest cell of a complete island, over every cell but taps,
       fill, decap and the tiles, centre to centre (specification, section Spare cells).
     - ``make check-spares``: largest distance 11.56 um in the tile against 16 um, 37.91
       um at the top against 40 um

Release 1.3, metal-only ECO
---------------------------

Release 1.3 covers S1, S3 and the ECO's part of S2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``passthrough`` strobes before it writes ``SEQUENCE``, so with strobes held its
       route becomes active four edges after the stream and about six samples a lane
       reach idle switches (``lost_samples`` above 0). ``egress_enable`` and
       ``accumulate`` never write ``SEQUENCE``, so no strobe is taken and their lane
       checks fail.
     - serious
     - The bench patch writes ``SEQUENCE`` ahead of the first strobe after each reset in
       every run that lacked the write, with the value that the run relied on, and
       removes or loosens no check. The interface's collision row for a strobe at
       ``E0 + 5`` is rewritten, and the integration notes say that software must write
       ``SEQUENCE`` after every core reset, even to keep the value 0.
     - ECO sign-off ``bench`` with all 12 runs passing, ``passthrough`` with
       ``lost_samples`` 0
   * - S2 (ECO)
     - The spare check written for the base fails on the ECO top by its own rules: used
       spares have inputs off the tie net and outputs with loads, and the used islands
       no longer reach every cell that they alone reached.
     - serious
     - The ECO writes its used spares with their nets, ``make spare-map-eco`` marks them
       used in the ECO top's map, and the check holds them to those nets and reports the
       distance to a free spare of each kind.
     - ``make own-checks-eco`` (``check-spares`` on the ECO top, 6 used);
       ``make check-spares-case`` (bad map fails)
   * - S3
     - An incremental route moves neighbouring wires and clock trunks of nets that the
       ECO never touched, whatever their wire type: the 1.1 ECO rerouted 169 nets for
       164 of its own. A moved ``clk`` trunk on the north edge shifts the array's clock
       arrival, which flat hold cannot absorb with no cells to add.
     - serious
     - The changed nets lose their wires. A scratch session from the patched DEF holds
       every other net as special wiring with its own shapes, routes the changed nets on
       M2 to M5, and their wiring is spliced into the patched DEF, which fails if any
       other net or any cell differs from the 1.2 top. The configuration freezes V5 to
       M9 and the base layers; flat timing and array skew run on the ECO top.
     - ECO sign-off ``frozen`` (``base_layers``, layers V5 to V9, 0 changes) and
       ``goals`` (``nets_rerouted`` equal to the 12 changed nets); ``make
       own-checks-eco`` (flat timing)

Release 1.4, power recovery
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A registered read pointer loaded from the active delay is one edge late at a
       swap. With delay 2 active and shadow 1 at delay 5, the swap loads the active
       register at edge ``s``, and the pointer loaded at ``s`` still sees 2, so the first
       word of the new phase, which restarts the accumulator, comes from the wrong entry.
     - serious
     - The read pointer loads from the next active delay (the active context register's
       next value), which ``tile_context`` provides as ``next_delay``.
     - ``delays``; ``make cosim-tile`` (200,000 cycles, 76,377 swaps that change every
       delay); ``make cosim-tile-cases`` (a pointer loaded from the old delay fails at
       edge 58)
   * - P2
     - The floorplan sized the tile's core from its cell area, so 25 to 40 um2 of new
       pointers would have grown it by a row or two and missed the top's locked
       ``die_area_um2``.
     - serious
     - The tile holds its 218-row core and reports the starting utilization; one write
       pointer serves the four lines and the valid bits stay a chain. The cell area
       fell instead (1,971.9 um2 scan-inserted, 32.6 less), so the start is 56.9%, 0.1
       point under the band, listed as open (``tile_start_utilization``); growing cells
       to fill it would add logic that serves no function.
     - ``make check-floorplan-tile`` (held 218 rows, utilization open); sign-off
       ``goals`` (``die_area_um2``) at both levels
   * - P3
     - The locked bench has the twelve runs that sign-off allows, and an extra bench
       does not count at a release, so a surviving mutant of the new pointers could not
       be answered with a test.
     - serious
     - The runs are fixed; the co-simulation is an own check outside sign-off; the
       mutant check ran on the locked bench alone before the change (commit cef685b)
       and after it.
     - sign-off ``mutants`` at the tile with no extra bench: 29 of 30 and 20 of 20
       before, 29 of 30 and 20 of 20 after, the one survivor in ``tile_context``'s reset
       value of a switch select both times
   * - P4
     - A valid bit written only with its word comes back valid one pass of the write
       pointer later: at delay 3, word A written into entry 0 at cycle 0, no word at
       cycle 12, and entry 0 read at cycle 15 shows A as valid.
     - serious
     - Only the data bits sit under the entry gates; the valid bits stay a one-bit chain
       per line clocked at every edge.
     - ``delays``, ``random``; ``make cosim-tile`` with random gaps in valid
   * - P5
     - An entry whose gated clock is held low keeps its master latch open, so every
       toggle of the write bus still costs power in all 12 entries, about 0.35 mW a
       tile.
     - lesser
     - The breakdown shows the write buses' buffers apart.
     - ``make power-breakdown``, run record Power 1.4
   * - P6
     - With its own ``out_valid`` driver, ``LANE_STATUS`` must still take the
       ``out_valid`` register's value, not the lane's load enable, which is one edge
       early and fails the bench's ``LANE_STATUS`` checks.
     - lesser
     - The egress loads an equal copy of the ``out_valid`` register from the same lane
       enable, and ``LANE_STATUS`` takes the copy.
     - ``register_map``, ``egress_enable``
   * - P7
     - Cell area, cell counts and power move by more than the 2% that sign-off's record
       allows.
     - lesser
     - The record is renewed at both levels with ``--record``.
     - sign-off ``record`` at both levels in the release run

Release 1.5, area recovery
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The new outlines would fail the locked limits.
     - checked, not a fault
     - The locked ``die_area_um2`` goals are ceilings (3,724 and 44,482 um2), which a
       60.48 um tile and a smaller top meet and a tile grown past the frozen outline
       fails. The 1.5 outlines are goals of the project's own configurations: tile at
       most 3,658 um2, top at most 44,224 um2.
     - sign-off ``goals`` and ``lock`` at both levels in the release run
   * - O2
     - Snapping each tile to the nearest step could put a column channel at 12.096 um,
       over the 12 um limit.
     - lesser
     - The plan script snaps so as never to widen a channel: the first column and the
       south row go up from their strips, each next one down from a full channel. Every
       channel of release 1.5 is 11.88 um. The plan expected a centre channel of 10.80
       um, but the mirrored north row's pins meet the M4 tracks only at 9.72 or 11.88
       um, so the rule gives 11.88 um and the top's height stays 149.58 um.
     - the channel widths in the floorplan log (``FLW-0937``) and the run record Area
       1.5; flat hold on the shortest hop in the centre channel; ``make top-regions``
   * - O3
     - The top's saving and the strips' lengths were miscounted (786 um2 for about 640
       um2 by the same formula).
     - lesser
     - The run record takes the saving from the snapped outlines: 44,481.8 to 44,223.3
       um2, 258.5 um2 (0.58%), since the height did not shrink (O2).
     - top sign-off ``goals`` (``die_area_um2``); run record Area 1.5
   * - O4
     - Flat timing "in three modes" where sign-off has two.
     - checked, not a fault
     - The plan names sign-off's ``func`` and ``shift`` and the project's own ``scan``,
       which times the changes of ``scan_en`` at the test period.
     - ``make flat-timing``, in the run record Area 1.5

Release 1.6, the 1.2 GHz grade
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's constraints scaled the ingress, egress and strobe delays with the
       period (365 / 909 of it), which at 833 ps gives 334.5, 375.7 and 293.2 ps, under
       the specification's 365, 410 and 320 ps, and times the ports too kindly.
     - serious
     - The core period is set once in each SDC. The three delays are fixed in ps in mode
       ``func`` and in the flow, and only modes ``shift`` and ``scan`` scale them by
       their period over the core period.
     - sign-off ``sdc`` at the top; ``make flat-timing``
   * - G2
     - The tile's configuration required its link ports at the 909 ps values, 0.547 and
       0.757 ns, which at 833 ps would leave 259 ps from a link input pin to setup
       against the 335 ps of the hop budget.
     - serious
     - The entries are 0.471 and 0.681 ns (833 - 27 - 335 and 833 - 27 - 125), with the
       reason in the configuration, the tile SDC's comment and the specification,
       section Link-hop timing.
     - sign-off ``sdc`` at the tile; flat timing over all 32 hops
   * - G3
     - Both design descriptions gave ``clk`` 0.909 ns, so the bench's workload, power and
       IR would run at 1.1 GHz and the power check, which takes the SDC's period, would
       fail.
     - serious
     - Period and target are 0.833 ns at both levels.
     - sign-off ``power`` and ``ir`` at both levels; the IR maps at 1.25 times the 1.2
       GHz peak
   * - G4
     - Sign-off's record holds the 909 ps figures, 8 to 9% off in period, power and the
       peak window.
     - lesser
     - The record is renewed at both levels with ``--record``.
     - sign-off ``record`` in the release run
   * - G5
     - The hand-off reading's timer created ``clk`` at 909 ps, so its input figures would
       be 76 ps late for the grade.
     - lesser
     - The timer takes both periods from the hand-off set's SDC of mode ``func`` and fails
       when it finds neither. It was seen to fail on a copy of that SDC without its
       clocks.
     - ``make handoff-read`` in the release run
   * - G6
     - The example of a stage balance completed the PE's term in stage 3 with its own
       carry-propagate add, which would only move the critical path there.
     - lesser
     - The example keeps the term in carry-save form in stage 3. No stage was moved in
       release 1.6: synthesis for the 833 ps clock and the layout's repair closed every
       register path, the worst a PE accumulator path at +22.2 ps at SS.
     - the run record Speed 1.6, paths by unit after each run

Release 1.7, routing recovery
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The hop wire had no definition. The flat timing table took one path per link and
       counted from the last cell of the source tile to the first of the destination,
       so the in-tile wires fell into the wire part and a check of it could pass the hop
       that the record names.
     - serious
     - The wire is the late arrival at the destination tile's input pin less that at the
       source tile's output pin, at SS with the derate, on all 1,056 link nets, timed
       with the tile as a macro so that both pins are leaf pins; each link reports its
       worst bit.
     - ``make flat-timing``, which fails on a wire over 190 ps; it fails on the 1.5 and
       1.6 builds and passes on 1.7
   * - W2
     - The clock part was taken from each path's own clock pins, so a destination clock
       gate's early clock fell into it, and a legal rebuilt tile could read over its
       share.
     - serious
     - The tiles' shares stay with each tile's sign-off against its mean clock arrival
       (471 and 681 ps). The clock part of a hop is the source tile's mean late arrival
       less the destination tile's mean early arrival, less the pessimism of their
       shared top path, against 125 ps.
     - ``make flat-timing`` (clock part of every link); sign-off ``slack`` of the tile on
       its link ports
   * - W3
     - The congestion target named no capacity, unit, pass or scope, and two layers at
       0.9% each in different places would pass a per-layer reading while failing a
       die-wide one.
     - serious
     - The measure is the share of the core's gcells over the router's adjusted capacity
       on at least one of M2 to M5 at the router's first pass, with each layer's share
       beside it, from one script that checks its reading against the router's report
       and totals and fails on a missing or unparsed file.
     - ``make congestion-tile`` on 6c1a949, c97362a and the 1.7 build
   * - W4
     - A flow-only constraint cannot bound the wire: a bound from a tile's output pin is
       dropped, since the pin is no start point, and one through the pins includes the
       tile's clock latency and clock to output.
     - lesser
     - Repeaters placed and sized by a script of the top's flow are the means; no
       constraint was added.
     - ``make check-links-cgra``; the 32-link table of the run record
   * - W5
     - Eight links start or end at a pin beside the west or east strip and run about 61
       um over their own tile, so repeaters only in the crossed channel leave that leg
       undriven, and the tile pins may see more load or less drive than the tile's
       sign-off assumed.
     - lesser
     - The leg over the tile is driven from the strip beside its pin. Every link output
       pin carries at most 4 fF and every link input pin is driven by at least a
       ``BUFx4``; the top's check reports the worst of each and fails beyond.
     - ``make check-links-cgra`` at placement and on the routed top
   * - W6
     - The list of differences between 1.5 and 1.6 left out the layout's repair at 833
       ps and named the symptom wrongly; demand had moved from horizontal to vertical
       layers.
     - lesser
     - The crossed runs were chosen from the corrected list and judged at global
       routing. Both releases' placements were congested before the tree; the 217th row,
       not the netlist, the placer's weights or the repair's period, turned the tree
       stage's repair from keeping its re-placement to dropping it.
     - the crossed runs of the run record Routing 1.7
   * - W7
     - The routed-wire target of 80,000 um was 0.945 of the 1.6 estimate, not 1.5's
       ratio plus 6%.
     - lesser
     - The target is 0.93 times placement's wire estimate after the tree.
     - routed wire and estimate in the run record Routing 1.7
