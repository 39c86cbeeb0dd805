Strobe hold ECO
===============

Release 1.3 holds strobes after a core reset until ``SEQUENCE`` is written, as a
metal-only ECO on the routed 1.2 top. The 1.2 RTL, model, bench and scripts are
unchanged, and ``make`` still builds both 1.2 databases. The change lives in
``eco/strobe_hold/``: patches of the RTL, the model and the bench, which ``make
eco-source`` applies to a copy in ``build/eco/strobe_hold/src/``, and the make stages of
the ECO. The figures below are from the whole sign-off run
``build/signoff/boiro_cgra_strobe_hold_full`` of the working build of commit a7511ba
(sign-off 1.6d, the ECO at 4 threads), which also recorded the ECO top's figures in
``runs/signoff.csv``, and from ``make own-checks-eco``.

What the ECO does
-----------------

The RTL patch adds ``sequence_written`` to the register port, a flip-flop without reset
that the core reset clears and a performed ``SEQUENCE`` write sets, and masks the strobe
register's ``D`` with it. Synthesized as the 1.2 top was (``make eco-synth``), the
patched top has 2,146 cells and 828 registers against 2,142 and 827.

``flow/scripts/eco_map.py`` (``make eco-plan``) simulates the 1.2 top's netlist and the
new one on 4,096 shared random words, a quarter of the lanes biased to zeros and a
quarter to ones so that wide decodes are reached, with ``scan_en`` at 0 and the scan
ports that the layout flow rewires left out. Two endpoints differ: the new register's
``D`` and the ``D`` of ``u_phase_sequencer.strobe``. From each it walks back through the
new netlist until it meets nets that the 1.2 netlist has, each proved equal, or
complementary, by exhaustive simulation of both cones over their sources (20 at most).
The inputs it found:

- the new register's ``QN``;
- ``north_reset``'s ``QN`` (1.2 nets ``_0732_`` and others; its complement ``_2434_``);
- the address decode of ``SEQUENCE`` (``u_register_port._087_``) and the write enable
  term (``_2436_``);
- the strobe register's own 1.2 ``D`` net (``net2736``), whose function the inputs
  decide, so the mask keeps its driver loaded.

A search over trees of the island's kinds gives each endpoint the tree with the fewest
gates and others that avoid its kinds, eight at most: three gates for the new
register's ``D`` and two for the strobe mask.

``flow/boiro_cgra/eco_strobe_hold.tcl`` (``make eco``) then works on the routed 1.2
database with sign-off's SS and FF parasitics of the 1.2 top:

- finds the 15 islands and their free cells by name and connection (a gate is free
  while its inputs are on its island's tie net and its output drives nothing);
- takes the spare flip-flop in the island nearest the strobe register that also has a
  tree for the bit's ``D`` free, ``spare_12_dff_0``, then the strobe mask's tree from the
  nearest island where one fits, again island 12;
- connects the leaves to the 1.2 nets of the wanted polarity nearest the island, moves
  the spare pins off the tie net and their outputs onto new nets
  (``strobe_hold_net_0`` to ``_4``), and the strobe register's ``D`` from ``net2736`` to
  the mask's output;
- estimates every net, reads sign-off's parasitics again for every net but the 11
  changed ones, and checks setup and hold of every path through a changed net at SS
  and FF in the flow's mode, with ``scan_en`` free, so that the functional and the
  shift paths are both timed: no path missed the hold margin of 10 ps, so no spare
  buffer was put in;
- writes the used spares with their nets and fails if a cell was added, removed, moved
  or resized.

``flow/scripts/eco_route.tcl`` reads the patched DEF in a scratch session, turns the
8,200 unchanged signal and clock nets into special wiring with their own shapes and
routes the 11 changed nets on M2 to M5, 108 um of global route; the router's first
pass leaves two violations and its second clears them. ``flow/scripts/splice_def.py`` puts their wiring into the patched DEF and
fails if any cell or any other net differs from the 1.2 top's DEF. ``eco_final.tcl``
writes the database and netlist and times the layout on its own extraction.

::

  register u_register_port.sequence_written$_DFF_P_: spare_12_dff_0 in island 12
  endpoint u_register_port.sequence_written$_DFF_P_ D: spare_12_tie_lo -> strobe_hold_net_2, gates from island 12: nor {L4:neg {and {R7:pos {aoi {L4:neg L4:neg L5:pos L6:pos}}}}}
  endpoint u_phase_sequencer.strobe$_DFF_P_ D: net2736 -> strobe_hold_net_4, gates from island 12: nor {R0:pos {inv L3:pos}}
  nets held as special wiring: 8200; nets to route: 11
  cells: 54549, none added, removed, moved or resized
  nets: 8211, 11 changed and routed anew, the rest as in build/boiro_cgra/final.def

The first connection took the flip-flop, the AOI, the AND and one NOR from island 12
and then found no second NOR there for the strobe mask, whose single tree needed two.
It took them from island 11, 62 um west, and the strobe path had +160.2 ps of setup at
SS on the layout's extraction. With several trees for each endpoint the mask became an
inverter and a NOR of island 12, and the path has +245.8 ps.

The used spares, from ``handoff/boiro_cgra_strobe_hold.spares``::

  12 spare_12_and AND2x2_ASAP7_75t_L 149.796 144.180 N used A=spare_12_dff_0_scan_q,B=strobe_hold_net_0,Y=strobe_hold_net_1
  12 spare_12_aoi AOI22x1_ASAP7_75t_L 148.392 144.180 N used A1=_2434_,A2=_2434_,B1=u_register_port._087_,B2=_2436_,Y=strobe_hold_net_0
  12 spare_12_dff_0 SDFHx1_ASAP7_75t_L 144.450 143.910 FS used CLK=clknet_leaf_22_clk,D=strobe_hold_net_2,QN=spare_12_dff_0_scan_q,SE=net2091,SI=net2981
  12 spare_12_inv_0 INVx1_ASAP7_75t_L 149.634 144.180 FN used A=net2736,Y=strobe_hold_net_3
  12 spare_12_nor_0 NOR2x1_ASAP7_75t_L 148.068 144.180 N used A=_2434_,B=strobe_hold_net_1,Y=strobe_hold_net_2
  12 spare_12_nor_1 NOR2x1_ASAP7_75t_L 147.528 144.180 N used A=spare_12_dff_0_scan_q,B=strobe_hold_net_3,Y=strobe_hold_net_4

Timing of the changed nets on the layout's extraction (``final_timing.rpt``, ps)::

  net net2736                           slow max   245.8  slow min   152.9  fast min    51.8
  net strobe_hold_net_4                 slow max   245.8  slow min    81.8  fast min    35.8
  net strobe_hold_net_2                 slow max   485.1  slow min    91.8  fast min    42.2
  net spare_12_dff_0_scan_q             slow max   717.2  slow min    81.8  fast min    35.8

Frozen and goals
----------------

The ``[frozen]`` table starts from the routed 1.2 top (``build/boiro_cgra/final.def``)
and keeps ports, pins, pin order, outline, placement, base layers and clock tree, and
the layers V5 to V9: the change's nets are short and lie in the north strip, and M6 and
M7 carry the link wires and the clock trunks. The bound on rerouted nets, 24, was set
before the first run at about twice an estimate of 12.

::

  PASS  frozen       16 of 16 items passed
  frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree, layer/V5 to layer/V9: 0 changes
  goals cells_added pass 0 (at most 0)
  goals cells_removed pass 0 (at most 0)
  goals cells_resized pass 0 (at most 0)
  goals cells_moved pass 0 (at most 0)
  goals nets_rerouted pass 11 (at most 24)
  equiv: 843 of 843 registers' next states proved equal to the synthesised netlist
  rtl: 843 of 843 registers' next states proved equal to the RTL

The first whole run failed only ``record``, since ``runs/signoff.csv`` had no row for
the new configuration. The second ran with ``--record``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 top
     - ECO top
     - source
   * - setup at SS, ``func``
     - +148.4 ps
     - +148.2 ps
     - sign-off ``slack``
   * - hold at FF / SS
     - +16.6 / +33.3 ps
     - +16.7 / +33.3 ps
     - sign-off ``slack``
   * - flat setup / hold at SS / hold at FF
     - +23.9 / +28.2 / +8.9 ps
     - +23.9 / +28.2 / +8.9 ps
     - ``make flat-timing``
   * - link hops, setup / hold
     - +332.3 / +52.4 ps
     - +332.3 / +52.4 ps
     - ``make flat-timing``
   * - array skew at SS / FF
     - 34.3 / 24.9 ps
     - 34.3 / 24.9 ps
     - ``make flat-timing``
   * - ``scan_en``, setup at SS / hold at FF
     - +5,995.4 / +24.3 ps
     - +5,995.4 / +24.3 ps
     - ``make flat-timing``, mode ``scan``
   * - port skew at SS, ``clk``
     - 17.0 ps
     - 17.0 ps
     - sign-off ``clocks``
   * - power in the peak window
     - 80.49 mW
     - 80.49 mW
     - sign-off ``power``
   * - IR drop at 1.25x with the tile
     - VDD 1.90%, VSS 1.75%
     - VDD 1.90%, VSS 1.75%
     - ``make ir-maps``
   * - placed cells, logic cells, registers
     - 7,116, 2,118, 827
     - 7,116, 2,122, 828
     - sign-off ``placement``, ``size``
   * - wire length, vias
     - 111,030 um, 61,977
     - 111,082 um, 62,025
     - sign-off ``routing``
   * - SLVT share of the top
     - 4.7%
     - 4.7%
     - ``make slvt``
   * - free spares of the top
     - 240 in 15 complete islands
     - 234, island 12 with 6 used
     - ``make check-spares``

The sign-off counts the used spares as logic cells and the flip-flop as a register,
hence the four cells and one register more with no cell added.

Own checks on the ECO top
-------------------------

``make own-checks-eco`` runs the project's checks on the ECO top beside the 1.2 tile::

  SHIFT PASS: scan shift, 3504 cycles at 100 MHz
  rtl FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  synth FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  last FOUR-STATE PASS: 2777 checks from the end of reset, 0 failures, 814 words out, 2442 words on tile links
  func SS pass: setup WNS 23.9 ps, TNS 0.0 ps
  func SS pass: hold WNS 28.2 ps, TNS 0.0 ps
  func FF pass: hold WNS 8.9 ps, TNS 0.0 ps
  pass: VDD worst drop 11.99 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.03 mV, 1.75% against 3.0%
  pass boiro_cgra: 7116 instances (L 1780, R 5005, SL 331), SLVT 4.7% against 28%
  pass: used spares on the map's nets: 6 used
  spares boiro_cgra: 15 islands, 15 complete, 240 cells, 6 used, largest distance 37.91 um (rebuffer1180)
  pass: four-state probe case, the bit without its clear fails at E0 + 5

The four-state runs watch the new bit from ``E0 + 5`` on: the RTL's
``sequence_written``, the synthesized register and ``spare_12_dff_0``'s ``QN`` in the
final netlist. The bit has no reset, so nothing but the clear term makes it known.
``make four-state-probe-case`` takes the clear term out of a copy of the patched RTL
and sees the run fail at ``E0 + 5``. The used flip-flop keeps its place in its chain,
so every chain keeps its 1.2 length and inversion. The spare check holds the six used
spares to the map's nets and, with spares used, reports the largest distance to a free
spare of each kind instead of binding the 40 um rule: 76.2 um to a free NOR, 76.4 um
to a free AND and 76.0 um to a free AOI, from cells of the north strip near island 12,
which has none of those left; 40.4 to 43.6 um for the other kinds.

Bench
-----

The bench patch keeps the bit in the bench's own model of the sequencer and writes
``SEQUENCE`` ahead of the first strobe after each reset in every run that relied on the
reset value (finding S1): ``passthrough``, ``egress_enable``, ``accumulate``,
``collisions`` and ``resets``. ``workload``, ``delays`` and ``register_map`` wrote it
before any strobe already, and ``random`` judges its held strobes against the model.
The new checks sit in ``first_cycle``, ``collisions``, ``register_map`` and
``resets``, so the bench still holds twelve runs. On the patched top all twelve pass,
``passthrough`` with ``lost_samples`` 0; coverage is 322 of 322 lines and 78 of 78
branches; mutants 30 of 30 and 20 of 20, four of them in the new logic, all caught by
``first_cycle``. On the 1.2 RTL with only the bench and model patches the bench fails in
``resets``, ``first_cycle``, ``collisions`` and both ``register_map`` runs.

Writing the bench found that the core reset's first edge performs no access: the RTL
never performed or acknowledged an access there, while the specification and the
interface document said that it did. The 1.2 bench accepted either outcome at that
edge and, because its edge count resumed one edge late, checked the edge before it.
The documents now give the RTL's behaviour; the RTL is unchanged.

Not checked
-----------

- The ECO was not repeated from a 1.2 database other than this build's; the clean clone
  of the release rebuilds it and repeats every figure.
- The hold repair with spare buffers did not act, since no path missed; it was not
  seen to insert a buffer on this design.
- The mapper's leaves rest on exhaustive simulation of cones with up to 20 sources and
  its trees on truth tables; what the layout holds is proved by sign-off's ``equiv``
  and ``rtl`` checks, not by the mapper.
