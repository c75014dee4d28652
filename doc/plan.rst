Manduria-GCE plan
=================

Manduria-GCE computes one layer of grouped 3x3x3 convolution, stride 1, over
a volume of 48-channel INT8 voxels in the NPU's tensor buffer. Twelve
identical group tiles (``gce_tile``) each produce four output channels. The
top (``gce_top``) reads input voxels from the buffer, routes their bytes to
the tiles through the shuffle crossbar, streams the weights in and writes the
requantized output voxels back. The engine is built on ASAP7 as two levels:
the tile, hardened once and placed twelve times, and the top.

The ports and registers are specified in the interface specification. This
page is the design behind them.

Arithmetic
----------

Tile t computes output channels 4t to 4t + 3. Its operand i (i = 0 to 3) is
input channel ``SHUFFLE[4t + i]``. For output voxel v and output channel
c = 4t + j, with ``in`` the input volume padded with zeros::

    acc = BIAS[c] + sum over taps k, operands i of w_k[t][j][i] * in[v + d_k][SHUFFLE[4t + i]]

Activations and weights are signed INT8, the bias is 20-bit signed and the
sum is exact in 24 bits: 108 x 128 x 128 plus 2^19 is under 2.3 million.

The requantizer then computes, with ``scale`` unsigned 16-bit and ``shift``
from 0 to 31::

    p = acc * SCALE[c]                                  (exact, 40-bit signed)
    r = p                                   if SHIFT[c] = 0
    r = sign(p) * ((|p| + 2^(SHIFT[c]-1)) >> SHIFT[c])  otherwise
    r = min(max(r, -128), 127)
    r = max(r, 0)                           if RELU

This rounds to nearest with ties away from zero. For example, with
acc = -3, scale 1 and shift 1, p = -3, |p| + 1 = 4, 4 >> 1 = 2, and r = -2.

The reference model (``model/gce_model.py``) computes exactly this, together
with the schedule, the bank rotation and the shuffle, and is the judge for the
testbench's own checker.

Schedule
--------

Work goes in batches of 8 output voxels per lane, one for each accumulator
slot. Lane l of batch b holds output voxels v = 8(Lb + l) + s for slots
s = 0 to 7, in linear order (x fastest, then y, then z). A layer of V voxels
has B = ceil(V / 8L) batches. Slots past the end of the volume are masked.

Within a batch the tap is the outer loop and the slot the inner one. The
weights therefore change every 8 cycles, and a batch takes 27 x 8 = 216
cycles, which is 27 cycles per output voxel per lane. A partial batch still
spends 8 cycles on each tap, so a slot is never read again before its last
write has landed.

Each cycle the sequencer issues one token, which travels with its data:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - L
     - The lane's output voxel lies in the volume.
   * - ``zero``
     - L
     - The lane's input voxel lies outside the volume (padding).
   * - ``column``
     - 4 L
     - Column of the lane's input voxel, mod 12, for the crossbar selects.
   * - ``slot``
     - 3
     - Accumulator slot.
   * - ``first``, ``last``
     - 2
     - Tap 0 (bias load) and tap 26 (drain write).
   * - ``bank``
     - 1
     - Weight bank of the tap.

Tap 0 loads the slot with the bias plus the first sum. Tap 26 writes the
final sum into the drain buffer instead of the accumulator file. A padded
lane has its operand bytes forced to zero and nothing else: the bias load, the
drain write and the slot's clock gate follow ``valid`` alone.

Flow control
------------

The datapath from the crossbar input register to the accumulators never
stalls. The sequencer issues a token only when all of these hold:

* the request skid queue has a free entry (a registered credit);
* all six beats of the tap's weights are in the weight prefetch FIFO or
  already in their bank;
* on tap 26, the drain buffer entry of its slot has been read out for every
  lane.

Backpressure on any port therefore turns into bubbles at the sequencer. Every
token passes through the two-entry skid queue at the request pins in order,
tokens that need no read too, so a padded token can never overtake a stalled
request. A token leaves the queue and enters the tag pipeline when its request
is accepted, or at once if it needs none. With ``act_req_ready`` held high a
token leaves every cycle.

The tag pipeline is ``RETURN_LATENCY`` = 4 stages long, so a token meets its
data at the crossbar input register.

Pipeline and the five-cycle bound
---------------------------------

The requirement allows at most five cycles from the return pins to the MAC
operand register of every tile. We spend four and keep one in reserve for a
hop that misses at placement. Taking edge 1 as the edge that captures the
return beat (request accepted at edge n, data at edge n + 4):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Where
   * - 1
     - crossbar input register, bank order, and the token at the end of the tag pipeline
     - above its own pin
   * - 2
     - column bus register, one copy of the whole bus for each tile column, and the selects of that column
     - in the strip, under the column
   * - 3
     - crossbar output register, after the one-of-48 select, with the lane's operand bytes zeroed for a padded lane
     - top rows of the strip, at the x of the tile pin that it drives
   * - 4
     - tile operand register
     - at the tile's pin
   * - 5
     - tile product register: each 8x8 product reduced to two rows
     - in the slice
   * - 6
     - tile sum register: eight rows of an output channel reduced, 18-bit sum
     - in the slice
   * - 7
     - accumulator file or drain buffer write
     - in the slice

The selects of output byte o of lane l are computed at edge 2 from the token's
column: with c = ``SHUFFLE[o]``, the source byte is
4((c/4 + column) mod 12) + c mod 4.

The weight bank that a token uses is read in the cycle after edge 4 (the
product stage). A bank is reloaded only after the last token of the tap that
it holds has left the operand register. The top knows this from its own copy
of the token at edge 3. The bank of tap n is loaded once tap n - 2 has left,
and tap n's first token reaches the operand register at least 9 token slots
after tap n - 2's last one, since the 8 tokens of tap n - 1 lie between. The
load takes at most 8 cycles (six beats and two register stages), so it always
finishes in time. An assertion in the tile checks that a bank is never written
in a cycle where the operand register holds a valid token that uses it.

Weight prefetch
---------------

``wgt_ready`` is registered from the FIFO's free space of the next cycle. The
FIFO holds 12 beats (two taps), so that a tap can be complete on chip while
its predecessor still occupies a tile bank. The distribution bus is 256 bits
wide and runs along the strip. Beat k of a tap is written into bank ``bank``
of tiles 2k and 2k + 1 in one cycle. The bank select toggles on every tap and
carries on across batch boundaries, because 27 taps per batch is odd.

Drain and collection
--------------------

The tile does not decide when to drain. The top's collector keeps a record of
each (lane, slot) whose tap 26 token was valid, with the output voxel's
address and column mod 12, written by the address generator. Four cycles
after that token passed the crossbar output register its drain entry is full.
The collector then issues four drain reads to all tiles at once (channels 0 to
3 of that lane and slot), but only when its output queue has room for the
voxel. After ``REQUANT_LATENCY`` cycles each tile returns one byte per read,
and after four reads the 48 bytes form one output voxel, rotated into bank
order with the output voxel's column. A drain entry is free again once its
four reads are issued, which is always before the next tap 26 of that slot
can write it.

Tile interface
--------------

The tile's ports are its own and are not seen outside the engine. All are
synchronous to ``clk``. The inputs go straight into registers at the tile's
pins, and the outputs come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top's reset synchronizer, active low.
   * - ``op_valid``
     - in
     - L
     - Token: lane valid.
   * - ``op_slot``
     - in
     - 3
     - Token: slot.
   * - ``op_first``
     - in
     - 1
     - Token: tap 0.
   * - ``op_last``
     - in
     - 1
     - Token: tap 26.
   * - ``op_bank``
     - in
     - 1
     - Token: weight bank.
   * - ``op_data``
     - in
     - 32 L
     - Lane l, operand i in bits ``[32l + 8i +: 8]``, already zero for a padded lane.
   * - ``wgt_load``
     - in
     - 1
     - Write ``wgt_load_data`` into bank ``wgt_load_bank``.
   * - ``wgt_load_bank``
     - in
     - 1
     - Bank to write.
   * - ``wgt_load_data``
     - in
     - 128
     - Byte 4j + i is w[j][i].
   * - ``relu_en``
     - in
     - 1
     - ReLU, steady during a layer.
   * - ``param_valid``
     - in
     - 1
     - Write one channel parameter.
   * - ``param_channel``
     - in
     - 2
     - Channel j of the tile.
   * - ``param_field``
     - in
     - 2
     - 0 bias, 1 scale, 2 shift.
   * - ``param_data``
     - in
     - 20
     - Value, right-aligned.
   * - ``drain_valid``
     - in
     - 1
     - Read one drain entry.
   * - ``drain_lane``
     - in
     - ``LANE_BITS``
     - Lane (``LANE_BITS`` is 1 for one or two lanes and 2 for three).
   * - ``drain_slot``
     - in
     - 3
     - Slot.
   * - ``drain_channel``
     - in
     - 2
     - Channel j of the tile.
   * - ``res_valid``
     - out
     - 1
     - Result byte, ``REQUANT_LATENCY`` cycles after the drain read.
   * - ``res_data``
     - out
     - 8
     - Requantized result.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - Scan chains of the tile.

The token on ``op_*`` is registered at edge 4. Product, sum and accumulate
follow at edges 5, 6 and 7, so a drain entry written by a tap 26 token is
readable from the cycle after edge 7.

Clock gating
------------

Each weight bank, each accumulator slot of each lane and each drain entry
has its own clock gate (the ``clock_gate`` wrapper around the kit's ICG). A
slot's gate opens for a token whose lane is valid and which is neither the
first nor the last tap of an invalid lane. The gates' test enable is
``scan_en``. Synchronizers are the ``sync_2ff`` wrapper and reset
synchronizers the ``reset_sync`` wrapper, both two plain flip-flops outside
the scan chains.

Sizing and scan
---------------

The sizing parameter is ``LANES``, planned at 2 and allowed from 1 to 3. At
2 lanes we estimate about 23,000 cells for each tile and 40,000 for the top,
316,000 in all; one lane gives about 170,000 and three about 460,000. We set
``LANES`` to 2, the nearest to 300,000, and check it against the first
synthesis.

A tile at 2 lanes holds about 5,000 flip-flops, so it has four chains of about
1,250 (``TILE_SCAN_CHAINS`` = 4). The top holds about 12,000 in the core
domain and 200 in the configuration domain, so it has ten core chains and one
configuration chain. The top's scan ports carry its own eleven chains and the
48 chains of the tiles, 59 in all (``GCE_SCAN_CHAINS``).

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``gce_top``, ``gce_tile``
   * - clocks and their ports
     - ``clk``, ``cfg_clk``
   * - resets
     - ``rst_n``, ``cfg_rst_n``
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``LANES``
   * - throughput figure of the workload
     - ``FIGURE cycles_per_voxel``, from the first result write of batch 1 to that of the last full batch, per output voxel per lane
