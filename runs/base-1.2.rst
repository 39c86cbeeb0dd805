Base 1.2: spare cells and LANE_STATUS in the RTL
================================================

Release 1.2 is a new base. Both levels were built again from the RTL, which now holds
``LANE_STATUS`` (the three patches of release 1.1 applied as they were), and the flow
adds spare islands to both levels. The outlines, the locked limits and the die-area
goals are those of release 1.1. The figures below come from the working build of
commit d27e472 (flow at 4 threads, sign-off 1.6d at ``-j 8``): the whole sign-off runs
``build/signoff/boiro_tile_full`` and ``boiro_cgra_full``, ``make own-checks`` and
``make check-spares``. The release run of the same commit is recorded in Release 1.2.

What changed
------------

- RTL, model and testbench: ``LANE_STATUS`` merged, nothing else. The top's function
  group passed on the merged sources before any layout work (bench 12 runs, 32 MACs a
  cycle, ``lost_samples`` 0, coverage, mutants).
- Spare islands (``flow/scripts/spares.tcl``), 16 cells each: 15 spare cells and the
  tie cell (specification, section Spare cells). 16 islands on a 4 x 4 grid in the
  tile, 15 at the top, one where each of the three full-width bands crosses each of the
  five channels, found from the rows.
- The top keeps the pin order of releases 1.0 and 1.1 (``pins.tcl`` places every pin
  from ``handoff/boiro_cgra.pins``).
- The top's flow repairs hold on its ``clk`` inputs as if they arrived 20 ps earlier
  (below).
- The scan flush checks the clock of every chain flop, and ``make check-spares`` joins
  the own checks.

The spare islands
-----------------

The first tile build placed the islands at their points after global placement, and
detailed placement kept them within a micron. The timing repair after the clock tree
then moved 11,241 of the tile's 12,922 cells, and the islands spread up to 27 um from
their points, some to the die's corner. The spare cells are now held FIRM from the
clock tree on, and stay where detailed placement put them. The second build was the
first one signed off.

The top's islands were first judged on the routed 1.1 top's rows and cells. Single
points at the 15 crossings left the worst row point 40.6 um and the worst cell 40.3 um
from a point: halfway up a channel a cell lies 35.8 um from the band centre and up to
4.9 um off the channel's middle, and halfway along a band 36.4 um from the crossings
and up to 4.3 um off the band's middle. Spreading each island's cells 1.4 um apart over
three rows brought the worst row point to 36.9 um. A greedy cover with points anywhere
on the rows needed 39 islands for a 34 um radius, so the crossings were kept.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells and ties
     - cells checked
     - largest distance (centre to centre)
     - rule
   * - ``boiro_tile``
     - 16
     - 256
     - 13,943
     - 11.56 um, ``u_delay_line_2.g_stage[11].stage_data[26]``
     - 16 um
   * - ``boiro_cgra``
     - 15
     - 240
     - 7,116
     - 37.91 um, ``rebuffer1180``
     - 40 um

``make check-spares``::

  pass: island count: 15 against at least 12
  pass: free spare flops on a leaf of clk with no clock gate: 30 flops
  pass: free spare flops in a scan chain: 30 flops
  pass: distance to the nearest complete island: 7116 cells, largest 37.91 um against 40 um (rebuffer1180), centre to centre, which overstates the distance
  spares boiro_tile: 16 islands, 16 complete, 256 cells, 0 used, largest distance 11.56 um (u_delay_line_2.g_stage[11].stage_data[26]$_DFF_P_)
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 0 used, largest distance 37.91 um (rebuffer1180)

In the tile, repair put inverter pairs into ``scan_en``'s tree, so the 32 spare
flip-flops take ``SE`` through two inverters. The check accepts an even number of
inverters and fails an odd one. Sign-off needs no ``[[allow]]`` entry for the spares:
their outputs are open, so the structure check finds no constant output, and a trial
entry ``spare_*`` failed as a name that matches no finding.

The plan's table of island cells adds up to 15 spare cells, while its text counts 16
and a tie cell. The islands hold the table's cells and the tie cell, 16 in all, which
gives the 256 cells that the plan expects in the tile.

The worst flat hold path
------------------------

In release 1.1 flat timing's worst hold was from the scan input ``scan_in[5]`` into the
scan pin of ``u_register_port.access_data[4]``, the first element of chain 5, behind
``u_access_gate``::

  scan_in[5] (in)                         277.5  (input delay from 269.9, SS)
  rebuffer378/Y (BUFx2_ASAP7_75t_SL)       29.9
  input212/Y (BUFx3_ASAP7_75t_SL)          29.9
  u_register_port.access_data[4]/SI        342.8 arrival, 341.0 required
  1.3 slack at SS (1.8 on the 1.0 top), 2.4 at FF

The top's own sign-off gave the same path +20.6 ps at SS. The port budget counts from
the mean arrival of ``clk``. The top alone takes that from its own registers (a
register-port flip-flop at 289.7 ps at SS), the array from the tiles' registers
(269.9 ps), so every path from a ``clk`` input into a top register has about 20 ps less
hold in the array. The flow repaired it to its own margin of 20 ps in the top's view
and left 1.3 ps in the array's. The flow's constraints now give the ``clk`` inputs a
minimum input delay of -20 ps in the flow's mode only, so that hold repair works
against the array's reference. Sign-off and the flat modes keep the budget of 0.

In the 1.2 top chain 5 begins at ``u_register_port.access_address[7]``, and the path
carries four buffers::

  scan_in[5] (in)                         266.9  (input delay from 257.0, SS)
  input212/Y (BUFx2_ASAP7_75t_L)           37.5
  rebuffer994/Y (BUFx2_ASAP7_75t_R)        42.7
  load_slew4796/Y (BUFx4_ASAP7_75t_R)      45.8
  hold3027/Y (BUFx4_ASAP7_75t_R)           40.7
  u_register_port.access_address[7]/SI     433.6 arrival, 313.5 required
  120.1 slack at SS, 51.3 at FF

The worst hold from any ``clk`` scan input is now +41.6 ps at FF (``scan_in[3]``), and
flat hold as a whole is +28.2 ps at SS and +8.9 ps at FF, both inside a tile. The
top's tree also came out closer to the tiles': its registers arrive at 281.3 to
310.8 ps at SS (304.5 to 346.0 ps in 1.1), and the array skew fell from 53.9 to
34.3 ps.

Pins
----

The first top build let the pin placer choose again, and it moved 356 of the 371 pins
along their edges (``scan_in[1]`` by 230 um, lanes reordered). A new base should leave
the chip's routing to the block as it was, so the top now places every pin from the
released pin order. ``make pin-orders`` writes the same file back from the 1.2 top.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - 1.2 base
     - source
   * - setup at SS
     - tile +26.1, top +137.5, flat +26.0 ps
     - tile +24.6, top +148.4, flat +23.9 ps
     - sign-off ``slack``, ``make flat-timing``
   * - hold
     - tile +8.3, top +11.7 (FF), top +20.6 (SS), flat +1.3 (SS) and +2.4 (FF) ps
     - tile +8.9, top +16.6 (FF), top +33.3 (SS), flat +28.2 (SS) and +8.9 (FF) ps
     - sign-off ``slack``, ``make flat-timing``
   * - ``scan_en`` between shift and capture
     - +5,928.2 setup at SS, +20.6 hold at FF
     - +5,995.4 setup at SS, +24.3 hold at FF
     - ``make flat-timing``, mode ``scan``
   * - link hops
     - +349.0 setup, +52.9 hold
     - +332.3 setup, +52.4 hold
     - ``make flat-timing``
   * - array skew, SS and FF
     - 53.9 and 32.0 ps
     - 34.3 and 24.9 ps
     - ``make flat-timing``
   * - clock insertion at SS, tiles' and top's registers
     - 292.1 to 324.8, 304.5 to 346.0 ps
     - 279.0 to 312.8, 281.3 to 310.8 ps
     - ``make flat-timing``
   * - skew inside the tile
     - 23.2 ps
     - 21.6 ps
     - tile sign-off ``clocks``
   * - power in the peak window
     - tile 9.64, top 79.75 mW
     - tile 9.72, top 80.49 mW
     - sign-off ``power``
   * - IR drop of each level
     - tile 0.19%, top 1.33%
     - tile 0.18%, top 1.35%
     - sign-off ``ir``
   * - IR maps at 1.25 times the peak
     - VDD 1.90%, VSS 1.77%
     - VDD 1.90%, VSS 1.75%
     - ``make ir-maps``
   * - SLVT share
     - tile 3.0%, top 5.6%
     - tile 2.9%, top 4.7%
     - ``make slvt``
   * - cells
     - tile 13,647, top 6,692
     - tile 13,943, top 7,116
     - sign-off ``placement``
   * - placed instances, taps included
     - tile 14,303, top 11,990, array 126,414
     - tile 14,599, top 12,414, array 129,206
     - the final DEFs
   * - cell area
     - tile 2,222.2, top 762.7 um2
     - tile 2,256.2, top 804.1 um2
     - sign-off ``placement``
   * - wire length
     - tile 72,875, top 108,421 um
     - tile 72,969, top 111,030 um
     - sign-off ``routing``
   * - synthesized cells
     - tile 11,405, top 2,134
     - tile 11,405, top 2,134
     - sign-off ``size``
   * - scan chains
     - tile 778 or 779; top 3,208 (3,201 once, 3,216 once) and 74
     - tile 792, 785, 786, 783; top 3,240 to 3,248 and 74
     - ``make scan-shift-tile scan-shift-cgra``
   * - die area
     - tile 3,723.4, top 44,481.8 um2
     - tile 3,723.4, top 44,481.8 um2
     - sign-off ``goals``
   * - outlines
     - tile 61.02 um square, top 297.378 x 149.58 um
     - the same, with the top's pins where 1.1 had them
     - ``make check-floorplan-tile``, ``make pin-orders``
   * - register port and scan shift rates
     - met in modes ``func`` and ``shift``
     - met in modes ``func`` and ``shift``
     - sign-off ``slack``
   * - routing layers
     - met, no router or deck violation
     - met, no router or deck violation
     - sign-off ``routing``, ``drc``, ``lvs``
   * - pass-through, lost samples, MACs, samples in and out
     - 5 cycles, 0, 32 a cycle, 4 and 4
     - 5 cycles, 0, 32 a cycle, 4 and 4
     - sign-off ``bench``
   * - control outputs after reset
     - none unknown
     - none unknown
     - ``make four-state``
   * - spare islands
     - none
     - tile 16, top 15; largest distance 11.56 and 37.91 um
     - ``make check-spares``

The top's cells grew by 424: 240 spares and the rest hold and repair buffers, among
them those on the ``clk`` inputs. Its worst setup path runs from
``u_register_port.ingress_select`` in the north strip to the ingress mux at tile
``u_tile_r1_c0``. The first top build, before the pins were fixed, had +101.3 ps there.

The record check of the first whole top run failed on cell area, synthesized cells and
wire length, which moved by more than 2%. The record was renewed with ``signoff run
... --only ... --record`` at both levels. The rows of the 1.1 ECO configuration stay in
``runs/signoff.csv`` as that release's record.

Not checked
-----------

- The spares were not used in this release, so no spare was wired into a fix. The
  check's path for used spares ran only on the hand-made case.
- The distance is measured centre to centre, not edge to edge.
- The top's margin under the 40 um rule is 2.1 um. A change to the top's rows or
  placement can use it up.
