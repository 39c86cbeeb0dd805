Release 1.5
===========

Release 1.5 was built from a clean clone of commit 6c1a949 into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores, and the locked files beside the clone as sign-off's ``lock`` expects them. The
run was ``make signoff`` (both levels from the RTL to GDS, the whole sign-off of the
tile and the top, and the project's own checks), then ``signoff run
signoff/NAME.toml --release`` on both configurations, then ``make handoff`` and ``make
handoff-read``. ``make signoff`` took 66 min 54 s (4,014 s) and the whole run 135 min 28 s (8,128 s),
alone on the machine. ``make signoff`` took nearly twice its 35 min 17 s of release
1.4; the two sign-off runs took most of it (their last checks, the mutants, ended
24.5 min into the tile's run and 35.6 min into the top's), and the cause of the longer
times was not looked into.
``git status`` in the clone stayed clean.

A first release run of the same commit, started at 01:07 UTC beside a trial of
``.ci/run``, passed ``make signoff`` in 4,183 s with the same figures (tile SIGNOFF
PASS, 27 passed; top SIGNOFF PASS, 29 passed; own checks pass), but its clone had no
locked files beside it, so ``lock`` was not applicable. It was stopped during the
tile's ``--release`` run and the run below was started from an empty build folder
with them in place.

The final DEFs of both levels equal those of the working build from which the run
record Area 1.5 was written, byte for byte, and so do the IR maps that ``make
signoff`` drew and ``doc/images/``.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 4014 s

  signoff run ... --release:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  tile figures: synth_cells=10200 die_area_um2=3657.8 core_area_um2=3401.2 cell_area_um2=2264.1
    wire_length_um=75500 power_mw=6.6513 setup_slack_ns=0.019107 hold_slack_ns=0.00696
  top figures: die_area_um2=44223 cell_area_um2=782.52 power_mw=55.834
    setup_slack_ns=0.189 hold_slack_ns=0.015982

``lock`` passed at both levels (the bench, the model and the limits equal the locked
files). ``goals`` passed at both levels, the outlines' own goals among them::

  tile: die_area_um2 3657.8 (at most 3724); die_area_um2 3657.8 (at most 3658); power_mw 6.6513 (at most 7.3)
  top:  die_area_um2 44223 (at most 44482); die_area_um2 44223 (at most 44224); power_mw 55.834 (at most 61.5)

``record`` passed at both levels against the figures that the working build's runs with
``--record`` had written to ``runs/signoff.csv`` (commit a633275).

Unchanged function
------------------

``rtl/``, ``model/``, ``tb/``, ``constraints/`` and the synthesis script are those of
55ea2bb (``git diff 55ea2bb 6c1a949`` on them is empty), and the bench and the model
equal the locked files. What sign-off ran on them:

- synthesis: the tile's netlist equals that of the 1.4 rebuild byte for byte (10,200
  cells, 3,138 registers); the top's has the same 2,154 cells and 832 registers, and 9
  of its lines differ (one inverter's threshold, the input order of some gates), since
  its synthesis reads the new tile's timing view as the tiles' model;
- ``equiv``: tile 132 of 132 outputs and 3,160 of 3,160 registers' next states proved
  equal to the synthesized netlist; top 165 of 165 outputs, 848 of 848 registers and
  1,448 of 1,448 macro inputs;
- ``bench``, ``gatesim`` and ``coverage``: 15 and 16 bench items, 24 and 24 gate-level
  items pass at the tile and the top; lines and branches 216 of 216 and 53 of 53 in the
  tile, 355 of 355 and 91 of 91 at the top. The record of release 1.4 gives no coverage
  figures, and coverage was not rerun at 55ea2bb; the sources are the same files;
- ``mutants``, locked bench only: tile 29 of 30 and 20 of 20, top 30 of 30 and 20 of
  20, as in release 1.4, with the same survivor::

    survivor 21 (all): rtl/tile/tile_context.sv:159: bit 6 of a constant inverted in
    'if (rst) begin', in the logic of u_context.active_switch (Yosys's $mux, pin B, bit 6 of 24)

- co-simulation of the released and the current tile: 200,000 cycles, COSIM PASS, with
  its two bad cases failing at edges 62 and 58, as in release 1.4.

Own checks
----------

``make signoff`` ran the own checks on both levels (``make own-checks``); the failing
bad-input cases are those that the checks expect, and each such case passes::

  pass: core of 216 rows (58.320 um), sized from 1972.0 um2 of cells at 58%: 216 rows
  pass: utilization 58.0% at the start, target 58%
  pass: 3170 of 3170 flops are in chains (3170 at boiro_tile)
  SHIFT PASS: scan shift, 1050 cycles at 100 MHz
  pass: 26222 of 26222 flops are in chains (862 at boiro_cgra, 3170 in each of 8 tiles)
  SHIFT PASS: scan shift, 3528 cycles at 100 MHz
  rtl FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  synth FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  last FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  pass: four-state probe case, the bit without its reset fails at E0 + 5
  func SS pass: setup WNS 23.5 ps, TNS 0.0 ps
  func SS pass: hold WNS 18.5 ps, TNS 0.0 ps
  func FF pass: hold WNS 7.0 ps, TNS 0.0 ps
  scan SS pass: scan_en to every scan flop and clock gate: setup slack 5921.3 ps, hold slack 50.4 ps
  scan FF pass: scan_en to every scan flop and clock gate: setup slack 6426.2 ps, hold slack 26.9 ps
  pass: VDD worst drop 8.18 mV, 1.30% against 3.0% (top alone 7.10 mV, tile alone 1.08 mV)
  pass: VSS worst drop 7.60 mV, 1.21% against 3.0% (top alone 6.45 mV, tile alone 1.15 mV)
  pass boiro_tile: 13157 instances (L 4981, R 7619, SL 557), SLVT 4.2% against 28%
  pass boiro_cgra: 6718 instances (L 1472, R 5075, SL 171), SLVT 2.5% against 28%
  spares boiro_tile: 16 islands, 16 complete, 256 cells, 0 used, largest distance 11.69 um (u_pe_1._2072_)
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 0 used, largest distance 38.18 um (load_slew4153)
  COSIM PASS: 200000 cycles compared
  pass: delay_line_short fails by mismatch: COSIM FAIL: east_out_data differs after clock edge 62: released 6f14feea, current 6f14ff44
  pass: read_pointer_old_delay fails by mismatch: COSIM FAIL: east_out_data differs after clock edge 58: released 6dfd0000, current xxxx0000
  pass: tile, the table 6.651 mW against power_mw 6.651 mW, 0.00% apart (at most 0.5%)
  pass: top, the table and macro_power_mw 55.834 mW against power_mw 55.834 mW, 0.00% apart (at most 0.5%)
  pass: top, the top's own cells 2.623 mW against power_mw less macro_power_mw 2.623 mW, 0.00% apart (at most 0.5%)
  pass: power_breakdown.py case, the table without switching_w fails on that column

The floorplan check passed every item, the band included (``signoff/pending`` no longer
exists). Flat timing in mode ``func`` gave the link hops and the array skew of the run
record Area 1.5 (worst hop +336.4 ps of setup at SS and +61.2 ps of hold at FF, on the
shortest hop, ``u_tile_r1_c1`` into ``u_tile_r0_c1/north_in``; array skew 49.9 ps at
SS and 38.3 ps at FF), and modes ``shift`` and ``scan`` +791.1 ps of setup at SS. The
co-simulation compared 200,000 cycles with 115,093 configuration writes taken and 49
resets after the first.

Hand-off
--------

``make handoff`` built the set of release 1.5 from the signed-off tile and top (32 files
with ``MANIFEST.sha256``; ``boiro_cgra/RELEASE`` reads "release 1.5, top from
boiro_cgra_full"; both spare maps list every spare free), and ``make handoff-read``
read it::

  pass: size 295.650 x 149.580 um (outline 295.650 x 149.580 um)
  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 631.300 x 339.160 um
  slow pass: 4 arrays linked in the scratch chip
  slow pass: ports without a timed path: 16, 0 of them not among scan_en, the resets and rp_rdata[31:19]
  fast pass: 4 arrays linked in the scratch chip
  out_valid       4 bits, clock to output latest  432.8, earliest  385.2   (slow)
  out_valid       4 bits, clock to output latest  243.1, earliest  218.7   (fast)

The reading compares the abstract with ``HANDOFF_OUTLINE`` of the Makefile, the outline
that the integration notes give. In the working build it failed once on the 1.5
abstract against the outline of 1.4 that the script held before (``FAIL: size 295.650 x
149.580 um (outline 297.378 x 149.58 um)``). The pin timing that it printed equals that
of the working build, which the integration notes, section Port timing, give with what
moved against release 1.4.

CI
--

``.ci/run`` under ``env -i`` (``HOME`` unset) on a clean clone of 86c8015, whose code is
the release commit's, passed in 1,951 s (32 min 31 s) alone on the machine, after this
run; a trial of 6c1a949 beside the first release run passed in 2,057 s. ``lock`` is not
applicable in a clean clone and every other group passed; the one ``FAIL`` line is the
power breakdown's bad-input case, which the check expects. Both are over the aim of 15
to 20 minutes; release 1.4's CI, the same groups, passed alone in 1,101 s. The cause of
the longer tool times was not looked into.
