Lane status ECO
===============

Release 1.1 adds ``LANE_STATUS`` (``0x0003``) to the register port as a functional ECO
on the routed 1.0 top. The 1.0 RTL, model, bench and scripts are unchanged, and
``make`` still builds both 1.0 databases. The change lives in ``eco/lane_status/``:
patches of the RTL, the model and the bench, which ``make eco-source`` applies to a copy
in ``build/eco/lane_status/src/``, and the make stages of the ECO. The figures below are
from the whole sign-off run ``build/signoff/boiro_cgra_lane_status_full`` of commit
267329f's build (sign-off 1.6d, the ECO at 4 threads) and ``make own-checks-eco``.

What the ECO does
-----------------

The patched top is synthesized as the 1.0 top was (``make eco-synth``). The new module
``cgra_lane_status`` carries a ``keep_hierarchy`` attribute, so its 49 cells (8 flops
and 41 gates) and its read term stand apart in the netlist, 2,134 cells in all against
2,068 for 1.0.

``flow/scripts/eco_cones.py`` takes from that netlist the module's cells and the logic
in front of them, back to registers and input ports that the 1.0 netlist has: 84 cells,
35 of them copied in front of the module (address decode, write enable, inverters of
the source registers' outputs). It ends at 36 boundary nets: the outputs of
``access_address``, ``access_data[3:0]`` and ``[11:8]``, ``access_write``,
``access_active``, ``north_reset``, the four ingress ``lane_valid`` and the four egress
``out_valid`` registers, and ``clk``. Each of the module's eight output nets enters one
read data register (``read_data[3:0]`` and ``[11:8]``), which becomes a merge.

``flow/boiro_cgra/eco_lane_status.tcl`` (``make eco``) then works on the routed 1.0
database with sign-off's SS and FF parasitics:

- creates the 84 cells, the eight flops as ``SDFHx1`` scan flops, and puts a new
  ``OR2x2`` in front of each read data register's D input (8 merges), so that no 1.0
  cell is removed or left unread;
- places the new cells at the register port, and gives each of the eight boundary nets
  whose driver lies more than 20 um away (the ``lane_valid`` and ``out_valid``
  registers, 194 to 206 um from the module) a buffer of its own at the driver;
- hangs the eight flops on ``clknet_leaf_20_clk``, the nearest of the 20 ``clk``
  leaves below no clock gate, leaving out ``clknet_leaf_7_clk``, the leaf of
  ``u_access_gate``;
- stitches them in front of ``u_phase_sequencer.strobe``, in chain 7;
- clears fill around the new cells (701 fill cells), legalizes them with every 1.0
  cell FIRM, and repairs design, setup and hold on new cells and nets only, at SS and
  FF with the flow's 20 ps hold margin (11 repair buffers, 7 hold buffers);
- routes the new nets and the 1.0 nets that gained or lost a pin (164 nets, 46 of them
  1.0 nets) with no router violation, refills the gaps and writes the database, DEF and
  netlist; ``make eco-gds`` streams the GDS with the tile's GDS merged in.

The script fails if a 1.0 cell ends elsewhere. On its first run, ``repair_design``
moved 237 1.0 cells while it legalized its own buffers, although they were
``dont_touch``, and 100 buffers then went onto the long nets; the 1.0 cells are now FIRM
from the first repair to the last legalization. The first sign-off then found 25 nets
of the new flops without parasitics: their names held plain brackets, which the timer
read as bus bits. They are now escaped as the database holds the 1.0 names.

Frozen and goals
----------------

::

  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 8 changes
  frozen figures: cells_added=118 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=169
  goals cells_added pass 118 (at most 160)
  goals cells_moved pass 0 (at most 0)
  goals cells_removed pass 0 (at most 0)
  goals nets_rerouted pass 169 (at most 260)
  SIGNOFF PASS boiro_cgra_lane_status: 30 passed; not applicable: antenna, rebuilt, faults, record

The bounds were set before the first run, at about twice an estimate of 80 cells and
130 nets. The 118 cells are the 84 from the netlist, 8 merges, 8 boundary buffers, 11
repair buffers and 7 hold buffers. Fill cells are not counted by ``frozen``. The
``[frozen]`` table keeps ports, pins, pin order, outline, placement and clock tree of
the routed 1.0 top, with the eight new flops under ``except`` as new clock sinks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 top
     - ECO top
     - source
   * - setup at SS, ``func``
     - +137.6 ps
     - +137.5 ps
     - sign-off ``slack``
   * - hold at FF / SS
     - +12.2 / +21.7 ps
     - +11.7 / +20.6 ps
     - sign-off ``slack`` (``scan_in[5]`` to ``access_data[4]``, both)
   * - flat hold at SS / FF
     - +1.8 / +2.6 ps
     - +1.3 / +2.4 ps
     - ``make flat-timing``
   * - flat setup at SS, link hops
     - +26.0 ps, +349.0 ps
     - +26.0 ps, +349.0 ps
     - ``make flat-timing``
   * - array skew at SS / FF
     - 53.9 / 32.0 ps
     - 53.9 / 32.0 ps
     - ``make flat-timing``
   * - top's register insertion at SS
     - 304.3 to 346.0 ps, 745 registers
     - 304.5 to 346.0 ps, 753 registers
     - ``make flat-timing``
   * - port skew at SS, ``clk``
     - 22.2 ps
     - 22.0 ps
     - sign-off ``clocks``
   * - power in the peak window
     - 79.73 mW
     - 79.75 mW
     - sign-off ``power``
   * - IR drop, top / at 1.25x with the tile
     - 1.333% / VDD 1.90%, VSS 1.77%
     - 1.333% / VDD 1.90%, VSS 1.77%
     - sign-off ``ir``; ``make ir-maps``
   * - top's own cells, cell area
     - 6,574, 750.5 um2
     - 6,692, 762.7 um2
     - sign-off ``placement``
   * - SLVT share of the top
     - 5.5%
     - 5.6%
     - ``make slvt``
   * - scan chain 7
     - 3,208, not inverted
     - 3,216, not inverted
     - ``make scan-shift-cgra``

The worst new path has +257.7 ps of setup at SS on the ECO's global-route estimate,
from ``access_address[9]`` through the address decode into
``ingress_seen[3]``. Flat hold at SS lost 0.5 ps on the path that was already the
worst, from ``scan_in[5]`` into ``access_data[4]``'s scan pin behind ``u_access_gate``.
The ECO put no sink on that gate's leaf, and the path's cells are unchanged. The loss
was not traced further and is taken to come from the extraction of the wires routed
beside it.

Own checks on the ECO top
-------------------------

``make own-checks-eco`` runs the project's checks on the ECO top beside the 1.0 tile::

  pass: trace of chain 7: 3216 elements to scan_out[7], not inverted
  pass: chain 7, 256 bits out after exactly 3216 cycles, not inverted
  SHIFT PASS: scan shift, 3472 cycles at 100 MHz
  rtl, synth and last FOUR-STATE PASS: 1529 checks from the end of reset, 0 failures
  func SS pass: hold WNS 1.3 ps, TNS 0.0 ps
  func FF pass: hold WNS 2.4 ps, TNS 0.0 ps
  scan FF pass: scan_en to every scan flop and clock gate: setup slack 6419.1 ps, hold slack 20.6 ps
  pass: VDD worst drop 12.00 mV, 1.90% against 3.0%
  pass: VSS worst drop 11.14 mV, 1.77% against 3.0%
  pass boiro_cgra: 6692 instances (L 1467, R 4853, SL 372), SLVT 5.6% against 28%

CI
--

``make ci`` applies the patches, resynthesizes the patched top and runs the ECO
configuration's function group and ``--early`` on that netlist, besides the 1.0
checks. A trial of ``.ci/run`` on a clean clone of 22e5e1f, with an empty environment
and a home folder that does not exist, passed in 16 min 55 s::

  signoff run signoff/boiro_cgra_lane_status.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_eco_function
  PASS  bench        16 of 16 items passed, 151 s
  PASS  coverage     3 of 3 items passed, 160 s
  PASS  mutants      2 of 2 items passed, 425 s
  signoff run signoff/boiro_cgra_lane_status.toml --early build/eco/lane_status/synth/boiro_cgra.v -D tile_views=build/boiro_tile -j 8 --out build/signoff/ci_eco_early
  PASS  exceptions   3 of 3 items passed, 17 s
  PASS  constrained  19 of 19 items passed, 17 s
  PASS  sdc          21 of 21 items passed, 18 s

The bench's new checks sit in its existing runs ``register_map``, ``collisions``,
``resets`` and ``first_cycle``, so it still holds twelve. Coverage is 320 of 320 lines
and 78 of 78 branches. The mutant draw put one mutant into ``cgra_lane_status``
(``status_write`` held at 1), which ``collisions`` caught.

Not checked
-----------

- The ECO was not repeated from a 1.0 database other than this build's; the clean
  clone of the release rebuilds it and repeats every figure.
- The four-state run does not read ``LANE_STATUS``; the bench and gate simulation do.
- The mutant draw reaches the new module with one mutant. Further faulty copies of the
  module were run once by hand against the bench while it was written, outside the
  repository; they are not kept, so they count for nothing here.
- The scan flush checks length and inversion of chain 7, not which clock each new flop
  takes. The clock of each is in ``build/eco/lane_status/eco.rpt``.
