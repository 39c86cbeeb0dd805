Release 1.1
===========

Release 1.1 was built from a clean clone of commit 22e5e1f into an empty build folder,
with sign-off 1.6d, the flow and the ECO at their pinned 4 threads and sign-off at 8
jobs on 15 cores. The run was ``make signoff`` (the tile and the 1.0 top to GDS, the
lane status ECO on the routed 1.0 top, the whole sign-off of the tile, the 1.0 top and
the ECO top, and the project's own checks on both tops), then
``signoff run signoff/NAME.toml --release`` on every configuration, then
``make handoff`` and ``make handoff-read``. ``make signoff`` took 45 min 18 s (2,718 s).
The ECO's DEF came out identical, byte for byte, to that of the working build from
which the run record Lane status ECO was written. ``git status`` in the clone stayed
clean. The commits after 22e5e1f change only the README, run records and notes.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_cgra_lane_status: 31 passed; not applicable: antenna, rebuilt, faults
  make signoff exit 0 after 2718 s

  signoff run ... --release:
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_cgra_lane_status: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The ECO configuration's ``frozen`` check and its own goals::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 8 changes
  cells_added=118 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=169
  goals cells_added pass 118 (at most 160)
  goals cells_moved pass 0 (at most 0)
  goals cells_removed pass 0 (at most 0)
  goals nets_rerouted pass 169 (at most 260)

The record check compared every run with ``runs/signoff.csv`` and passed, the ECO top's
too (23 of 23 items).

Own checks
----------

On the 1.0 top (``make own-checks``), as in release 1.0.1::

  SHIFT PASS: scan shift, 3464 cycles at 100 MHz
  rtl, synth and last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  pass: VDD worst drop 12.00 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0%
  pass boiro_cgra: 6574 instances (L 1459, R 4751, SL 364), SLVT 5.5% against 28%

On the ECO top (``make own-checks-eco``)::

  pass: trace of chain 7: 3216 elements to scan_out[7], not inverted
  pass: chain 7, 256 bits out after exactly 3216 cycles, not inverted
  SHIFT PASS: scan shift, 3472 cycles at 100 MHz
  rtl, synth and last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  func SS pass: setup WNS 26.0 ps, TNS 0.0 ps
  func SS pass: hold WNS 1.3 ps, TNS 0.0 ps
  func FF pass: hold WNS 2.4 ps, TNS 0.0 ps
  func SS pass: link hops: 32 timed, worst setup slack 349.0 ps (margin in the budget 107 ps)
  func SS pass: clock skew across the array 53.9 ps (late arrivals 53.9, early 50.7), limit 100 ps
  func FF pass: clock skew across the array 32.0 ps (late arrivals 32.0, early 29.7), limit 100 ps
  scan SS pass: scan_en to every scan flop and clock gate: setup slack 5928.2 ps, hold slack 55.3 ps
  scan FF pass: scan_en to every scan flop and clock gate: setup slack 6419.1 ps, hold slack 20.6 ps
  pass: VDD worst drop 12.00 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0%
  pass boiro_cgra: 6692 instances (L 1467, R 4853, SL 372), SLVT 5.6% against 28%

The IR maps take the top's drop from the ECO top's own sign-off run and add the tile's
at each of the eight placements.

Hand-off
--------

``make handoff`` built the set of release 1.1 (30 files with ``MANIFEST.sha256``;
``boiro_cgra/RELEASE`` reads "release 1.1, top from boiro_cgra_lane_status_full"), and
``make handoff-read`` read it::

  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 634.756 x 339.160 um
  slow pass: view pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  slow pass: 4 arrays linked in the scratch chip
  fast pass: 4 arrays linked in the scratch chip

The pin timing that the reading prints equals that of the working build, which the
integration notes give. The whole run, with the release sign-off, took 84 min 55 s.

Not checked
-----------

- No chip was built or timed with the hand-off views of release 1.1; the reading loads,
  links, places and times them only as far as it prints.
- The known weaknesses of the README stay open.
