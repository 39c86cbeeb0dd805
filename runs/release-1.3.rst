Release 1.3
===========

Release 1.3 was built from a clean clone of commit 3e4b16b into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores. The run was ``make signoff`` (both levels from the RTL to GDS, the strobe hold
ECO on the routed top, the whole sign-off of the tile, the 1.2 top and the ECO top, and
the project's own checks on both tops), then ``signoff run signoff/NAME.toml
--release`` on the three configurations, then ``make handoff`` and ``make
handoff-read``. ``make signoff`` took 50 min 12 s (3,012 s) and the whole run
91 min 5 s (5,465 s). A trial of ``.ci/run`` on a clean clone of bbf1ad4 ran beside it for its first 21
minutes. The final
DEFs of the tile, the 1.2 top and the ECO top came out identical, byte for byte, to
those of the working build from which the run record Strobe hold ECO was written, and
the 1.2 tile and top are those of release 1.2's working build. ``git status`` in the
clone stayed clean.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_cgra_strobe_hold: 31 passed; not applicable: antenna, rebuilt, faults
  make signoff exit 0 after 3012 s

  signoff run ... --release:
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_cgra_strobe_hold: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared every run with ``runs/signoff.csv`` and passed at every
level, the ECO top against the rows that its recording run wrote.

ECO
---

::

  register u_register_port.sequence_written$_DFF_P_: spare_12_dff_0 in island 12
  endpoint u_register_port.sequence_written$_DFF_P_ D: spare_12_tie_lo -> strobe_hold_net_2, gates from island 12
  endpoint u_phase_sequencer.strobe$_DFF_P_ D: net2736 -> strobe_hold_net_4, gates from island 12
  spares used: 6: spare_12_and spare_12_aoi spare_12_dff_0 spare_12_inv_0 spare_12_nor_0 spare_12_nor_1
  cells: 54549, none added, removed, moved or resized
  nets: 8211, 11 changed and routed anew, the rest as in build/boiro_cgra/final.def
  frozen: 16 of 16 items, 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 11

Own checks
----------

On the 1.2 top (``make own-checks``) every check gave the lines of release 1.2. On the
ECO top (``make own-checks-eco``)::

  SHIFT PASS: scan shift, 1048 cycles at 100 MHz
  SHIFT PASS: scan shift, 3504 cycles at 100 MHz
  rtl FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  synth FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  last FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  func SS pass: setup WNS 23.9 ps, TNS 0.0 ps
  func SS pass: hold WNS 28.2 ps, TNS 0.0 ps
  func FF pass: hold WNS 8.9 ps, TNS 0.0 ps
  func SS pass: clock skew across the array 34.3 ps (late arrivals 33.9, early 34.3), limit 100 ps
  func FF pass: clock skew across the array 24.9 ps (late arrivals 24.9, early 22.6), limit 100 ps
  pass: VDD worst drop 11.99 mV, 1.90% against 3.0% (top alone 10.59 mV, tile alone 1.40 mV)
  pass: VSS worst drop 11.03 mV, 1.75% against 3.0% (top alone 9.74 mV, tile alone 1.29 mV)
  pass boiro_cgra: 7116 instances (L 1780, R 5005, SL 331), SLVT 4.7% against 28%
  pass: used spares on the map's nets: 6 used
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 6 used, largest distance 37.91 um (rebuffer1180)
    nearest free nor: largest 76.22 um (input163), 28 free
    nearest free and: largest 76.38 um (_3357__4), 14 free
    nearest free aoi: largest 76.00 um (input155), 14 free
  pass: four-state probe case, the bit without its clear fails at E0 + 5

Every chain of the ECO top flushed with its 1.2 length and inversion (3,240 to 3,248 and
74), every flop on its chain's clock. The four-state runs on the ECO top hold 2,777
checks against 1,529 on the 1.2 top, because they also check the new bit at every
``clk`` edge from ``E0 + 5`` on.

Hand-off
--------

``make handoff`` built the set of release 1.3 from the 1.2 tile and the ECO top (32
files with ``MANIFEST.sha256``; ``boiro_cgra/RELEASE`` reads "release 1.3, top from
boiro_cgra_strobe_hold_full"; ``boiro_cgra/boiro_cgra.spares`` is the ECO top's map
with the six used spares), and ``make handoff-read`` read it::

  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 634.756 x 339.160 um
  slow pass: view pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  slow pass: 4 arrays linked in the scratch chip
  slow pass: ports without a timed path: 16, 0 of them not among scan_en, the resets and rp_rdata[31:19]
  fast pass: 4 arrays linked in the scratch chip
  phase_strobe    1 bits, latest arrival   871.4, hold   57.7   (slow)
  phase_strobe    1 bits, latest arrival   920.3, hold   62.8   (fast)

The pin timing that the reading printed equals that of the working build, given in the
integration notes, section Port timing. Against release 1.2 only ``phase_strobe``
moved by more than a picosecond: it must arrive 49.4 ps earlier at SS and needs 41.1
ps less hold.

Not checked
-----------

- No chip was built or timed with the hand-off views of release 1.3. The reading loads,
  links, places and times them only as far as it prints.
- The strobe hold was not exercised at the chip level, only in the block's bench, its
  gate simulation and the equivalence proofs.
- The known weaknesses of the README stay open.
