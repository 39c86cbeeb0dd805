Boiro-CGRA interface
====================

This document gives every port and register of ``boiro_cgra`` and of the hardened tile
``boiro_tile``, the context format, and the outcome wherever two requests can meet on
one address or resource. Cycle numbers refer to the pipelines of the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - 1
     - in
     -
     - north
     - core clock, 0.833 ns (1.2 GHz; 0.909 ns meets the 1.1 GHz grade)
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - core reset, active low
   * - ``in_valid``
     - 4
     - in
     - ``clk``
     - west
     - lane ``k`` carries a sample
   * - ``in_data``
     - 128
     - in
     - ``clk``
     - west
     - lane ``k`` is bits ``32k+31`` to ``32k``
   * - ``out_valid``
     - 4
     - out
     - ``clk``
     - east
     - lane ``k`` carries a sample
   * - ``out_data``
     - 128
     - out
     - ``clk``
     - east
     - lane ``k`` is bits ``32k+31`` to ``32k``
   * - ``phase_strobe``
     - 1
     - in
     - ``clk``
     - north
     - one strobe for each edge at which it is high
   * - ``clk_rp``
     - 1
     - in
     -
     - north
     - register-port clock, 4.0 ns or longer, and its cycles may vary; asynchronous to
       ``clk``
   * - ``rst_rp_n``
     - 1
     - in
     - async
     - north
     - register-port reset, active low
   * - ``rp_req``
     - 1
     - in
     - ``clk_rp``
     - north
     - request level
   * - ``rp_we``
     - 1
     - in
     - ``clk_rp``
     - north
     - 1 for a write
   * - ``rp_addr``
     - 16
     - in
     - ``clk_rp``
     - north
     - register address
   * - ``rp_wdata``
     - 32
     - in
     - ``clk_rp``
     - north
     - write data
   * - ``rp_ack``
     - 1
     - out
     - ``clk_rp``
     - north
     - acknowledge level
   * - ``rp_rdata``
     - 32
     - out
     - ``clk_rp``
     - north
     - read data, valid while ``rp_ack`` is high after a read
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - shift enable, 0 in functional operation
   * - ``scan_in``
     - 9
     - in
     - both
     - south
     - chains 0 to 7 on ``clk`` (one for each tile), chain 8 on ``clk_rp``
   * - ``scan_out``
     - 9
     - out
     - both
     - south
     - chain outputs

Port budgets in mode ``func``, counted from the mean clock arrival at the registers:
``in_*`` 365 ps of input delay, ``out_*`` 410 ps of output delay, ``phase_strobe`` 320 ps,
``rp_*`` 2.0 ns in and out on ``clk_rp``. Hold budgets are zero external delay.

Streams
-------

A sample is taken on lane ``k`` at every ``clk`` edge at which ``in_valid[k]`` is high
and the core is out of reset. There is no backpressure. ``out_valid[k]`` is high for one
cycle for each word that leaves lane ``k``.

``out_data`` lane ``k`` is 0 after a core reset until the lane's first valid word, and
holds the lane's last valid word while ``out_valid[k]`` is low.

Register port
-------------

Handshake
~~~~~~~~~

The requester drives ``rp_addr``, ``rp_we`` and, for a write, ``rp_wdata``, and raises
``rp_req``. It holds them until ``rp_ack`` rises. It then lowers ``rp_req``, and may
raise it again for the next access once ``rp_ack`` is low. ``rp_rdata`` is valid while
``rp_ack`` is high after a read, and holds until the next read completes. A request that
is raised while ``rp_ack`` is still high from the previous access breaks the handshake,
and the outcome is undefined.

Every access is served exactly once, in the order of the requests. ``clk_rp`` may stop
while ``rp_req`` and ``rp_ack`` are low.

Register map
~~~~~~~~~~~~

Addresses count 32-bit registers. Reads of unused addresses and unused bits return 0.
Writes to unused addresses and read-only registers are ignored. Every register is 0 after
a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - function
   * - ``0x0000``
     - ``LANE_CONTROL``
     - read, write
     - ingress selects and egress enables
   * - ``0x0001``
     - ``SEQUENCE``
     - read, write
     - the shadow code of each step, and the last step
   * - ``0x0002``
     - ``STATUS``
     - read
     - strobe count and next step
   * - ``0x0003``
     - ``LANE_STATUS``
     - read, write one to clear
     - lanes that have carried data; present from release 1.1, and reads return 0 in
       release 1.0
   * - ``0x1000`` to ``0x11FF``
     - ``CONFIG``
     - write
     - one word of one shadow of one tile; reads return 0

.. list-table:: ``LANE_CONTROL``
   :header-rows: 1

   * - bits
     - field
     - function
   * - 3:0
     - ``ingress_select``
     - bit ``k`` set: lane ``k`` drives its column-0 link input in place of the torus link
   * - 11:8
     - ``egress_enable``
     - bit ``k`` set: lane ``k`` passes its link's valid bit to ``out_valid[k]``

.. list-table:: ``SEQUENCE``
   :header-rows: 1

   * - bits
     - field
     - function
   * - 2i+1:2i
     - ``step_shadow[i]``
     - shadow code of step ``i``, for ``i`` from 0 to 7
   * - 18:16
     - ``last_step``
     - after this step the sequencer returns to step 0

A write to ``SEQUENCE``, of any value, also lets the sequencer take strobes after a
core reset (release 1.3 on). Until the first such write, strobes are ignored and not
counted (specification, section Phase sequencer), so software must write ``SEQUENCE``
after every core reset, even to keep the value 0.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
     - function
   * - 15:0
     - ``strobe_count``
     - strobes taken since the core reset, modulo 2^16
   * - 18:16
     - ``next_step``
     - the step that the next strobe takes

.. list-table:: ``LANE_STATUS`` (release 1.1)
   :header-rows: 1

   * - bits
     - field
     - set at a ``clk`` edge that ends a cycle in which
   * - 3:0
     - ``ingress_seen``
     - ingress lane ``k``'s register holds a taken sample, whatever ``ingress_select``
       is, so one edge after the edge that took the sample
   * - 11:8
     - ``egress_seen``
     - ``out_valid[k]`` is high

A write performed at edge ``P`` clears at ``P`` each bit whose write-data bit is 1. A
bit that is set and cleared at the same edge stays set. A read performed at ``P``
returns the bits as they stand before ``P``'s own sets and clears, as a ``STATUS`` read
does. A core reset clears every bit at each edge at which the core is in reset, and no
bit is set at such an edge. A register-port reset alone leaves the bits as they are.

A ``CONFIG`` address is ``0x1000 + 64 t + 16 s + w``, for tile ``t`` (``4 x row + column``),
shadow ``s`` and context word ``w``. Writes to words 3 to 15 and to shadow 3 are ignored.

Context format
--------------

A context is three words. Unused bits are ignored.

.. list-table:: Word 0, switch
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - north output source
   * - 6:4
     - east output source
   * - 10:8
     - south output source
   * - 14:12
     - west output source
   * - 18:16
     - PE 0 operand a source
   * - 22:20
     - PE 0 operand b source
   * - 26:24
     - PE 1 operand a source
   * - 30:28
     - PE 1 operand b source

The source codes are those of the specification, section Switch: 0 idle, 1 north, 2
east, 3 south, 4 west, 5 pair word, 6 swapped pair word, 7 idle.

.. list-table:: Word 1, delay lines
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - PE 0 operand a delay
   * - 7:4
     - PE 0 operand b delay
   * - 11:8
     - PE 1 operand a delay
   * - 15:12
     - PE 1 operand b delay

A delay above ``DELAY_DEPTH`` acts as ``DELAY_DEPTH``.

.. list-table:: Word 2, PEs (PE 0 in bits 15:0, PE 1 in bits 31:16)
   :header-rows: 1

   * - bits of the half
     - field
     - function
   * - 4:0
     - ``shift``
     - right shift of the accumulator in the output stage
   * - 5
     - ``multiply``
     - 1: products; 0: halves, without the multipliers
   * - 6
     - ``pair``
     - selects the products or halves of the specification, section Processing element
   * - 7
     - ``subtract``
     - term is first minus second
   * - 8
     - ``accumulate``
     - accumulator adds the term
   * - 9
     - ``continue``
     - the accumulation goes on across a swap

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - function
   * - ``clk``
     - 1
     - in
     - north
     - core clock
   * - ``rst``
     - 1
     - in
     - north
     - synchronous reset, active high, from the tile's channel stage
   * - ``north_in_valid``, ``north_in_data``
     - 1, 32
     - in
     - north
     - north link input
   * - ``north_out_valid``, ``north_out_data``
     - 1, 32
     - out
     - north
     - north link output
   * - ``south_in_*``, ``south_out_*``
     - 1, 32
     - in, out
     - north
     - south link
   * - ``east_in_*``, ``east_out_*``
     - 1, 32
     - in, out
     - east
     - east link
   * - ``west_in_*``, ``west_out_*``
     - 1, 32
     - in, out
     - west
     - west link
   * - ``cfg_write``
     - 1
     - in
     - north
     - configuration write
   * - ``cfg_shadow``
     - 2
     - in
     - north
     - shadow written; 3 names none
   * - ``cfg_word``
     - 4
     - in
     - north
     - context word written; 3 to 15 name none
   * - ``cfg_data``
     - 32
     - in
     - north
     - word written
   * - ``ctx_swap``
     - 1
     - in
     - north
     - swap
   * - ``ctx_shadow``
     - 2
     - in
     - north
     - shadow copied into the active context; 3 names none
   * - ``scan_en``
     - 1
     - in
     - north
     - shift enable and clock-gate test enable
   * - ``scan_in``
     - 4
     - in
     - north
     - chain inputs
   * - ``scan_out``
     - 4
     - out
     - north
     - chain outputs

Every tile output comes straight from a register. ``cfg_*``, ``ctx_*`` and ``rst`` go
straight into registers. Each link input passes about four gates of mux before a
register. The link ports' budgets are those of the specification, section Link-hop
timing.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - configuration write and swap of the same shadow at the same tile edge
     - the active context gets the shadow's old contents, then the shadow holds the new
       word
   * - configuration write or swap naming shadow 3
     - ignored; a swap naming shadow 3 starts no new phase
   * - configuration write to words 3 to 15
     - ignored
   * - strobes on consecutive edges
     - one swap each, on consecutive edges, each taking the next step
   * - strobe during a core reset
     - ignored and not counted
   * - strobe at the first edge after the core reset (``E0 + 5``)
     - ignored and not counted, because no ``SEQUENCE`` write can be performed before
       ``E0 + 6`` (release 1.2 and earlier took it)
   * - strobe after a core reset and before the first ``SEQUENCE`` write (release 1.3)
     - ignored and not counted: the step does not advance and no swap is sent
   * - first ``SEQUENCE`` write after a core reset, performed at ``W``, and a strobe
       sampled at ``W`` (release 1.3)
     - the strobe is ignored; a strobe sampled at ``W + 1`` is the first taken, and it
       uses the new contents
   * - register-port reset alone after ``SEQUENCE`` was written (release 1.3)
     - strobes are still taken, with no new write
   * - sample during a core reset
     - dropped and not counted as accepted
   * - sample at the first edge after the core reset (``E0 + 5``)
     - accepted
   * - two register writes to one register
     - served in request order, so the later one holds
   * - register write to ``LANE_CONTROL`` while samples flow
     - the new selects and enables apply from the edge after the write
   * - ``SEQUENCE`` written by an access performed at the edge that samples a strobe
       (``s``), once strobes are taken
     - the strobe uses the new contents
   * - ``SEQUENCE`` written at ``s + 1``, the edge at which the sequencer takes the
       strobe
     - the strobe uses the old contents
   * - ``STATUS`` read performed at ``s + 1``
     - returns the count and step from before the strobe; a read at ``s + 2`` returns
       them after it
   * - core reset after the core acknowledged an access
     - the access completes with the value from before the reset, and is not served again
   * - access due at the first edge at which the core's registers are reset
     - not performed there, and served again after the reset against the reset values
       (up to release 1.2 this row said that the access was performed and acknowledged
       there, which the RTL never did)
   * - ``SEQUENCE`` write not yet performed when a core reset arrives (release 1.3)
     - served again after the reset, and then releases the strobes
   * - core reset before the core acknowledged an access
     - the access is served after the reset, against the reset values
   * - register-port reset after the core started a write
     - the write takes effect with the requester's own address and data
   * - register-port reset before the core started an access
     - performed whole if the core starts it by the second ``clk`` edge after the first
       ``clk_rp`` edge of the reset, lost otherwise; no partial write takes place
   * - request raised at the first ``clk_rp`` edge after the register-port reset
     - taken once the core's acknowledge from before the reset has cleared
   * - samples taken at ``E0 + 5`` (release 1.1)
     - their ``ingress_seen`` bits set at ``E0 + 6``: a ``LANE_STATUS`` read performed at
       ``E0 + 6`` returns 0 for them and one performed at ``E0 + 7`` returns them set
   * - ``LANE_STATUS`` bit set and cleared at the same edge
     - stays set
   * - ``LANE_STATUS`` bit cleared at ``P`` and set at ``P + 1``
     - 0 after ``P``, set again after ``P + 1``
   * - ``LANE_STATUS`` bit set at ``P`` and cleared at ``P + 1``
     - set after ``P``, 0 after ``P + 1``
   * - core reset while lanes carry data
     - ``LANE_STATUS`` is 0 from the first edge in reset to ``E0 + 5``; a read shows only
       the lanes that took samples from ``E0 + 5`` on, two edges or more before the read
       is performed
   * - register-port reset while lanes carry data
     - ``LANE_STATUS`` keeps its bits, and the first access after the reset returns them
   * - 256 accumulations of the largest term
     - the accumulator wraps to -2^39, and the result has the wrong sign (-32768 for a
       shift of 24 or less); 255 terms never wrap
