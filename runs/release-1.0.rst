Release 1.0
===========

Release 1.0 was built from a clean clone of commit b39228b into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores. The run was ``make signoff`` (both levels to GDS, the whole sign-off of each, the
project's own checks), then ``signoff run signoff/NAME.toml --release`` at both levels,
then ``make handoff`` and ``make handoff-read``. ``make signoff`` took 25 min 43 s.
``git status`` in the clone stayed clean. Commits after b39228b change only documents,
records, the tool notes, the layout picture and drop maps drawn again from this build,
and a script and make target that rewrote ``runs/signoff.csv``.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  signoff run ... --release:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both configurations include the locked limits with the outline as a goal on
``die_area_um2``, and ``signoff lock`` passes. The goals check reads::

  boiro_tile  goals  pass  3723.4 (at most 3724)
  boiro_cgra  goals  pass  44482 (at most 44482)

The top's die is 297.378 x 149.58 um, 44,481.8 um2. The figures of the plain and the
release runs are the same, but for the simulator's run time. A later commit of release
1.0 rewrote ``runs/signoff.csv``, which is sign-off's own record, in another format, so
that a clean clone of the commit named for release 1.0 failed sign-off's record check.
Release 1.0.1 corrects this (run record Release 1.0.1).

The project's own checks in the same run::

  SHIFT PASS: scan shift, 1035 cycles at 100 MHz            (tile, 4 chains)
  SHIFT PASS: scan shift, 3464 cycles at 100 MHz            (top, 9 chains, 25731 flops)
  last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  func SS pass: setup WNS 26.0 ps   func FF pass: hold WNS 2.6 ps
  scan SS pass: scan_en to every scan flop and clock gate: setup slack 5928.2 ps
  scan FF pass: scan_en to every scan flop and clock gate: hold slack 20.6 ps
  pass: VDD worst drop 12.00 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0%
  pass boiro_tile: 13647 instances, SLVT 3.0% against 28%
  pass boiro_cgra: 6574 instances, SLVT 5.5% against 28%

``scan_en`` in the top's flow
-----------------------------

The top's flow report after fill read -26.9 ps of setup on four paths from
``scan_en`` to the ``scan_en`` pins of ``u_tile_r1_c0``, ``u_tile_r0_c0``,
``u_tile_r1_c2`` and ``u_tile_r0_c2``. The flow leaves ``scan_en`` free so that shift
paths get hold repair, and it timed its setup against ``clk`` at 909 ps. Sign-off
holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so it times none of its
changes. The earlier run record said that sign-off timed these paths in ``shift``
with +789.1 ps. That figure is the worst setup of the whole mode, with ``scan_en``
held, and says nothing of them.

``scan_en`` changes only while both clocks run at the 10 ns test rate. Its input delay
now counts from that period in every mode (3,000 ps), and in the flow
``set_max_delay 10000 -from [get_ports scan_en]`` gives its setup the test period. Hold
keeps the clock's own relation. Flat timing gained mode ``scan``, with both clocks at
10 ns and ``scan_en`` free, and reports the worst ``scan_en`` path there. The top was
rebuilt from its floorplan, since the constraints and the floorplan script changed.

.. list-table:: Top level before (build of e2e95a0) and after (release run)
   :header-rows: 1

   * - figure
     - before
     - after
   * - flow report after fill, setup at SS (ps)
     - -26.9 (TNS -95.8)
     - +100.5
   * - flow report after fill, hold at SS and FF (ps)
     - +44.3, +16.7
     - +42.5, +18.5
   * - sign-off setup, func SS (ps)
     - +139.7
     - +137.6
   * - sign-off hold, func SS and FF (ps)
     - +35.6, +15.2
     - +21.7, +12.2
   * - sign-off setup, shift SS (ps)
     - +789.1
     - +805.6
   * - top's own cells, taps
     - 6,355, 5,298
     - 6,574, 5,298
   * - top's SLVT share
     - 4.0%
     - 5.5%
   * - top's clock skew in sign-off, array skew in flat timing at SS (ps)
     - 35.4, 44.4
     - 38.0, 53.9
   * - flat hold at SS and FF (ps)
     - +25.0, +5.7
     - +1.8, +2.6
   * - ``scan_en`` at the test rate, setup at SS and hold at FF (ps)
     - not timed
     - +5928.2, +20.6
   * - peak run's power (mW), IR drop of the top (%)
     - 79.65, 1.334
     - 79.73, 1.333

The timing-driven placement and the repairs no longer work on the ``scan_en`` paths,
so the top's cells and tree came out differently. Flat hold is now set by a scan input,
``scan_in[5]``, into the scan pin of ``u_register_port.access_data[4]``, against its
port budget of 0 ps minimum input delay (run record Flat timing across the hierarchy).
Every figure stays inside its limit, and they were left as they are. The tile did not
change: its figures are those of the earlier runs to the digit.

The floorplan script's opening comment derived the die from an 82 um tile (about 382 x
193 um). It now gives the 61.02 um tile, the 297.378 x 149.58 um die and the channels
that snapping leaves (11.664, 11.88 and 11.664 um between columns, 10.8 um in the
centre).

Hand-off set
------------

``make handoff`` wrote the set into ``build/handoff/`` from the release build: for the
top, GDS, abstract, timing models in mode ``func`` at slow, typical and fast and in
mode ``scan`` at slow and fast, netlist, SPEF at SS, TT and FF, SDC of modes ``func``,
``shift`` and ``scan``, pin order and drop maps; for the tile, GDS, abstract, timing
models at slow, typical and fast, netlist, SPEF at three corners, SDC of ``func`` and
``shift`` and pin order. ``MANIFEST.sha256`` lists 29 files. The pin orders came out
as committed in ``handoff/``.

``make handoff-read`` read the top's views as the chip team would. The placer loaded
the kit's LEFs and the abstract, linked four arrays from the scratch chip netlist and
placed them 2x2::

  pass: size 297.378 x 149.580 um (outline 297.378 x 149.58 um)
  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  signal pins by layer: M5 107 M4 264
  signal pins by edge: north 88 west 132 east 132 south 19
  pass: no signal pin on M8 or M9 (0 layers found)
  obstruction shapes by layer: ... M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1 M8 1 M9 1
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 634.756 x 339.160 um

The timer loaded the kit's Liberty and the model of each corner, linked the same four
arrays, propagated the clocks and timed every port of one array at zero external delay.
At SS::

  in_data       128 bits, latest arrival   972.4, hold  188.5
  out_data      128 bits, clock to output latest  430.3, earliest  372.0
  rp_addr        16 bits, latest arrival  3973.7, hold   31.6
  pass: ports without a timed path: 16, 0 of them not among scan_en, the resets and rp_rdata[31:19]

The integration notes give the full tables. A copy of the views with a pin taken out
of the LEF and one renamed in the Liberty fails the reading (run record Own checks).

What was not checked
--------------------

No chip was built or timed with the hand-off views; the reading loads, links, places
and times them only as far as it prints. The supply pins of the abstract carry the
block's whole grid on every layer, which the reading lists but does not judge. The
known weaknesses of the README still stand.
