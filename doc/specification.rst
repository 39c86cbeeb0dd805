Boiro-CGRA specification
========================

Boiro-CGRA is a 2x4 torus of identical tiles that processes complex samples at
1.2 GHz in ASAP7, and at 1.1 GHz in the mission's grade. Each tile holds a word switch, four operand delay lines, two
processing elements (PEs) and a configuration store. The top level holds the west
ingress, the east egress, a register port on its own clock, the context loader and
the phase sequencer. There are no macros, so every store is built from flip-flops.

The tile is hardened once as ``boiro_tile`` and placed eight times. The top level is
``boiro_cgra``. The ports and registers that a user of the block sees, and the outcome
wherever two requests can meet, are given in the interface document. This document
gives the function, the timing in cycles, the floorplan and the budgets.

Words
-----

A word is one complex sample of 32 bits. I is bits 31:16 and Q is bits 15:0, each a
16-bit two's complement number. Every link carries a word and a valid bit.

While a valid bit is low the word beside it carries no sample. Inside the array such
a word is never used. At the egress port the data holds the lane's last valid word,
as given in the interface document.

Tile
----

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - copies
     - function
   * - word switch
     - ``tile_switch``
     - 1
     - eight registered outputs, each selecting one of six sources or idle
   * - delay line
     - ``tile_delay_line``
     - 4
     - delays one PE operand by 0 to ``DELAY_DEPTH`` cycles
   * - processing element
     - ``tile_pe``
     - 2
     - two products, sum or difference, 40-bit accumulate, shift, round, saturate
   * - multiplier
     - ``pe_multiplier``
     - 4
     - one signed 16x16 product in carry-save form, two stages
   * - configuration store
     - ``tile_context``
     - 1
     - active context and three shadows

Switch
~~~~~~

The switch has eight outputs, each a registered word and valid bit. Outputs 0 to 3 are
the link outputs (north, east, south, west). Outputs 4 to 7 are the PE operands (PE 0
operand a, PE 0 operand b, PE 1 operand a, PE 1 operand b). Each output takes its source
from the active context, one of the codes below.

.. list-table::
   :header-rows: 1

   * - code
     - source
   * - 0
     - idle
   * - 1
     - north link input
   * - 2
     - east link input
   * - 3
     - south link input
   * - 4
     - west link input
   * - 5
     - PE pair word: I is PE 0's result, Q is PE 1's result
   * - 6
     - swapped pair word: I is PE 1's result, Q is PE 0's result
   * - 7
     - idle

At every edge each output register loads the valid bit of its source (0 for idle).
Its word is loaded only when that valid bit is 1, and holds otherwise. The valid bit
of both pair words is the OR of the two PEs' result valid bits. A link output that
selects its own link input (north output from north input) is allowed.

The pair word lets one complex MAC result leave the tile as one word: PE 0 computes
the real part and PE 1 the imaginary part. The swapped pair word puts PE 1's result in
I, which serves when the two PEs compute independent real results.

Delay lines
~~~~~~~~~~~

Each PE operand output of the switch feeds a delay line, which gives the PE operand
register the word and valid bit that the switch's operand register held ``d`` cycles
earlier, where ``d`` is the delay of the active context. For ``d = 0`` the line passes
the switch's operand register straight through. A word that the switch loads at edge
``t`` therefore enters the PE operand register at edge ``t + 1 + d``. A delay above
``DELAY_DEPTH`` acts as ``DELAY_DEPTH``.

A swap changes ``d`` for the next load and moves no word. When ``d`` grows, the words
between the two taps are loaded again. When it shrinks, they are skipped.

A line holds ``DELAY_DEPTH`` data entries of one word, used as a circular buffer, so
that a word is written once and read once. A write pointer, shared by the four lines,
advances at every edge. At each edge a line writes the switch's operand word into the
entry at the write pointer if its valid bit is 1, and only that entry's clock gate
opens. The valid bits are a one-bit chain of ``DELAY_DEPTH`` stages, clocked at every
edge, because a valid bit kept with its word would read as valid again one pass of the
write pointer later. The output word comes from the entry at the line's read pointer,
a register loaded at every edge from the write pointer and the delay that governs the
next cycle. The configuration store provides that delay (the active context register's
next value), so a swap moves the tap on the same edge as it loads the active context.

While a line's output valid bit is low, its word is not defined: it can be any word
that the line held before. The PE loads no operand while either valid bit is low
(section Processing element), so the undefined word never reaches a register or a port.

``DELAY_DEPTH`` is a parameter of ``boiro_tile`` with its default set in the RTL, since
a hardened block is instantiated without overrides. Its value is chosen in section
Size.

Processing element
~~~~~~~~~~~~~~~~~~

A PE takes two operand words, a and b, and forms two products or two halves from them.
A PE word is valid when both operands are valid.

.. list-table::
   :header-rows: 1

   * - multiply
     - pair
     - first
     - second
   * - 1
     - 0
     - a.I x b.I
     - a.Q x b.Q
   * - 1
     - 1
     - a.I x b.Q
     - a.Q x b.I
   * - 0
     - 0
     - a.I
     - b.I
   * - 0
     - 1
     - a.Q
     - b.Q

The term is first plus second, or first minus second when ``subtract`` is set, as a
signed number extended to 40 bits. A complex multiply uses PE 0 with multiply, pair 0
and subtract (II minus QQ), and PE 1 with multiply, pair 1 and add (IQ plus QI).

The accumulator is 40 bits in two's complement. With ``accumulate`` clear it loads the
term. With ``accumulate`` set it adds the term, except for the first word of a phase
(below), whose term it loads, unless ``continue`` is also set. An invalid word leaves the
accumulator unchanged, except that the first word of a phase clears it when
``accumulate`` is set and ``continue`` is clear.

The output stage shifts the accumulator right arithmetically by ``shift`` (0 to 31),
rounds half up (it adds 2 to the power ``shift - 1`` before the shift when ``shift`` is
not 0), and saturates to 16 bits (-32768 to 32767). The rounding add is wide enough
never to wrap. The result register loads this value when the word is valid and holds
otherwise. Its valid bit follows the word's valid bit at every edge. The result and the
accumulator are 0 after reset.

The pipeline has five registers. Each word takes its PE settings from the context that
is active when it enters the operand register, and keeps them to the result register.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - operand
     - a, b, valid and the PE settings
   * - 2
     - multiplier stage 1
     - partial products, first compression
   * - 3
     - multiplier stage 2
     - both products in carry-save form
   * - 4
     - accumulator
     - term formed and added in one 40-bit carry-propagate add
   * - 5
     - result
     - shift, round, saturate

A word valid in the operand register at edge ``t`` updates the accumulator at edge
``t + 3`` and the result register at edge ``t + 4``. The switch can select that result
at edge ``t + 5``. The accumulator feedback is the only loop.

Longest accumulation
~~~~~~~~~~~~~~~~~~~~

The largest term is 2^31 (IQ plus QI with every component at -32768), and the most
negative is -2^31 + 2^15. 255 terms of any operands cannot wrap: their largest sum is
2^39 - 2^31. 256 terms of 2^31 reach 2^39, which wraps to -2^39, so a full-scale
result comes out with the wrong sign (-32768 for any shift of 24 or less). A phase that
accumulates full-scale operands must therefore add at most 255 terms.

Configuration store
~~~~~~~~~~~~~~~~~~~

The store holds the active context and shadows 0, 1 and 2. A context is three words,
whose fields are given in the interface document. The configuration port writes one
word of one shadow. A swap copies one shadow into the active context. Shadow code 3
names no shadow: writes and swaps that name it are ignored. All contexts are zero after
reset, which selects idle on every output.

The tile registers ``cfg_*`` and ``ctx_*`` at its input. A write or swap presented at
the tile's pins before edge ``e`` is registered at ``e`` and takes effect at ``e + 1``.
When a write and a swap name the same shadow at the same edge, the active context
receives the shadow's old contents and the shadow then holds the new word.

Swap
~~~~

A swap that reaches the active context at edge ``s`` makes the new context govern every
register load from edge ``s + 1`` on: the switch's selects, the delay taps and the PE
settings of the word entering the operand register at ``s + 1``. That word is the first
word of the new phase. Words already inside the PE pipeline finish with their own
settings, so a swap neither stalls the PEs nor puts a bubble into them, and 32 MACs per
cycle hold across swaps.

Top level
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
   * - ingress
     - ``cgra_ingress``
     - ``u_ingress``
   * - egress
     - ``cgra_egress``
     - ``u_egress``
   * - register port
     - ``cgra_register_port``
     - ``u_register_port``
   * - context loader
     - ``cgra_context_loader``
     - ``u_context_loader``
   * - phase sequencer
     - ``cgra_phase_sequencer``
     - ``u_phase_sequencer``
   * - reset pipeline
     - ``cgra_reset_pipeline``
     - ``u_reset_pipeline``
   * - channel stage
     - ``cgra_channel_stage``
     - ``u_channel_r<row>_c<column>``
   * - tile
     - ``boiro_tile``
     - ``u_tile_r<row>_c<column>``

Tiles are named by logical row (0 south, 1 north) and logical column (0 to 3). Clock
gates, synchronizers and reset synchronizers are instances of ``clock_gate``,
``sync_2ff`` and ``reset_sync``.

Torus
~~~~~

Within a row, tile ``c`` drives its east output to the west input of tile ``c + 1`` and
its west output to the east input of tile ``c - 1``, modulo 4. Within a column, tile
``r0`` drives its north output to the south input of ``r1`` and its south output to the
north input of ``r1``, and ``r1`` drives ``r0`` the same way.

Ingress
~~~~~~~

The ingress registers each west lane (``in_valid[k]`` and lane ``k`` of ``in_data``) at
every edge. A 2:1 mux for each lane puts the lane register onto one link input of a
column-0 tile in place of the torus link when the lane's ingress select is set.

.. list-table::
   :header-rows: 1

   * - lane
     - tile input
     - replaces the output of
   * - 0
     - ``u_tile_r0_c0`` south
     - ``u_tile_r1_c0`` north
   * - 1
     - ``u_tile_r0_c0`` north
     - ``u_tile_r1_c0`` south
   * - 2
     - ``u_tile_r1_c0`` south
     - ``u_tile_r0_c0`` north
   * - 3
     - ``u_tile_r1_c0`` north
     - ``u_tile_r0_c0`` south

A sample is accepted when its valid bit is loaded into the lane register outside
reset. A sample on a lane whose select is clear is accepted and not used.

Egress
~~~~~~

The egress registers the north and south outputs of the two column-2 tiles onto the
four east lanes. These outputs are also the torus links between the two rows, so each
lane has an enable. A lane register loads the link's valid bit ANDed with the lane's
enable, and the word only when that result is 1.

.. list-table::
   :header-rows: 1

   * - lane
     - tile output
   * - 0
     - ``u_tile_r0_c2`` south
   * - 1
     - ``u_tile_r0_c2`` north
   * - 2
     - ``u_tile_r1_c2`` south
   * - 3
     - ``u_tile_r1_c2`` north

Pass-through route
~~~~~~~~~~~~~~~~~~

The pass-through route uses both directions of each row's ring. Lane a of a row runs
through columns 0, 1 and 2 eastward, and lane b through 0, 3 and 2 westward. A sample
accepted at edge ``t`` is on ``out_data`` after edge ``t + 4`` and is taken by the
consumer at edge ``t + 5``.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - t
     - ingress lane register
   * - t + 1
     - column-0 tile link output
   * - t + 2
     - column-1 or column-3 tile link output
   * - t + 3
     - column-2 tile north or south output
   * - t + 4
     - egress lane register

The latency is five cycles, two under the limit of seven. No register may be added on
a tile crossing.

Phase sequencer
~~~~~~~~~~~~~~~

``phase_strobe`` is sampled at every edge, and each edge at which it is high outside
reset is one strobe. For each strobe the sequencer takes the shadow code of its current
step from the ``SEQUENCE`` register and sends a swap with that code to all eight tiles
through pipelines of equal depth. The step then advances, and returns to 0 after the
last step. Strobes on consecutive edges give swaps on consecutive edges.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - s
     - strobe register (north strip)
   * - s + 1
     - sequencer swap register (north strip)
   * - s + 2
     - channel stage beside each tile
   * - s + 3
     - tile input register
   * - s + 4
     - active context

A strobe sampled at edge ``s`` thus changes the active context of every tile at
``s + 4``, and the first word of the new phase enters the PE operand registers at
``s + 5``.

At edge ``s + 1`` the sequencer also advances its step and adds one to the strobe
count. It reads ``SEQUENCE`` as it stood before that edge. The step returns to 0 when it
equals ``last_step`` and otherwise counts up, modulo 8, so a step beyond a newly written
``last_step`` runs on to 7 first. A strobe whose step names shadow 3 is counted and
advances the step, and the tiles ignore its swap.

The sequencer takes strobes only once ``SEQUENCE`` has been written since the last core
reset. A core reset clears an internal bit, ``sequence_written``,
at every edge at which the core is in reset, and a register write to ``SEQUENCE`` sets
it at the edge that performs the write (``W``). Nothing else changes it, so a
register-port reset alone leaves it as it is, and no register shows it. The strobe
register samples ``phase_strobe`` together with the bit as it stood before the edge.
While the bit is clear, a strobe is ignored exactly as one in reset is: it is not
counted, the step does not advance and no swap is sent. A strobe sampled at ``W``
itself is therefore still ignored, and the first strobe taken is one sampled at
``W + 1``. It is counted at ``W + 2`` and uses the contents that the write gave,
because the sequencer reads ``SEQUENCE`` at that edge. A write of the value that
``SEQUENCE`` already holds, 0 after a reset included, sets the bit as well. A
``SEQUENCE`` write that a core reset cuts off before it is performed is served again
after the reset (section Core reset) and sets the bit then. Once the bit is set, later
writes keep the timing above.

Context loader
~~~~~~~~~~~~~~

A register write to the configuration range becomes one configuration write of one word
of one shadow of one tile. It passes a loader register in the north strip, the tile's
channel stage and the tile's input register, and reaches the shadow three edges after
the loader register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - w
     - loader register (north strip), at the edge that performs the access
   * - w + 1
     - channel stage
   * - w + 2
     - tile input register
   * - w + 3
     - shadow word

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on ``clk_rp``. The ``clk_rp``
side registers the request level, and with it the address, write flag and write data.
The ``clk`` side synchronizes the request level in a ``sync_2ff``, serves the access,
and raises its acknowledge level, which a ``sync_2ff`` brings back to ``clk_rp``. The
address, write data and read data are held stable across the crossing and loaded under
an enable that follows from the synchronized level. They take no reset.

On the ``clk`` side, an access starts at an edge at which the synchronized request is
high, the acknowledge level is low, no access is in progress and the core is out of
reset. The start edge loads the address, write flag and write data. The next edge
performs the access: it writes a register, loads the read data register, or loads the
loader register. The same edge sets the acknowledge level. A read takes the register's
value from before that edge, and a written ``LANE_CONTROL`` applies to the loads of the
following edges. The acknowledge level clears
at an edge at which the synchronized request is low, unless that edge performs an
access, which sets it. The acknowledge level and the
request synchronizer take no reset, so a core reset cannot make the core serve one
request twice.

On the ``clk_rp`` side, a request is taken at an edge at which ``rp_req`` is high, the
request level is low, the synchronized acknowledge is low and the side is out of reset.
That edge loads ``rp_addr``, ``rp_we`` and ``rp_wdata`` and sets the request level. The
request level clears at the first edge at which ``rp_req`` is low. ``rp_ack`` is
registered: it is high after an edge at which both the request level and the
synchronized acknowledge were high. The edge at which ``rp_ack`` rises also loads
``rp_rdata`` from the read data register.

From release 1.1 the ``clk`` side also holds ``LANE_STATUS`` in eight flip-flops of
``cgra_lane_status``, inside the register port. Their sources are the ingress lane
registers' valid bits and the egress ``out_valid`` registers. A bit is set at an edge
that ends a cycle in which its source is high, and a write performed at that edge
clears it where the write data has a 1. A set wins over a clear at the same edge. With
samples taken at ``E0 + 5``, the lane registers hold them in the cycle that ends at
``E0 + 6``, so their bits set at ``E0 + 6``: a read performed at ``E0 + 6`` returns 0 for
them and one performed at ``E0 + 7`` returns them set. The read term of address
``0x0003`` enters the read data register through an OR gate in front of the 1.0 read
multiplexer. The flip-flops are not clock-gated, because under traffic they would be
enabled on almost every cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode ``func``
     - mode ``shift``
     - domain
   * - ``clk``
     - ``clk``
     - 0.833 ns
     - 10 ns
     - tiles, channels, ingress, egress, loader, sequencer, clk side of the register port
   * - ``clk_rp``
     - ``clk_rp``
     - 4.0 ns
     - 10 ns
     - clk_rp side of the register port

The core period is 833 ps from release 1.6, the SoC's 1.2 GHz grade; releases 1.0 to
1.5 were built for 909 ps (1.1 GHz). The 1.1 GHz grade is met by the same layout,
because 909 ps is the longest period allowed and no other limit moves with the
grade. The port budgets of the top (ingress 365 ps, egress 410 ps, strobe 320 ps,
register port 2.0 ns) are the neighbours' times, so they stay fixed in ps at every
grade. Mode ``shift`` scales the ingress, egress and strobe budgets by its period
over the core period. The bounds on the register port's four crossings and on the
two resets (``set_max_delay``) each stand for one core period and follow it.

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps
in both modes. Derates are 5% early and late on cells and nets. Setup is closed at SS
(0.63 V, 100 C) and hold at SS and FF. The modes differ by case analysis on ``scan_en``
(0 in ``func``, 1 in ``shift``).

Every register bank with an enable is clocked through a ``clock_gate`` whose test
enable is ``scan_en``. A bank that has a reset is gated with its enable ORed with the
domain's reset, so that the reset reaches it.

Resets
------

``rst_n`` and ``rst_rp_n`` are asynchronous and active low. Each drives its own
``reset_sync`` of two stages, which asserts at once and releases on the second edge
after the input rises. Every other register that needs a reset takes a synchronous one.

Core reset
~~~~~~~~~~

The core reset is released on one edge for the whole ``clk`` domain. Behind the
``reset_sync`` every ``clk`` register takes its reset through three pipeline registers:
for a tile the reset pipeline's first register in the north strip, the channel stage
and the tile's own input register; for the top's units three registers of the reset
pipeline. Let ``E0`` be the first edge at which the ``reset_sync`` samples ``rst_n``
high. Edge ``E0 + 4`` is the last at which registers are reset, and they operate
normally from ``E0 + 5``.

.. list-table::
   :header-rows: 1

   * - first taken at edge ``E0 + 5``
     - outcome
   * - sample on ``in_valid``
     - accepted; a sample sampled at ``E0 + 4`` is dropped
   * - ``phase_strobe``
     - ignored, as every strobe is until ``SEQUENCE`` is written (section Phase
       sequencer); a write is performed at ``E0 + 6`` at the earliest, so the first
       strobe is taken at ``E0 + 7`` at the earliest
   * - register access
     - starts, if its synchronized request is high

After ``rst_n`` falls, registers are reset from the fourth edge. ``rst_n`` must be low
for at least two ``clk`` edges.

While the core is in reset, ingress samples are dropped and not counted as accepted,
egress valids are low, strobes are ignored and the register port starts no access.
A core reset clears the contexts, the PEs, the links, ``LANE_CONTROL``, ``SEQUENCE``,
``STATUS``, ``LANE_STATUS`` and ``sequence_written``,
and stops any access in progress.
No ``LANE_STATUS`` bit is set at an edge at which the core is in reset. No edge in
reset performs an access, the first one included: an access due at the first edge at
which the registers are reset is neither performed nor acknowledged there. An access
that the core acknowledged before the reset completes with the value from before it.
An access not yet acknowledged is served again after the reset, against the reset
values.

Register-port reset
~~~~~~~~~~~~~~~~~~~

Behind its ``reset_sync`` the ``clk_rp`` side takes its reset directly. Let ``P0`` be
the first ``clk_rp`` edge at which the ``reset_sync`` samples ``rst_rp_n`` high. The
side operates from ``P0 + 2``, and a request is first taken there if the synchronized
acknowledge is low. The ``clk_rp`` side takes the reset at the first ``clk_rp`` edge
after ``rst_rp_n`` falls, so ``clk_rp`` must run while ``rst_rp_n`` is low. Until that
edge ``rp_ack`` and the request level keep their values, and no request is taken. From
that edge until ``P0 + 2``, ``rp_ack`` is low. An access that the core starts by the
second ``clk`` edge after that ``clk_rp`` edge is performed whole, with the requester's
own address and data. One that it has not started by then is lost.

Floorplan
---------

Tile
~~~~

The tile is square, sized from its synthesized and scan-inserted cell area at 58%
utilization in whole rows, rounded up, with a margin of 1.08 um (section Size): 60.75
um a side in releases 1.6 and 1.7, 60.48 um in release 1.5, 61.02 um in releases 1.0 to 1.4. The north edge carries ``clk``, ``rst``, the north and south link pins, the
configuration and swap pins and the scan pins. The east and west edges carry the east
and west link pins. Global placement first puts the switch in a band along the north
edge, the delay lines in a band below it and the two PEs in the south half. The bands
are then dropped and the cells placed again from there, aiming at 0.85 of the global
router's capacity, because the banded placement starts global routing with 15% of the
gcells over capacity (section Routing). The switch then lies in the middle of the
north half, each PE in the south half below its two delay lines, and the configuration
store between them. Signals route on M1 to M5. M6 and above stay free for the top.

Routing
~~~~~~~

The tile's congestion is measured at the global router's first pass on the clock-tree
database, before its rounds against overflow: the share of the core's gcells (0.57 um)
in which demand exceeds the router's adjusted capacity on at least one of M2 to M5,
with each layer's share beside it (``make congestion-tile``). It must stay at or under
1%. The routed wire is compared with placement's wire estimate after the clock tree.

.. list-table::
   :header-rows: 1

   * - release
     - gcells over capacity
     - estimate after the tree (um)
     - routed wire (um)
   * - 1.5
     - 2.80%
     - 86,107
     - 75,499
   * - 1.6
     - 15.29%
     - 84,683
     - 97,274
   * - 1.7
     - 0.67%
     - 56,170
     - 66,933

Top
~~~

The top is a rectangle of about 2:1. Logical columns are placed from west to east in the
folded order 0, 3, 1, 2, so that every ring link spans at most one tile and two
channels. Row 0 is south. The north row is mirrored about the horizontal axis, so that
the north edge of every tile faces the centre channel.

.. list-table::
   :header-rows: 1

   * - position (west to east)
     - logical column
     - south row
     - north row
   * - 0
     - 0
     - R0
     - MX
   * - 1
     - 3
     - MY
     - R180
   * - 2
     - 1
     - R0
     - MX
   * - 3
     - 2
     - MY
     - R180

Channels between tiles are 12 um wide at most. They hold link repeaters and hold
delay, clock buffers, the channel stages and the four ingress muxes, which stand
beside the column-0 link inputs that they drive (section Link repeaters). The top's
own logic stands in strips at the die's edges next to its ports: ingress on the west,
egress on the east, register port, loader, sequencer and reset synchronizers on the
north, scan on the south. A link that spans two pitches passes over the middle tile on
M6 and M7.

The strips are 9 um wide on the west and east, 10 um on the north and 5 um on the south.
With a square tile of side ``t`` and channels of width ``c``, the die is
``18 + 4t + 3c`` wide and ``15 + 2t + c`` high, so its width less twice its height is
``18 + c - 30``, which is 0 for ``c = 12`` um whatever the tile's size. The tiles are
then snapped to a step of 0.432 um across (sites and M5 tracks) and 2.16 um up (rows
and M4 tracks), so that their pins land on the top's tracks in each orientation, and
snapping never widens a channel: the west column and the south row go up from their
strips, and each next column and the north row down from a full channel. The north
row is mirrored, so its tiles' M4 pins meet the tracks half a step from the south
row's, and the centre channel takes only some widths for a given tile (9.72 or 11.88
um, not 10.80, for the 60.48 um tile). With the tile at
60.75 um (releases 1.6 and 1.7) the column channels are 11.772, 11.88 and 11.772 um, the centre
channel 11.34 um and the die 296.514 x 149.58 um (44,352.6 um2). With the tile at
60.48 um (release 1.5) every channel is 11.88 um and the die is 295.65 x 149.58 um
(44,223.3 um2, a ratio of 1.98); with the 61.02 um tile of releases 1.0 to 1.4 the
column channels were 11.664, 11.88 and 11.664 um, the centre channel 10.80 um and the
die 297.378 x 149.58 um (44,481.8 um2). The die's height is the same in all three:
the tiles' change in height went to the centre channel. ``make top-regions``
reports the strips and channels with the utilization of the top's cells in each.

Link-hop timing
---------------

Every figure includes the 5% late derate.

.. list-table::
   :header-rows: 1

   * - part of one hop (setup, SS)
     - budget
   * - clock skew between the two registers and derate on their unshared clock paths
     - 125 ps
   * - setup uncertainty
     - 27 ps
   * - source tile, clock to its output pin
     - 125 ps
   * - top wire, two pitches at most, with a channel repeater
     - 190 ps
   * - destination tile, input pin through four mux gates to setup
     - 335 ps
   * - margin at 833 ps (107 ps at 909 ps)
     - 31 ps

The tile's link port delays follow from this table, counted from the mean clock arrival
at the tile's registers. At 833 ps a link input gets 833 - 27 - 335 = 471 ps of maximum
input delay and a link output 833 - 27 - 125 = 681 ps of maximum output delay (547 and
757 ps at 909 ps). The grade of 1.2 GHz takes its 76 ps from the margin alone.

Each part is measured on its own:

.. list-table::
   :header-rows: 1

   * - part
     - measure
     - check
   * - source and destination tile
     - the tile's link output and input delays, 681 and 471 ps at 833 ps, from its mean
       clock arrival
     - the tile's sign-off, ``slack`` on its link ports
   * - top wire
     - late arrival at the destination tile's input pin less late arrival at the source
       tile's output pin, at SS with the derate, on each of the 1,056 link nets, timed
       with the tile as a macro
     - ``make flat-timing`` (each link's worst bit) and ``make check-links-cgra``
   * - clock
     - the source tile's mean late clock arrival less the destination tile's mean early
       arrival, less the pessimism on their shared top path
     - ``make flat-timing``
   * - whole hop
     - register to register across both tiles and the top, setup and hold at SS and FF
     - ``make flat-timing``

In release 1.7 the top's wire is 123.2 ps at most (column links in the centre channel
64 to 84 ps, row links 87 to 97 ps, the column-0 links through the ingress muxes up to
123.2 ps), the clock part 58.7 ps at most, and the worst hop keeps +334.9 ps of setup at
SS (run record Routing 1.7). In release 1.6 the same measure read a wire over 190 ps on
9 links, up to 227.9 ps, and the worst hop kept +225.8 ps.

For hold, the shortest hop (a 12 um link in the centre channel) must exceed the skew
between its two registers, the derate and 8 ps of uncertainty. The tile sets a zero
minimum input delay on its link inputs, so it pads no input path. The top closes hold on
a hop by delay on the link net in a channel, against the tile's timing view. Flat timing
across the hierarchy checks the sum.

Link repeaters
~~~~~~~~~~~~~~

Every bit of the 32 links has two repeaters of the top, placed after global placement
and kept by every later repair (``set_dont_touch``):

.. list-table::
   :header-rows: 1

   * - repeater
     - place
     - cell
   * - launch
     - beside the source pin, in the channel or strip that the pin faces
     - ``BUFx4`` for a leg up to 30 um, ``BUFx8`` up to 70 um, else ``BUFx12``
   * - drive
     - beside the destination pin
     - ``BUFx4``

The launch buffer drives the whole leg, so the source pin sees only its input and a
short stub. The east and west pins lie near each tile's north edge, so every row link
passes over one tile. Eight of them, between columns 0 and 3 and between columns 1
and 2 in each row, have one pin on the west or east strip, and their leg over the
tile is then driven from the strip. Each column-0 north and south input keeps its
ingress mux, which is moved beside the drive buffer that it feeds, so the launch buffer
drives the leg from the other row. Each lane's select and inverse select are driven by
a buffer beside the register port's select register and one ``BUFx12`` amid the lane's
33 muxes, with the inverter beside it.

The repeaters, the pin nets, the legs over a tile and the select nets are kept from
the repairs, which would split them into small buffers in series. The legs in the
centre channel stay open, so hold repair can pad a short hop there.

Each link pin must see what the tile's sign-off assumed (its ``set_load`` and
``set_driving_cell``): at most 4 fF of load pins and wire on a link output, and a
driver at least as strong as ``BUFx4`` on a link input. ``make check-links-cgra``
checks both and the top's wire of every bit (arrival at the destination pin less the
arrival at the source pin, at SS with the late derate) against the 190 ps of the
table, on the placed top (``CGRA_LINK_STAGE=placed``) and on the routed one with the
flow's extraction (``final``).

What a change to the tile must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link outputs are the tile's tightest ports in the layout flow: +1.4 ps at SS on
global-routing wires and +10.7 ps for the whole tile on the extracted wires (run record
Tile clock tree and routing). In sign-off the worst link output, ``west_out_data[8]``,
has +32.1 ps at SS, next to a PE accumulator path at +26.1 ps (run record Release 1.0).
An ECO, a rebuilt tree or a new speed grade starts from these rules:

- The tile's shares of a hop are fixed times, not shares of the period: 125 ps from the
  mean clock arrival at the tile's registers to a link output pin, and 335 ps from a link
  input pin to setup. At a period ``T`` the tile's constraints give a link output
  ``T - 27 - 125`` ps of output delay and a link input ``T - 27 - 335`` ps of input
  delay, so a faster grade keeps the tile's shares and takes its cut from the margin.
  The parts of the table add up to 802 ps: below that period (above 1.247 GHz) the
  budget has to be drawn again.
- Each link output is driven by its output register through the register's inverter
  (the scan flop has only QN) and one port buffer, with no logic after the register.
  At SS that path takes 105 ps from the register's clock pin (62 ps clock to output,
  14 ps inverter, 28 ps buffer and wire); the register is clocked 12 ps before the
  mean, so the pin changes 93 ps after it, 32 ps inside the 125. A gate added after the
  register, a smaller register or a longer wire to the pin comes straight off those
  32 ps.
- The four link-output banks' clock gates take the clock from a buffer of their own
  near the tree's root (``clkbuf_link_outputs``), which clocked them 5 to 15 ps before
  the mean at SS in releases 1.0 to 1.2. A tree built without that branch put them 34
  ps after the mean, and the link outputs missed by 14 ps. The trees of releases 1.4
  and 1.5 clock them after the mean even with the branch (1.4: 13.4 ps in sign-off's
  port skew item; 1.5: 2.9 to 8.7 ps by ``make clock-tile`` with the flow's derates),
  and the output setup keeps +17.8 and +19.1 ps. A rebuilt tree must keep the branch,
  the skew inside the tile within its 30 ps, and the banks' arrival against the mean
  read before routing (``make clock-tile``).
- Every buffer below the four banks' gates is at least the branch buffer's size
  (``BUFx8``). At 833 ps the tree builder gave the west bank's leaves ``BUFx4`` with 10
  and 11 registers each, and once routed that bank was clocked up to 18.2 ps after the
  mean and the tile's skew was 37.0 ps (run record Speed 1.6).
- A link input reaches its first register through the switch's four mux gates; a fifth
  gate, or logic ahead of the muxes, comes out of the 335 ps.
- After any change the tile's whole sign-off and the flat timing across both levels
  (all 32 hops, setup and hold at SS and FF) are run again before the top takes the new
  views.

Clock tree
----------

The top's tree runs from ``clk`` on the north edge down to the centre channel, and
splits there into a balanced tree to the eight tile clock pins, which face that channel.
The top's own registers are balanced to the latency of the tiles' registers, taken from
the tile's timing view. Skew across the whole array is at most 100 ps: 30 ps inside a
tile and the rest between tiles and the top.

Power grid and IR drop
----------------------

VDD and VSS bumps lie on a 50 um grid over the whole die, alternating in both
directions, and are the only feed points. Each is modelled as the points of its own
rail's M9 straps under a 16 um pad. The top owns M6 to M9. M8 and M9 carry power only.
M6 and M7 carry power straps and the links that pass over tiles. The M6 straps connect to
the tiles' M5 power pins. The tile grid has M1 and M2 rails and M5 straps.

The requirement is 3% at 1.25 times the peak run's power. Static drop scales with
current, so the limit at the peak run's own power is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the limit is shared: 1.8% at the top (bumps to tile pins) and 0.6% in
the tile (its pins to its cells), on each rail at SS. The shares may be moved with their
sum held at 2.4%.

Test
----

Every flip-flop is a scan flip-flop. The reset synchronizers' asynchronous-reset
flip-flops take their scan data through a mux. The tile has four chains. The top has
nine: eight on ``clk``, one for each tile, running through a share of the top's ``clk``
registers and then the tile's four chains, and one on ``clk_rp``. No chain mixes clocks
or ends on a synchronizer's first stage. Shift runs at 100 MHz on both clocks.

Spare cells
-----------

Both levels carry spare cells for fixes in metal alone. They stand in islands, every
island holds the same cells, all LVT, and the layout flow adds them after global
placement. The RTL has none.

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - instance names
     - use in a metal-only change
   * - ``SDFHx1``
     - 2
     - ``spare_N_dff_0``, ``spare_N_dff_1``
     - one new register bit each
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - ``spare_N_nand_0``, ``_1``, ``spare_N_nor_0``, ``_1``
     - decode, set and clear terms
   * - ``INVx1``
     - 2
     - ``spare_N_inv_0``, ``_1``
     - polarity
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - ``spare_N_and``, ``spare_N_or``
     - a merge in front of an existing register
   * - ``XOR2x1``
     - 1
     - ``spare_N_xor``
     - compare, toggle
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - ``spare_N_aoi``, ``spare_N_oai``
     - a register bit with enable and synchronous clear
   * - ``BUFx4``
     - 2
     - ``spare_N_buf_0``, ``_1``
     - a long new net, or hold delay
   * - ``TIELOx1``
     - 1
     - ``spare_N_tie``
     - drives ``spare_N_tie_lo``, which holds every spare input of the island

``N`` is the island's number. An island thus holds 15 spare cells and its tie cell, 16
instances. Every gate input and each flip-flop's ``D`` is on the island's tie net, and
gate outputs are left open. The spare flip-flops are sinks of ``clk`` on leaves below no
clock gate, with ``SE`` on ``scan_en``, and they stand in the scan chains: each takes
``SI`` from the element ahead of the nearest chain element and drives that element's scan
input from ``QN``. Using one therefore changes only its ``D`` and ``QN`` nets. Spare
gates, tie cells and tie nets are ``dont_touch``. The flip-flops are not, because the
tree builder stops on a ``dont_touch`` sink. Every spare cell is held in place from the
clock tree on, because the timing repair after the tree moves cells far.

A metal-only change uses a spare flip-flop in its place in its scan chain, with ``SI``,
``SE`` and ``CLK`` as they were, so the chains keep their lengths and inversions, and in
function mode its ``D`` takes the new bit's next state. Its ``QN`` drives the chain's
next element as before and also the new gates. Release 1.3 made its change so, with six
spares of the top. The spare maps name the used spares with their nets. The
distance rule below binds on a base layout. On a layout with used spares the check holds
each used spare to the map's nets and reports, for each kind, the largest distance to a
free spare of that kind.

Every cell of a level except taps, fill, decap and the tiles must lie within a
Manhattan distance of the nearest cell of a complete island: 16 um in the tile and 40 um
at the top. The check measures from cell centre to cell centre, which overstates the
distance.

The tile has 16 islands on a 4 x 4 grid over its 58.32 um core (release 1.5), 14.58 um
apart. A core corner lies 7.29 um from the nearest grid point in each direction, 14.58
um in all. The
cells of an island are spread about 3.5 um along their rows either side of its point,
so the rule holds with room for legalization.

The top's own cells stand in three bands of full-width rows (south strip, centre
channel and north strip) and in five channels between the tile columns and the die edge
(west strip, three channels, east strip). The three bands alone would need 3 x 295 / 80,
rounded up, that is 12 islands. The channels add the cells halfway up a tile row, 35.8
to 36.4 um from the nearest band centre and up to 4.9 um off the channel's centre line.
The top therefore has an island at each of the 15 crossings of a band and a channel,
which the placement script finds from the rows. A point midway between two crossings
lies 40.7 um from both, and the spread of the island's cells brings its nearest cell
within 37 um.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells and ties
     - share of the level's cells
     - rule
   * - ``boiro_tile``
     - 16
     - 256
     - 1.8%
     - 16 um
   * - ``boiro_cgra``
     - 15
     - 240
     - 3.3% of its own
     - 40 um

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - planned instances
     - ``cells`` in the limits (a ceiling)
   * - ``boiro_tile``
     - 24,000
     - 48,000
   * - ``boiro_cgra``
     - 13,000 of its own
     - 26,000

``DELAY_DEPTH`` is set once, after the first synthesis, to the value whose count comes
nearest 24,000 placed instances per tile. The first synthesis gave these counts.

.. list-table::
   :header-rows: 1

   * - ``DELAY_DEPTH``
     - synthesized cells
     - registers
     - placed instances (cells and taps)
   * - 4
     - 8,742
     - 2,058
     - about 9,900
   * - 8
     - 10,029
     - 2,586
     - 11,266
   * - 12
     - 11,405
     - 3,114
     - 12,731

Every depth stays far below the planned 24,000, so ``DELAY_DEPTH`` is 12. The counts
are those of the shift-register delay lines of releases 1.0 to 1.3. The plan
had assumed about 4,400 flip-flops and 19,600 logic cells in a tile. The counts above
correct it: a placed tile holds about 12,700 instances, and the array about 111,000
before clock trees and repair. The tile's side follows from its own cell area: 61.02 um
at 58% utilization of the scan-inserted cells, against the 75 to 90 um first quoted.

Release 1.4 held the outline at that size, 218 rows of 0.27 um in a 58.86 um core. Its
circular delay lines synthesize to 10,200 cells and 3,138 registers, and their
scan-inserted cell area of 1,971.9 um2 started that core at 56.9%, below the floorplan
check's band of 57% to 59% around the 58% target.

From release 1.5 the floorplan sizes the core from the cell area again, as releases
1.0 to 1.2 did: the fewest whole rows whose square holds the scan-inserted cells at 58%
or less. 1,971.9 um2 at 58% needs 3,399.8 um2, a side of 58.31 um, so the core has 216
rows (58.32 um, 1,080 sites of 0.054 um) and starts at 57.98%; with the margin of 1.08
um the die is 60.48 um square, 3,657.8 um2, 65.6 um2 less than in release 1.4. A later
change of the netlist resizes the tile, and the floorplan check holds the rule.

Release 1.6 synthesizes the same RTL for the 833 ps clock: 10,215 cells and 3,138
registers, 1,744.5 um2, against 10,200 cells and 1,743.1 um2 for 909 ps. Its
scan-inserted cell area of 1,973.2 um2 at 58% needs a side of 58.33 um, 216.03 rows, so
the core has 217 rows (58.59 um, 1,085 sites) and starts at 57.48%. The die is 60.75 um
square, 3,690.6 um2, under the ceiling of 3,724 um2 that the chip's floorplan holds for
the tile. The ceiling allows a scan-inserted cell area of about 2,009 um2 (218 rows at
58%). The top follows by its formula and snapping: 296.514 x 149.58 um (44,352.6 um2)
with column channels of 11.772, 11.88 and 11.772 um and a centre channel of 11.34 um,
under the ceiling of 44,482 um2.

RTL freeze
----------

The RTL was frozen for release 1.0 at commit d782582. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test.

Release 1.2 changes the RTL once: it takes in the register ``LANE_STATUS`` (interface
document, section Register map), which release 1.1 added to the routed 1.0 top by an
ECO. The base of release 1.2 is built again from the RTL, so the function that release
1.1 carries in its layout now stands in ``rtl/``, ``model/`` and ``tb/`` as the ECO's
patches gave it, with no other change. Spare cells are not in the RTL: the layout flow
adds them (section Spare cells).

Release 1.3 leaves ``rtl/``, ``model/`` and ``tb/`` as release 1.2 has them, so that
the build still gives the 1.2 databases. Its change, the strobe hold of section Phase
sequencer, is made in metal alone on the routed 1.2 top, with spare cells, as a fix
after tape-out would be. The RTL, model and testbench changes stand as patches in
``eco/strobe_hold/``, which the build applies to a copy. In the RTL the bit is a
flip-flop without reset that is cleared while the core reset is asserted, because the
spare ``SDFHx1`` that holds it in the layout has no reset pin.

Release 1.4 is a new base with three changes in ``rtl/``. The strobe hold joins the
RTL, model and testbench as the 1.3 patches gave it, with ``sequence_written`` now
written with the usual synchronous reset and the same behaviour. The delay lines
become circular buffers (section Delay lines), because sign-off's power report of the
released tile put 4.24 of its 9.72 mW in the flip-flops, clock buffers, clock gates
and logic of the four delay lines (4.34 with the hold and repair buffers that feed
them; run record Power 1.4): each was a 12-stage
shift register, so every valid word was written into all 12 stages, and 1,536
flip-flops and 48 gated clock trees switched on nearly every cycle of the peak window.
The configuration store gains the next-delay output that the read pointers load from.
The egress gives each ``out_valid`` port a register of its own, with an equal copy for
``LANE_STATUS``, because in release 1.2 the register port's load on the port register
had added up to 133 ps to the port's clock-to-output. Nothing else in the RTL changes.

Release 1.5 changes nothing in ``rtl/``, ``model/`` or ``tb/``; they stand as at commit
55ea2bb. It is a physical change: the tile's outline is sized at 58% again (section
Size), and the top's outline, the pin positions of both levels and the grid's strap
offsets follow from it.

Release 1.6 changes nothing in ``rtl/``, ``model/`` or ``tb/`` either. The 1.2 GHz grade
was closed by synthesis for the 833 ps clock, the layout's own repair and one change to
the tile's clock tree (section Link-hop timing), so no stage of the PE's pipeline
moved and its table stands. The constraints, the design descriptions and the sign-off
configurations carry the new period (section Clocks).
