First bench, coverage and mutant runs
=====================================

The sign-off command's function checks ran at both levels on commit 37a0264
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 8``).
The tile is tested where it stands (``dut.u_tile_r0_c0``) by the same bench.

.. list-table::
   :header-rows: 1

   * - check
     - ``boiro_cgra``
     - ``boiro_tile``
   * - bench, twelve runs
     - pass
     - pass
   * - lines covered
     - 100% (306 of 306)
     - 100%
   * - branches covered
     - 100% (70 of 70)
     - 100%
   * - mutants, all modules
     - 30 of 30
     - 30 of 30, with one survivor redrawn past
   * - mutants, control logic
     - 18 of 20
     - passed
   * - time of the run
     - about 10 minutes
     - about 6 minutes

The workload run prints::

  FIGURE peak_start_ns 1752.098
  FIGURE peak_end_ns 3613.729
  FIGURE macs_per_cycle 32.000
  FIGURE samples_in_per_cycle 4.000
  FIGURE samples_out_per_cycle 4.000

Survivors
---------

Three mutants survived. Each inverts the value that a register takes in reset.

* At the top, ``u_tile_r1_c3.u_pe_1.stage3_valid`` set in reset makes the PE add one
  stale term from before the reset into its cleared accumulator. The bench had no run
  that accumulates with ``continue`` set in the first phase after a reset, where the
  stale term would stay in the sum.
* At the top, ``u_tile_r1_c2.u_context.cfg_write_q`` set in reset makes the tile
  repeat, at the first edge after the reset, the last configuration write it took
  before it. The bench never left unwritten, after a reset, the word that the tile
  had last taken before it.
* At the tile, bit 6 of ``u_context.active_switch`` set in reset makes the south
  output of ``u_tile_r0_c0`` take its north input until the first swap. That output
  reaches only ``u_tile_r1_c0``, whose context is idle until the same swap replaces
  both, so no input sequence at the top's ports shows it. It stays a listed survivor.
  (That reason was false: the word that the output loads at the swap edge leaves on an
  egress lane; run record First swap after reset.)

The resets run was extended for the first two. It now leaves unwritten, after a
reset, the route word that each column took last before it, and accumulates with
``continue`` set in the first phase after a reset in mid-traffic, at shift 0 with
small operands so that any stale term changes the result. Both mutants then fail
that run::

  MISMATCH ... edge 8973 lane 3: out_valid dut 1 model 0, out_data dut 4f35b8ba model 00000000
  MISMATCH ... edge 8640 lane 3: ... out_data dut 000c7fff model 000cfff0

.. list-table::
   :header-rows: 1

   * - top-level mutants
     - before
     - after
   * - all modules
     - 30 of 30
     - 30 of 30
   * - control logic
     - 18 of 20
     - 20 of 20
   * - twelve runs together
     - 4.0 s
     - 4.3 s
