Own checks on bad inputs
========================

Each of the project's own checks was run once on an input made bad on purpose, and
failed as it should. The inputs were scratch copies outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - outcome
   * - flow check after placement (``check_flow.tcl``)
     - tile SDC with a false path from a register that does not exist, and the link
       output delays deleted
     - ``FAIL: 1 constraint objects that match nothing``, ``FAIL: 132 unconstrained
       endpoints``, exit 1
   * - flow check after placement
     - placed tile with one cell moved by 1 nm and its VDD pin disconnected
     - ``FAIL: legal placement of cells and macros``, ``FAIL: 1 supply pins off their
       supply net``, exit 1
   * - floorplan and scan check (``check_floorplan.tcl``)
     - tile settings with 65% utilization and signals up to M7
     - ``FAIL: flow utilization target 0.65``, ``FAIL: flow signal layers M2 to M7``,
       non-zero exit
   * - SLVT share (``count_slvt.py``)
     - the placed tile against a limit of 1%
     - ``FAIL boiro_tile: ... SLVT 2.9% against 1%``, exit 1
   * - scan shift (``scan_shift.py``, ``make scan-shift-tile``)
     - the tile's netlist with the scan enable of one scan flop in chain 0
       (``u_delay_line_0.g_stage[1].stage_data[27]``) tied low
     - the trace passes, the flush fails: ``FAIL: chain 0, length 778 not inverted:
       133 of 256 bits wrong``, ``SHIFT FAIL``, exit 1
   * - scan shift
     - a netlist path that does not exist
     - ``FAIL: missing build/own/bad/scan/nothing.v``, exit 1
   * - four-state reset (``four_state_tb.sv``, ``make four-state``)
     - the RTL with the reset of the egress lane data removed
     - ``rtl FAIL: X at clk edge E0 + 5: ... out_data 128 unknown bits``,
       ``FOUR-STATE FAIL: 1529 checks from the end of reset, 826 failures``, exit 2
       from make
   * - flat timing (``flat_timing.tcl``, ``make flat-timing``)
     - the top's SDC with the core clock at 700 ps in place of 909 ps
     - ``func SS FAIL: setup WNS -192.1 ps, TNS -218613.6 ps``, exit 2 from make
   * - flat timing
     - a tile SPEF path that does not exist
     - ``[ERROR STA-1640] cannot read nothing.spef``, the report ends without its
       count of failures, exit 1
   * - flat timing, mode ``scan``, the ``scan_en`` verdict
     - the top's SDC with a third file that sets 9,990 ps of maximum input delay on
       ``scan_en``
     - ``scan SS FAIL: scan_en to every scan flop and clock gate: setup slack -747.2
       ps``, the same at FF with -389.8 ps, exit 2 from make; modes ``func`` and
       ``shift``, which hold ``scan_en``, pass
   * - reading of the hand-off views (``read_handoff_placer.tcl``,
       ``read_handoff_timer.tcl``, ``make handoff-read``)
     - a copy of the top's hand-off views with pin ``rp_we`` taken out of the LEF and
       ``phase_strobe`` renamed in both Liberty files
     - ``FAIL: signal pins against RTL ports: 370 pins, missing 1 rp_we``, ``slow FAIL:
       view pins against RTL ports: 371 pins, missing 1 phase_strobe, extra 1
       phase_strobe_x``, ``slow FAIL: ports without a timed path: 17, 1 of them not
       among scan_en, the resets and rp_rdata[31:19]: phase_strobe``, the same at fast,
       exit 2 from make
   * - IR maps (``ir_maps.py``, ``make ir-maps``)
     - the hand-made case with the tile's worst VDD drop raised from 4 to 12 mV
     - ``VDD u_tile_r1_c3 S 11.25 15.00 26.25 4.17% ... over the limit``,
       ``FAIL: VDD worst drop 26.25 mV, 4.17% against 3.0%``, exit 1
   * - IR maps
     - the hand-made case with a voltage of ``n/a`` on one line of the top's VSS file
     - ``FAIL: ...VSS.voltage.csv:11: unparsed line``, exit 1
   * - IR maps
     - no tile sign-off run yet (no ``ir/VDD.voltage.csv``)
     - ``FAIL: missing .../boiro_tile_full/ir/VDD.voltage.csv``, exit 2 from make
   * - SLVT share of both levels (``make slvt``)
     - the top's netlist with every RVT cell renamed to SLVT
     - ``FAIL boiro_cgra: 5504 instances (L 1175, R 0, SL 4329), SLVT 78.7% against
       28%``, exit 1
   * - scan shift, clock of every chain flop (``make scan-shift-cgra``)
     - the top's netlist with the ``CLK`` pin of ``u_channel_r0_c0.cfg_data[7]$_DFF_P_``
       in chain 0 moved onto ``clknet_0_u_register_port__077_`` of the ``clk_rp`` tree
     - ``FAIL: chain 0, 1 of 3208 flops not on clk: u_channel_r0_c0.cfg_data[7]$_DFF_P_
       on clk_rp``, exit 1. The trace and the flush pass, because the testbench drives
       ``clk_rp`` from ``clk``.
   * - spare cells (``check_spares.py``, ``make check-spares-case``)
     - the hand-made case in ``tests/cases/spares`` with ``spare_0_nand_1`` B on a
       logic net, island 1 without its XOR, ``spare_0_dff_1`` clocked by the clock
       gate's output and one cell moved 19 um out, checked against the base's map and
       again against a map that has ``spare_0_buf_0`` used on nets it does not reach
     - ``FAIL: island contents: 1 of 2 islands complete, 1 wrong: island 1 lacks
       spare_1_xor (XOR2x1_ASAP7_75t_L)``, ``FAIL: free spare inputs on their island's
       tie net: 54 pins, 1 wrong: spare_0_nand_1 B on n_logic``, ``FAIL: free spare
       flops on a leaf of clk with no clock gate: 4 flops, 1 wrong: spare_0_dff_1 CLK
       behind clock gate u_gate.u_icg``, ``FAIL: map against DEF: 32 spares in the map,
       1 wrong: spare_1_xor in the map only``, ``FAIL: distance to the nearest complete
       island: 40 cells, largest 40.81 um against 10 um (u_logic), centre to centre,
       which overstates the distance, 1 wrong: u_logic at 40.81 um``, exit 1. With the
       second map the distance is not binding and ``FAIL: used spares on the map's
       nets: 1 used, 2 wrong: spare_0_buf_0 A on spare_0_tie_lo (map n_logic),
       spare_0_buf_0 Y on nothing (map n_eco)`` is added, exit 1. The base and its ECO
       pass, exit 0.
   * - four-state check of a register without reset (``make four-state-probe-case``)
     - the patched RTL of release 1.3 with the core reset's clear taken out of
       ``sequence_written``, which then stays unknown from power-up until the first
       write, with the bench watching that bit
     - ``FAIL: the probed register is unknown at clk edge E0 + 5`` and at each edge after
       it, then ``FOUR-STATE FAIL``. The target runs in ``make own-checks-eco`` and
       passes when it sees that failure; the patched RTL itself passes.

The placed tile of commit ffa5985 served as the good input in the first four
cases. The scan, four-state, flat timing and SLVT checks took the netlists of the
first whole sign-off run of the top and the tile's clock tree database as their
good inputs, and the IR maps the hand-made case in ``tests/cases/ir_maps``. The
``scan_en`` verdict and the reading of the hand-off views took the build of commit
f029d0b as their good input, the top rebuilt after ``scan_en`` was given the test
rate, and both passed on it.
