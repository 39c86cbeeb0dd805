First swap after reset: the locked bench at both levels
=======================================================

The locked testbench gained a case in run ``first_cycle`` (commit 367ce5f, the file
equal to the locked copy). This record gives the sign-off runs on it. Nothing in
``rtl/``, ``model/``, ``constraints/``, ``flow/`` or ``signoff/`` changed, so the
layouts are those of release 1.7.

The case and the mutant it answers
----------------------------------

Every active context is zero after a reset and selects idle on every output
(specification, section Configuration store). Before its first core reset, run
``first_cycle`` now loads shadow 0 with a route from each of ``u_tile_r0_c0``'s four
link outputs to an egress lane while that tile stays idle, streams lanes 0 and 1 at
every edge, enables every egress lane, requires all of them to stay silent, and gives
one strobe.

The first bench runs (run record First bench, coverage and mutant runs) and releases
1.2 to 1.7 listed one tile mutant as a survivor that no input sequence at the top's
ports could show: bit 6 of the active context's reset value in ``tile_context``
(``active_switch`` resets to 0x000040), which sets the south output of
``u_tile_r0_c0`` to its north input until the first swap. That reason was false. The
output register loads under its reset select at the swap edge, ``u_tile_r1_c0``
reads the word under its new context, and the word leaves the array on an egress
lane. In the tile's mutant run of this record the mutant is drawn (number 21,
``rtl/tile/tile_context.sv`` line 159, bit 6 of the constant) and caught in run
``first_cycle``; its log ends in ``BENCH FAIL`` after lines such as::

  MISMATCH 336.532 ns edge 404 lane 3: out_valid dut 1 model 0, out_data dut c057c00a model 00000000
  ERROR 336.532 ns: egress lane 3 must stay silent: valid 1 word c057c00a at edge 404

Runs
----

All on this machine, with an empty build folder at the start: the function runs at
367ce5f, the rest on the two commits after it (743082e, fa8212c), which change
documents alone:

- ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 5`` at
  both levels side by side (``build/signoff/fn_tile``, ``fn_cgra``), beside the layout
  build;
- ``make final-tile views-tile`` and ``make final-cgra``, which rebuilt both layouts
  from the committed files (tile about 4 minutes, top about 8);
- ``signoff run signoff/boiro_tile.toml --only gatesim -j 6``
  (``build/signoff/fn_tile_gatesim``);
- ``make signoff``: the whole sign-off of the tile and the top and the own checks, in
  about 39 minutes (``build/signoff/boiro_tile_full``, ``boiro_cgra_full``).

.. list-table::
   :header-rows: 1

   * - check
     - ``boiro_tile``
     - ``boiro_cgra``
   * - ``lock``
     - pass, 5 of 5 files equal to the locked copies
     - pass
   * - ``bench``, twelve runs
     - pass (through ``dut.u_tile_r0_c0`` and the seven other tiles)
     - pass
   * - ``coverage``
     - lines 216 of 216, branches 53 of 53
     - lines 355 of 355, branches 91 of 91
   * - ``mutants``, all logic
     - 30 of 30 caught; 1 set aside by the command's rule and redrawn (number 29)
     - 30 of 30 caught; 1 proved equivalent, 1 set aside and redrawn (number 7)
   * - ``mutants``, control logic
     - 20 of 20 caught; 1 proved equivalent
     - 20 of 20 caught; 1 proved equivalent, 1 set aside and redrawn (number 107)
   * - ``gatesim``
     - 24 of 24 (twelve runs on the synthesized and the final netlist, from three
       random starts and all ones)
     - 24 of 24
   * - whole sign-off, ``make signoff``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed

The function runs took 522 s (tile) and 715 s (top) side by side; in the whole run the
mutant checks took 884 s and 1,352 s.

The command gives its rule for the three mutants it set aside (a mutant whose only
effect is on a RAM's idle pins, unused reads, the order of words or scan mode) and
draws another in their place; they were not proved: tile 29 (``tile_pe.sv`` line 105,
``stage1_valid`` stuck at 1 in the first multiplier's ``load_partial``), top 7 (a
clock gate's test enable stuck at 1) and top 107 (``in_valid`` stuck at 1 in a delay
line entry's gate enable).

The record check passed at both levels (22 and 23 items), and the layouts rebuilt to
the release 1.7 figures: tile setup +26.1 ps and hold +8.8 ps, wire 66,933.7 um, power
7.300 mW; top setup +151.3 ps and hold +16.3 ps, wire 103,335.9 um, power 62.603 mW.
The own checks passed. ``bench_cycles`` stays 4,168 (the workload run), with 1,657 to
16,160 over the runs.

CI trial
--------

``.ci/run`` on a clean clone of fa8212c, beside the locked files, under ``env -i`` with
only ``PATH`` set, passed in 558 s (9 min 18 s) with nothing else running: function
checks at both levels (tile mutants 423 s, top 556 s), the tile's placement and its
checks, the early sign-off of both levels and the co-simulation with its cases.

Release commits and the lock
----------------------------

``signoff lock`` in a clone of each release commit, beside the locked files as they
now stand, finds ``tb/boiro_cgra_tb.sv`` changed at every release commit: alone at
050f6fa, c97362a, 6c1a949 and 55ea2bb; with ``model/boiro_model.sv`` at 3e4b16b and
d27e472; and with ``tb/boiro_tb_pkg.sv`` as well at 22e5e1f and f83418b.

Not run
-------

No ``--release`` sign-off, hand-off or hand-off reading was run on this commit; no
layout setting changed, and no ECO was needed.
