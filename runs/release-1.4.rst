Release 1.4
===========

Release 1.4 was built from a clean clone of commit 55ea2bb into an empty build folder,
with sign-off 1.6d, the flow at its pinned 4 threads and sign-off at 8 jobs on 15
cores. The run was ``make signoff`` (both levels from the RTL to GDS, the whole
sign-off of the tile and the top, and the project's own checks), then ``signoff run
signoff/NAME.toml --release`` on both configurations, then ``make handoff`` and ``make
handoff-read``. ``make signoff`` took 35 min 17 s (2,117 s) and the whole run 73 min 5 s (4,385 s). A trial
of ``.ci/run`` on a clean clone of the same commit ran beside it (section CI).
``git status`` in the clone stayed clean.

The working build from which the run record Power 1.4 and the integration notes were
written was lost with a restart of the machine before this run, so the final DEFs could
not be compared with it byte for byte. What was compared: sign-off's record check
matched every recorded figure of both levels with ``runs/signoff.csv``, which those
working runs had written with ``--record``; the pin orders and spare maps of the final
DEFs, written again by the project's scripts, equal those in ``handoff/``; ``make
picture`` in the clone redrew both layout pictures, and the IR maps of ``make
signoff``, byte for byte as committed from the working build; and the hand-off
reading printed the pin timing given in the integration notes.

An earlier release run of commit 276cbca passed ``make signoff`` with the same figures
and was stopped during the ``--release`` runs, because the co-simulation was not yet
among the own checks that ``make signoff`` runs; 55ea2bb adds it and changes nothing
else.

Verdicts
--------

::

  make signoff:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  make signoff exit 0 after 2117 s

  signoff run ... --release:
  SIGNOFF PASS boiro_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS boiro_cgra: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  tile figures: synth_cells=10200 cell_area_um2=2240.9 wire_length_um=75287 power_mw=6.5436
    setup_slack_ns=0.017798 hold_slack_ns=0.007697
  top figures: cell_area_um2=798.28 power_mw=55.044 setup_slack_ns=0.14561 hold_slack_ns=0.017804

Sign-off's ``mutants`` check at the tile caught 29 of 30 mutants drawn from all logic
and 20 of 20 from control; the survivor is the one of releases 1.2 and 1.3::

  survivor 21 (all): rtl/tile/tile_context.sv:159: bit 6 of a constant inverted in
  'if (rst) begin', in the logic of u_context.active_switch (Yosys's $mux, pin B, bit 6 of 24)

18 of the 50 tile mutants lie in ``tile_delay_line.sv`` and ``tile_delay_pointer.sv``
(7 of those drawn from all logic, 11 from control), and the locked bench caught all of
them. At the top, 30 of 30 and 20 of 20 were caught.

The record check passed at both levels. The tile's floorplan check reports the
starting utilization as open (``signoff/pending``, row ``tile_start_utilization``)::

  OPEN: utilization 56.9% at the start, target 58% (tile_start_utilization: ...)

Own checks
----------

``make signoff`` ran the own checks on both levels (``make own-checks``)::

  pass: 3170 of 3170 flops are in chains (3170 at boiro_tile)
  SHIFT PASS: scan shift, 1050 cycles at 100 MHz
  pass: 26222 of 26222 flops are in chains (862 at boiro_cgra, 3170 in each of 8 tiles)
  SHIFT PASS: scan shift, 3528 cycles at 100 MHz
  rtl FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  synth FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  last FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  pass: four-state probe case, the bit without its reset fails at E0 + 5
  func SS pass: setup WNS 24.4 ps, TNS 0.0 ps
  func SS pass: hold WNS 22.6 ps, TNS 0.0 ps
  func FF pass: setup WNS 355.7 ps, TNS 0.0 ps
  func FF pass: hold WNS 7.7 ps, TNS 0.0 ps
  scan SS pass: scan_en to every scan flop and clock gate: setup slack 6034.0 ps, hold slack 53.1 ps
  scan FF pass: scan_en to every scan flop and clock gate: setup slack 6482.5 ps, hold slack 19.9 ps
  pass: ir_maps.py case, placements and sums as expected
  pass: the top's run gives 52.35 mW in its tiles, 55.04 mW in all
  pass: VDD worst drop 8.24 mV, 1.31% against 3.0% (top alone 7.16 mV, tile alone 1.07 mV)
  pass: VSS worst drop 7.76 mV, 1.23% against 3.0% (top alone 6.60 mV, tile alone 1.16 mV)
  pass boiro_tile: 12968 instances (L 4588, R 7935, SL 445), SLVT 3.4% against 28%
  pass boiro_cgra: 7019 instances (L 1748, R 4927, SL 344), SLVT 4.9% against 28%
  spares boiro_tile: 16 islands, 16 complete, 256 cells, 0 used, largest distance 11.53 um (output223)
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 0 used, largest distance 37.67 um (load_slew4405)
  cosimulation of boiro_tile against boiro_tile_released, seed 1, 200000 cycles
  compared 200000 cycles; 76377 swaps changing all four delays, 7733 naming shadow 3
  COSIM PASS: 200000 cycles compared
  pass: delay_line_short fails by mismatch: COSIM FAIL: east_out_data differs
    after clock edge 62: released 6f14feea, current 6f14ff44
  pass: read_pointer_old_delay fails by mismatch: COSIM FAIL: east_out_data differs
    after clock edge 58: released 6dfd0000, current xxxx0000
  pass: tile, the table 6.544 mW against power_mw 6.544 mW, 0.00% apart (at most 0.5%)
  pass: top, the table and macro_power_mw 55.044 mW against power_mw 55.044 mW, 0.00% apart (at most 0.5%)
  pass: top, the top's own cells 2.695 mW against power_mw less macro_power_mw 2.695 mW, 0.00% apart (at most 0.5%)
  pass: power_breakdown.py case, the table without switching_w fails on that column

The floorplan check passed every item but the listed one (218 rows held, square die
and core, no power wiring above M5, every flop a scan flop). The flush of every chain
gave the lengths and inversions of the integration notes, section Scan, and every chain
flop sits on its chain's clock. The co-simulation took 8 s for its 200,000 cycles,
with 115,093 configuration writes taken and 49 resets after the first. Flat timing in
modes ``shift`` and ``scan`` gave +799.4 ps of setup at SS and the hold of mode
``func``; the link hops and the array skew are in the table below. The power
breakdown's tables are those of the run record Power 1.4.

Against release 1.2
-------------------

The figures of release 1.2 are those of its release run (run record Release 1.2) and,
where that record gives none, of a rebuild of d27e472 in a clean clone (section
Rebuild of release 1.2). Release 1.3 has the tile and top of release 1.2.

Losses against release 1.2 come from sign-off's ``slack`` and ``clocks`` items, which
``signoff run ... --only slack,clocks`` gave on the rebuilt 1.2 layouts, and from ``make
flat-timing`` on them. The rebuild gave release 1.2's recorded figures to the tenth of
a picosecond (tile +24.6 and +8.9 ps, top +148.4 and +16.6 ps, flat +23.9, +28.2 and
+8.9 ps, hop +332.3 ps, skew 34.3 ps).

.. list-table:: Release 1.2 against release 1.4, ps of slack unless named
   :header-rows: 1

   * - figure
     - 1.2
     - 1.4
     - change
   * - tile setup, func, SS (worst of register and output paths)
     - +24.6
     - +17.8
     - -6.8 (A)
   * - tile output setup, func and shift, SS
     - +28.7
     - +17.8
     - -10.9 (A)
   * - tile register setup, func, SS
     - +24.6
     - +25.3
     - +0.7
   * - tile hold, func and shift, SS / FF
     - +28.1 / +8.9
     - +22.6 / +7.7
     - -5.5 / -1.2
   * - tile clock latency / skew / port skew at SS
     - 170.1 / 21.6 / 14.5 ps
     - 180.6 / 27.0 / 13.4 ps
     - +10.5 / +5.4 / -1.1 ps
   * - top setup, func, SS
     - +148.4
     - +145.6
     - -2.8
   * - top hold, func, SS / FF
     - +33.3 / +16.6
     - +44.8 / +17.8
     - +11.4 / +1.2
   * - top output setup, shift, SS (``rp_ack``)
     - +4,823.2
     - +4,796.7
     - -26.5 (C)
   * - flat, func: setup SS / setup FF / hold SS / hold FF
     - +23.9 / +298.8 / +28.2 / +8.9
     - +24.4 / +355.7 / +22.6 / +7.7
     - +0.5 / +56.9 / -5.6 / -1.2
   * - flat, shift and scan: setup SS / setup FF / hold SS / hold FF
     - +800.6 / +852.4 / +28.2 / +8.9
     - +799.4 / +851.7 / +22.6 / +7.7
     - -1.2 / -0.7 / -5.6 / -1.2
   * - ``scan_en``, mode scan: setup SS / setup FF / hold SS / hold FF
     - +5,995.4 / +6,455.6 / +64.4 / +24.3
     - +6,034.0 / +6,482.5 / +53.1 / +19.9
     - +38.6 / +26.9 / -11.3 (D) / -4.4
   * - link hops, func, worst setup SS / FF
     - +332.3 / +583.1
     - +286.9 / +568.4
     - -45.4 / -14.7 (B)
   * - link hops, shift, worst setup SS / FF
     - +9,423.3 / +9,674.1
     - +9,377.9 / +9,659.4
     - -45.4 / -14.7 (B)
   * - link hops, worst hold SS / FF
     - +114.9 / +52.4
     - +135.0 / +64.1
     - +20.1 / +11.7
   * - clock skew across the array, SS / FF
     - 34.3 / 24.9 ps
     - 34.5 / 24.4 ps
     - +0.2 / -0.5 ps
   * - IR drop, tile / top (sign-off)
     - 0.18% / 1.35%
     - 0.15% / 0.91%
     - lower
   * - IR maps at 1.25 times the load, VDD / VSS
     - 1.90% / 1.75%
     - 1.31% / 1.23%
     - lower
   * - SLVT share, tile / top
     - 2.9% / 4.7%
     - 3.4% / 4.9%
     - +0.5 / +0.2 points

Each loss of more than 10 ps has one of these causes:

A. The tile's clock tree now reaches the switch's link output registers later than the
   tile's mean latency, where in 1.2 it reached them earlier: sign-off's port skew item
   names ``u_switch.g_output[0].data_q[29]`` at 155.6 ps against a mean of 170.1 ps in
   1.2, and ``u_switch.g_output[2].data_q[21]`` at 193.9 ps against 180.6 ps in 1.4.
   The tree was built anew for the circular lines' entries and their gates, and the
   tile's output paths, which start at those registers and end at the port budget
   counted from the mean, lose the difference. The register-to-register setup did not
   lose (+24.6 to +25.3 ps).

B. The worst hop moved from ``u_tile_r1_c0`` into ``u_tile_r1_c1/west_in`` (+332.3 ps in
   1.2, +365.7 ps in 1.4) to ``u_tile_r0_c0`` into ``u_tile_r1_c0/south_in`` (+372.7 ps in
   1.2, +286.9 ps in 1.4). ``make flat-path FLAT_THROUGH='u_tile_r0_c0/*_out_*
   u_tile_r1_c0/south_in_*'`` on the flat timing files of both builds reports that hop's
   worst path at SS, and its parts add up to the loss of 85.8 ps: the launch clock at the
   source register 32.8 ps later (283.7 to 316.5 ps, cause A); the source tile's own part
   unchanged (91.7 and 91.9 ps); the top's part from the tile's output buffer to the last
   top cell 31.8 ps longer (225.0 to 256.8 ps), with six buffers and gates of the top's
   repair in place of five (two ``max_length`` buffers where 1.2 had one
   ``rebuffer``); a hold buffer of 35.4 ps that the destination tile's flow put ahead of
   its input buffer on that bit (``hold2617``), where 1.2 had none; 10.2 ps more in the
   destination tile's input buffer and switch logic, whose input buffer now drives 9.0
   fF against 5.3; and the capture clock 26.2 ps later (245.3 to 271.5 ps), which gives
   part of it back. The hop keeps 180 ps more than the 107 ps margin in its budget; at
   FF the worst hop loses 14.7 ps.

C. ``rp_ack`` in mode ``shift`` at SS: the top's repair put a buffer (``rebuffer441``,
   BUFx4f, 47.3 ps) between the ``rp_ack`` register and its three loads, where 1.2 drove
   them directly; ``make flat-path FLAT_MODE=shift FLAT_TO=rp_ack`` shows the port
   leaving 45.9 ps later at SS (251.7 to 297.6 ps), with 4.8 ns of slack left.

D. ``scan_en`` hold at SS, mode ``scan``: the worst end moved from spare flop
   ``spare_7_dff_0``, whose path held a hold buffer of 30.2 ps in 1.2, to
   ``spare_2_dff_0``, whose path has none, with its clock 16.4 ps later (291.4 to
   307.8 ps). The FF corner, which binds, lost 4.4 ps (+24.3 to +19.9 ps).

Hand-off
--------

``make handoff`` built the set of release 1.4 from the signed-off tile and top (32 files
with ``MANIFEST.sha256``; ``boiro_cgra/RELEASE`` reads "release 1.4, top from
boiro_cgra_full"; both spare maps list every spare free), and ``make handoff-read``
read it::

  pass: size 297.378 x 149.580 um (outline 297.378 x 149.58 um)
  pass: signal pins against RTL ports: 371 pins, missing 0 , extra 0 , other direction 0
  pass: four arrays placed 2x2 with a 20.0 um channel, 0 overlaps, die 634.756 x 339.160 um
  slow pass: 4 arrays linked in the scratch chip
  slow pass: ports without a timed path: 16, 0 of them not among scan_en, the resets and rp_rdata[31:19]
  fast pass: 4 arrays linked in the scratch chip
  out_valid       4 bits, clock to output latest  370.5, earliest  350.9   (slow)
  out_valid       4 bits, clock to output latest  208.5, earliest  197.8   (fast)

Each ``out_valid`` port now has its own register, so it leaves 370.5 ps after the
clock edge at the array's pin at SS, against 405.4 ps in release 1.1 and 538.3 ps in
releases 1.2 and 1.3. The other pin timing that the reading printed is that of the
integration notes, section Port timing, which names what moved against release 1.3.

CI
--

A trial of ``.ci/run`` on a clean clone of 55ea2bb, under ``env -i`` (so with ``HOME``
unset) and beside this release run, ended with exit 0 after 990 s (16 min 30 s). In a
clean clone there is no locked copy beside the project, so sign-off's ``lock`` check
was not applicable there; every other group passed. An earlier trial of 276cbca, whose
CI is the same, passed in 1,114 s beside the stopped release run, and one of cbf504b,
which adds only documents and ``make flat-path`` to 55ea2bb, in 1,101 s alone on the
machine.

Rebuild of release 1.2
----------------------

For the comparison above, d27e472 was cloned into an empty build folder and built by
``make abstract-tile final-tile views-tile final-cgra``; ``signoff run ... --only
parasitics`` and ``--only slack,clocks`` ran on both levels, and ``make flat-timing`` on
the result. No other check ran on it, and it is not a release run.

Not checked
-----------

- No chip was built or timed with the hand-off views of release 1.4. The reading loads,
  links, places and times them only as far as it prints.
- The known weaknesses of the README stay open.
