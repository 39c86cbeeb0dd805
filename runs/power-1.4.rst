Power 1.4
=========

Sign-off's ``power`` check of the released tile gave 9.72 mW at SS over the bench's
peak window, and the top 80.49 mW, 77.79 of it the eight tiles. Its instance power
table, summed by unit and cell class (``make power-breakdown``), put 4.34 mW of the
tile in the four operand delay lines. Each line was a 12-stage shift register: every
valid word was written into all 12 stages of 32 bits, so 1,536 flip-flops and 48 gated
clock trees switched on nearly every cycle of the window, whatever delay the context
set. Leakage was 0.13 mW, so a change of threshold voltages could recover almost
nothing.

Release 1.4 makes each line a circular buffer of 12 entries, written once under the
entry's own clock gate at a write pointer shared by the four lines, and read through
a registered read pointer that loads from the next active delay (specification,
section Delay lines). The valid bits stay a chain clocked at every edge. Nothing else
in the tile changed: the breakdown after the first placed and routed run named no
further cause, and the tile met its goal at the first attempt.

The figures below come from the whole sign-off runs of the working build at commit
6337243 (tile, with the released pin order) and of the top built on that tile, and
from ``make power-breakdown`` on them. The before columns are the release 1.2 runs,
whose tile and top are those of release 1.3.

Tile
----

.. list-table:: ``boiro_tile``, mW at SS over the peak window
   :header-rows: 1

   * - unit
     - flip-flops
     - clock buffers
     - clock gates
     - other logic
     - hold and repair buffers
     - all, 1.3
     - all, 1.4
   * - four delay lines
     - 2.897 to 0.697
     - 1.107 to 0.071
     - 0.085 to 0.036
     - 0.150 to 0.129
     - 0.099 to 0.024
     - 4.338
     - 0.956
   * - of which write-bus buffers
     -
     -
     -
     - 0.146 to 0.107
     - 0.023 to 0.001
     - 0.169
     - 0.108
   * - two PEs
     - 1.596 to 1.598
     - 0.546 to 0.530
     - 0.031 to 0.029
     - 1.362 to 1.405
     - 0.109 to 0.134
     - 3.644
     - 3.695
   * - word switch
     - 0.624 to 0.661
     - 0.217 to 0.225
     - 0.013 to 0.012
     - 0.186 to 0.197
     - 0.170 to 0.199
     - 1.211
     - 1.295
   * - configuration store
     - 0.056
     - 0.002
     - 0.005
     - 0.000
     - 0.005 to 0.007
     - 0.068
     - 0.070
   * - tile's own clock tree and glue
     - 0.038
     - 0.273 to 0.321
     -
     - 0.002
     - 0.150 to 0.166
     - 0.463
     - 0.527
   * - whole tile
     - 5.210 to 3.050
     - 2.145 to 1.148
     - 0.133 to 0.081
     - 1.701 to 1.734
     - 0.534 to 0.530
     - 9.724
     - 6.544

The delay lines fell from 4.34 to 0.96 mW, and the tile from 9.72 to 6.54 mW, against
the goal of 7.3 mW. The write-bus buffers (the buffers and inverters whose loads are
the entries' data pins) take 0.11 mW, so the cost of a write bus that toggles into
entries whose gated clocks are held low stays small at this activity. In the shift
form the same class held the 1,532 inverters between stages. The entries' flip-flops
still take 0.70 mW: their data pins see every word on the bus, and every entry is
written once in twelve cycles. The other units moved by up to 0.08 mW with the new
placement and repair. The tile's root clock tree grew by 0.05 mW with the longer spread
of the 48 entry gates.

The breakdown places hold and repair buffers by the unit that they feed, so its rows
differ from the plan's table, which counted every buffer without a unit in its name as
the tile's glue. The first four columns of each unit row match that table.

Top
---

The top's power is its own cells plus each tile copy at the power of its own run.

.. list-table:: ``boiro_cgra``, mW at SS over the peak window
   :header-rows: 1

   * - part
     - 1.3
     - 1.4
   * - eight tiles (``macro_power_mw``)
     - 77.788
     - 52.349
   * - the top's own cells
     - 2.706
     - 2.695
   * - of which links into the tiles (channel buffers and repair)
     - 1.035
     - 1.017
   * - of which ingress, egress and clock tree
     - 1.383
     - 1.423
   * - whole top
     - 80.495
     - 55.044

The top fell from 80.49 to 55.04 mW, against the goal of 61.5 mW, all of it in the
tiles. Its own cells did not change in function beyond the egress's four copies of
``out_valid``, and their power stayed within 0.02 mW.

Runs
----

- ``build/signoff/boiro_tile_full`` at 6337243: SIGNOFF PASS, 27 passed, written to
  ``runs/signoff.csv`` with ``--record``; ``power_mw`` 6.544.
- An earlier tile run at 2c986fa, before the tile kept its released pin order, gave
  6.499 mW; the pin placer had then moved the pins along their edges.
- ``build/signoff/boiro_cgra_full`` on that tile: SIGNOFF PASS, 29 passed, written
  to ``runs/signoff.csv`` with ``--record``; ``power_mw`` 55.044.
- ``make power-breakdown`` on both, and on the release 1.2 runs for the before
  columns.

Not checked
-----------

- The activity comes from the bench's run without cell delays, so glitch power is left
  out, as sign-off notes.
- Power was judged at SS alone, as the limits ask.
