Release 1.2
===========

Release 1.2 was built from a clean clone of commit d27e472 into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores. The run was ``make signoff`` (both levels from the RTL to GDS, the whole
sign-off of each, and the project's own checks with the spare check), then ``signoff
run signoff/NAME.toml --release`` on both configurations, then ``make handoff`` and
``make handoff-read``. ``make signoff`` took 34 min 50 s (2,090 s) and the whole run
62 min 11 s. The final DEFs of both levels came out identical, byte for byte, to those
of the working build from which the run record Base 1.2 was written, and every
sign-off figure but the simulator's run time was the same. ``git status`` in the clone
stayed clean. The commits after d27e472 change only the README, run records and notes.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 2090 s

  signoff run ... --release:
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The record check compared every run with ``runs/signoff.csv`` as renewed for the base,
and passed at both levels.

Own checks
----------

::

  SHIFT PASS: scan shift, 1048 cycles at 100 MHz
  SHIFT PASS: scan shift, 3504 cycles at 100 MHz
  rtl, synth and last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  func SS pass: setup WNS 23.9 ps, TNS 0.0 ps
  func SS pass: hold WNS 28.2 ps, TNS 0.0 ps
  func FF pass: hold WNS 8.9 ps, TNS 0.0 ps
  func SS pass: clock skew across the array 34.3 ps (late arrivals 33.9, early 34.3), limit 100 ps
  func FF pass: clock skew across the array 24.9 ps (late arrivals 24.9, early 22.6), limit 100 ps
  pass: VDD worst drop 11.99 mV, 1.90% against 3.0% (top alone 10.59 mV, tile alone 1.40 mV)
  pass: VSS worst drop 11.03 mV, 1.75% against 3.0% (top alone 9.74 mV, tile alone 1.29 mV)
  pass boiro_tile: 13943 instances (L 4831, R 8702, SL 410), SLVT 2.9% against 28%
  pass boiro_cgra: 7116 instances (L 1780, R 5005, SL 331), SLVT 4.7% against 28%
  spares boiro_tile: 16 islands, 16 complete, 256 cells, 0 used, largest distance 11.56 um
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 0 used, largest distance 37.91 um

Every chain flushed with every flop on its chain's clock: 792, 785, 786 and 783 in the
tile, 3,240 to 3,248 for the eight ``clk`` chains of the top and 74 for its ``clk_rp``
chain. The spare check's other lines (island mix, tie nets, open outputs, the flops'
clock, scan enable and chain, netlist and map against the DEF) passed at both levels.

Hand-off
--------

``make handoff`` built the set of release 1.2 (32 files with ``MANIFEST.sha256``, the
spare maps among them; ``boiro_cgra/RELEASE`` reads "release 1.2, top from
boiro_cgra_full"), and ``make handoff-read`` read it::

  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 634.756 x 339.160 um
  slow pass: view pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  slow pass: 4 arrays linked in the scratch chip
  slow pass: ports without a timed path: 16, 0 of them not among scan_en, the resets and rp_rdata[31:19]
  fast pass: 4 arrays linked in the scratch chip

The pin timing that the reading printed is in the integration notes, section Port
timing. ``out_valid`` leaves up to 133 ps later at SS than in release 1.1, inside its
budget.

A trial of ``.ci/run`` on a clean clone of d27e472 under ``env -i``, with ``HOME`` on a
missing folder, passed in 15 min 49 s while this run went on beside it.

Not checked
-----------

- No chip was built or timed with the hand-off views of release 1.2. The reading loads,
  links, places and times them only as far as it prints.
- No spare cell is used in this release.
- The known weaknesses of the README stay open.
