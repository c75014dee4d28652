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
acc = -3, scale 1 and shift 1, p = -3, ``|p| + 1`` = 4, 4 >> 1 = 2, and r = -2.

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
voxel. Each tile returns one byte per read, ``REQUANT_LATENCY`` clock edges
after the edge that takes the read (in the seventh cycle after the one in
which ``drain_valid`` is driven). After four reads the 48 bytes form one
output voxel, rotated into bank order with the output voxel's column. A drain entry is free again once its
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
     - Result byte, ``REQUANT_LATENCY`` edges after the edge that takes the drain read.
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
slot's accumulator gate opens for a valid token of its lane and slot that
is not the last tap, and its drain gate for the last tap. From release 1.2 every data
register that loads only on an enable is clocked through a gate as well, in
the tile and in the top (section "Release 1.2: power recovery" lists them).
The gates' test enable is ``scan_en``. Synchronizers are the ``sync_2ff`` wrapper and reset
synchronizers the ``reset_sync`` wrapper, both two plain flip-flops outside
the scan chains.

Sizing and scan
---------------

The sizing parameter is ``LANES``, allowed from 1 to 3, and the engine
should come to about 300,000 cells. We count the tile once for each of its
twelve instances, and the top's own cells without those instances. The first
syntheses found 5,083 flip-flops in the tile (run tile-1) and 15,067 in the
top's own logic (run top-1).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed
     - Routed
   * - ``gce_tile``, each
     - 16,236 (tile-1)
     - 17,080 (tile-6)
     - 18,306 (tile-9), 18,240 (rel-1)
   * - ``gce_top``, own cells
     - 65,317 (top-1)
     - 85,636 (top-2)
     - 115,096 (top-7), 104,524 (rel-1)
   * - engine
     - 260,149
     - 290,596
     - 334,768 (top-7), 323,404 (rel-1)

The routed counts add each level's clock tree and its hold and port
buffers; rel-1's counts are the sign-off command's placed cells of the
routed databases at the present outline, without fill. Against the target
we use the placed count, about 291,000 at ``LANES`` = 2.

To see what one or three lanes would give, we split each level into a part
that grows with the lanes and a part that doesn't, in the ratio of its
flip-flops. In the tile, every slice register grows with the lanes: 514 a
slice (8 operand, 104 product, 18 sum, 192 accumulator and 192 drain), four
slices a lane, 4,112 flip-flops in all. In the top, the crossbar grows with
the lanes: 384 input, 6 x 384 column bus, 768 select and 384 output
registers a lane, 7,680 in all. From the placed counts:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Tile
     - Top, own
     - Engine
   * - 1
     - 10,171
     - 63,811
     - about 186,000
   * - 2
     - 17,080
     - 85,636
     - about 291,000
   * - 3
     - 23,989
     - 107,461
     - about 395,000

The product and sum stages are mostly logic and few flip-flops, so the lane
part is if anything larger than this split makes it. One lane then falls
lower and three lanes higher. Two lanes is the only setting within 10% of
the target, and ``LANES`` stays 2.

Scan chains hold at most 1,500 flip-flops of one clock domain each. The
tile has four chains (``TILE_SCAN_CHAINS`` = 4), about 1,270 each at the
first synthesis. In the top,
chain 0 holds the 75 flip-flops of the ``cfg_clk`` domain (run record "Top:
clock of the configuration scan chain's ports"). The synchronizer stages of
both domains stay out of the chains. The remaining core flip-flops would
fill ten chains to nearly 1,500 each, so the top has
eleven core chains (``TOP_CORE_CHAINS`` = 11) of about 1,360. With the 48
chains of the twelve tiles the engine has 60 scan chains
(``GCE_SCAN_CHAINS``), and chain ``12 + 4t + k`` is chain k of tile t.
Chains are stitched by location after placement. From release 1.3 each
chain takes the flip-flops of one clock gate in a row, from where its
path first meets that gate, so that a hop between them shares their
clock branch down to the gate (section "Release 1.3: 1.5 GHz grade").

Floorplan
---------

The engine is a 2:1 rectangle whose long south edge abuts the tensor buffer.
From south to north it holds a strip of top logic, the front row of six
tiles and the back row of six. Every tile is placed R0, and tile column c
(c = 0 to 5 from the west) holds tile 2c in front and tile 2c + 1 behind, so
weight beat k feeds the two tiles of column k. Sizes are multiples of the
kit's grid: 0.432 um across (eight placement sites, nine M5 tracks) and
0.27 um rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - outline (um)
     - 62.64 x 72.63
     - 439.776 x 219.78
   * - in grid units
     - 145 x 269 rows
     - 1,018 x 814 rows
   * - core margin (um)
     - 0.54 south and north, 0.432 east and west
     - 1.08 on every side
   * - signal layers
     - M1 to M5
     - M1 to M7
   * - supply layers
     - M1, M2, M5
     - M1, M2, M5, M8, M9

Tile size
^^^^^^^^^

The tile is sized from its routed cell area, so that the routed tile fills
70% of its core, cells and taps counted as the sign-off figure counts them.
The plan's first tile of 72.144 x 84.24 um placed at only 52% utilization
(run tile-3). The second, 65.232 x 76.41 um, was sized from the placed cells
with 10% allowed for the clock tree and hold buffers; it routed at 65.3%
(run tile-11), with 3,166 um2 of cells and taps. A core of 3,166 / 0.70 =
4,523 um2 at the same aspect and margins gives about 63.07 x 73.84 um, and
the cell area moves a little with the outline, so the last step was taken
on the grid:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Core (um2)
     - Cells and taps (um2)
     - Utilization
   * - tile-11
     - 65.232 x 76.41
     - 4,849
     - 3,166
     - 65.3%
   * - tile-12
     - 63.072 x 73.71
     - 4,518
     - 3,130
     - 69.3%
   * - tile-13
     - 62.64 x 73.44
     - 4,470
     - 3,155
     - 70.6%
   * - tile-14
     - 62.64 x 73.71
     - 4,487
     - 3,138
     - 69.9%

The outline of tile-14, 145 sites by 273 rows, was the tile's up to release
1.2. Its core was 61.776 x 72.63 um. The floorplan check holds the routed
tile to 70% within half a point. The record "Outline at 70% utilization"
has the runs.

Release 1.3 stitches the tile's chains gate by gate (section "Release 1.3:
1.5 GHz grade"), which takes 1,156 hold buffers out of the tile, and the
routed tile then filled 68.0% of that core (run tile-r6). Seven rows less,
145 sites by 266 rows (62.64 x 71.82 um, core 61.776 x 70.74 um), hold it
at 70.18% (run tile-r11). The width, and with it the top's outline, stays.
Release 1.4's spare cells and the hold buffers behind the tile's held scan
enable repeaters need three rows of that back: 145 sites by 269 rows
(62.64 x 72.63 um, core 61.776 x 71.55 um, 4,549.5 um2) at 70.13% (run
tile-s7, section "Release 1.4: spare cells").

The tile's aspect was chosen so that the two rows and their channels leave
the strip tall enough for the crossbar's horizontal wires (section "Rows,
channels and strip").

Rows, channels and strip
^^^^^^^^^^^^^^^^^^^^^^^^

The floorplan script reads the tile's size from its abstract and derives
the rest. The channels are what the grid allows just under 10 um:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Derivation
   * - between tiles of a row
     - 9.936 um
     - 23 x 0.432 um
   * - between the rows
     - 9.99 um
     - 37 rows

Six tiles and five channels span 425.52 um. With 6.912 um at the west end
and 7.344 um at the east end the die is 439.776 um wide, and at 2:1,
rounded down to whole rows, 219.78 um tall (96,654 um2). The tiles sit on a
pitch of 72.576 um across and 82.62 um up, from the lower left corner of
tile 0 at (6.912, 63.45) um. The back row ends on the north core margin,
and the strip takes the rest, 63.45 um or 235 rows from the die's south
edge (release 1.3, with a tile of 266 rows: 65.07 um, 241 rows; release
1.2, with 273 rows: 61.29 um, 227 rows).

The strip's height has to carry the crossbar's horizontal wires. The worst
cut is the die's vertical middle, between tile columns 2 and 3, which these
buses cross:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires across the middle
   * - operands and tokens to columns 3 to 5, selected west of the middle near the return pins, 72 a tile
     - 432
   * - weights from the prefetch east of the middle to columns 0 to 2, 130 a column
     - 390
   * - parameters from the control registers west of the middle to the six east tiles, 26 a tile
     - 156
   * - results and drain reads between the collector and the six west tiles, 16 a tile
     - 96
   * - total
     - about 1,100

The horizontal layers above the cells are M4 (0.048 um pitch) and M6
(0.064 um), 36.5 tracks per um together, of which the router keeps 25% in
hand. The wires across the middle then need 1,100 / (0.75 x 36.5) = 40 um
of strip. The bands at the strip's north edge take another 12 um, and M2
stays with the cells. The strip's core of 60.21 um (63.99 um from release
1.3) leaves about 8 um, and
global routing of run top-15 overflowed by at most three tracks anywhere
(0.7% of the die over capacity), which detailed routing cleared. Placing each column's copy of the return bus under its own
column, as first planned, would put 6 x 768 wires across the die instead
of the operands: run top-13b tried it, and global routing overflowed 11,610
times.

Pins of the top
^^^^^^^^^^^^^^^

All wide buses and the core clock are on the south edge, on M5, in the
buffer's frozen order. The pins are 0.024 x 0.4 um and are spread by the
pin script (``flow/gce_top_pins.tcl``) over the edge's tracks from the west
corner, as placed in run top-15:

.. list-table::
   :header-rows: 1

   * - Group
     - Order
     - x (um)
     - Pitch
   * - activation return
     - ``act_ret_data[0]`` to ``[767]``, then ``act_ret_valid``; bank b, lane l in bits ``[32(2b + l) +: 32]``
     - 2.028 to 186.348
     - 0.24 um
   * - core clock and reset
     - ``clk``, ``rst_n``
     - 219.42, 220.38
     - 
   * - weight stream
     - ``wgt_valid``, ``wgt_ready``, ``wgt_data[0]`` to ``[255]``
     - 221.916 to 295.932
     - 0.288 um
   * - read request
     - ``act_req_valid``, ``act_req_ready``, ``act_req_addr[0]`` to ``[39]``, ``act_req_lane[0]``, ``[1]``
     - 296.22 to 308.604
     - 0.288 um
   * - result write
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[383]``, ``res_addr[0]`` to ``[19]``
     - 308.892 to 425.532
     - 0.288 um

Each bank's 64 return pins take 15.36 um, so the return bus covers only
the west half of the edge while the tiles cover all of it. The register
port, the configuration clock and reset, and scan are on the west edge, on
M4, with pins of 0.4 x 0.024 um on a pitch of 1.008 um from the south, as listed in the pin order of run
top-15:

.. list-table::
   :header-rows: 1

   * - Order from the south
     - y (um)
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - 2.028 to 4.044
   * - ``reg_addr[0]`` to ``[15]``, ``reg_wdata[0]`` to ``[31]``, ``reg_rdata[0]`` to ``[31]``
     - 5.052 to 84.684
   * - ``cfg_clk``, ``cfg_rst_n``, ``scan_en``
     - 85.692 to 87.708
   * - ``scan_in[k]``, ``scan_out[k]`` in pairs, k = 0 to 59
     - 88.716 to 208.668

Pins of the tile
^^^^^^^^^^^^^^^^

Every signal pin of the tile is on its south edge on M5, on every other
track (0.096 um), so the front row faces the strip and the back row faces
the front row across the channel. The core is cut into 4 x ``LANES`` = 8
slices of 7.722 um, and each pin group is centred on the logic that it
feeds. Slice 4l + i takes operand byte i of lane l. The 32 weight bits of
output channel j sit at slice j + 2, between the two slices of channel j
that use them. The token, bank load, parameter, drain and result pins sit
in the middle, where the shared control and the requantizer are, and each
lane's valid bit in the middle of its lane. The pins of scan chain k sit at
the centre of quarter k of the edge, counted from the west.

Register bands
^^^^^^^^^^^^^^

The datapath registers are placed by script at sites computed from their
names, and fixed before the rest is placed (``scripts/slices.tcl``). In the
tile, every slice holds its registers in bands that stack north of its pins,
one row in four columns across the slice:

.. list-table::
   :header-rows: 1

   * - Band
     - Registers a slice
     - First row
     - Row step
   * - operand
     - 8
     - 1
     - 1
   * - product
     - 104
     - 6
     - 2
   * - sum
     - 18
     - 61
     - 1
   * - accumulator
     - 192
     - 68
     - 2
   * - drain
     - 192
     - 165
     - 2

The accumulator and drain bands take every other row, so the datapath fills
the tile's height and the logic between their registers has room beside
them (run tile-6).

In the strip, the crossbar's registers stand in three bands, each 20 rows
deep. The strip's north edge is tile 0's south edge, at y = 63.45 um, which
is 231 rows above the core's margin of 1.08 um. The output bands are counted
down from it and end 4 and 26 rows under it:

.. list-table::
   :header-rows: 1

   * - Band
     - Rows
     - y (um)
     - x
   * - input registers (edge 1)
     - 4 to 23
     - 2.16 to 7.56
     - over their return pin
   * - output registers of the back row (edge 3)
     - 185 to 204
     - 51.03 to 56.43
     - under the tile pin that each drives
   * - output registers of the front row (edge 3)
     - 207 to 226
     - 56.97 to 62.37
     - under the tile pin that each drives

Where two registers would overlap, the later one takes the next row of its
band. The column bus registers and the selects of each column are left to
the placer under their column. With ``LANES`` = 2 the script places 1,632
registers in the top and 4,112 in each tile, and a check on the routed
database fails if any is unplaced or off its site.

The back row's buses
^^^^^^^^^^^^^^^^^^^^

The tile routes only up to M5, so M6 and M7 over the front row are free. The
top's supply reaches the tiles by stacked vias from M8 straight down to the
tiles' M5 straps, without straps of its own on M6 or M7. The back row's
operand, weight, parameter and drain buses leave the strip, run north over
the front tile on M7 with M6 for jogs, and drop to the back tile's pins in
the channel between the rows. The front row's buses need only the few
microns from their band to the front tile's edge. The top routes signals on
M2 to M7 and its clock on M4 to M7.

No cell can stand on the 84 um over the front tile and the channel, so each
of the 1,446 back-row inputs has one driver in the strip for the whole
wire, and its slew is planned by that driver's strength. From the back band
to a back-row pin the wire is up to 100 um of M6 and M7, about 12.5 ohm and
0.15 to 0.18 fF per um, so 1.25 kohm and 17 fF with the pin. We take
BUFx4f as the weakest driver. At SS it gives an edge of about 54 ps into
17 fF, and the wire adds 2.2 x (RC / 2 + R x C_pin), about 23 ps, so the far
end sees about 60 ps against the limit of 320 ps. That leaves room for
neighbours switching on the bus, which can double the coupling part of the
load. After the repairs at global route, the flow makes every weaker buffer
on such a net a BUFx4f and every weaker inverter an INVx4 (its equal at this
load), puts a BUFx4f behind any other driver, and marks driver and net
dont_touch, so that no later repair weakens the driver or cuts the wire. In
run top-15 it strengthened 1,240 drivers and kept 206 that were stronger.
The back row's outputs are driven by the tile's own port buffers (BUFx2 or
larger), about 100 ps into the same wire.

Two other plans were tried and dropped. A repeater for each input on a
fixed site in the strip's top rows, under its pin, crowded those rows: with
four rows (run top-13) global routing overflowed 4,902 times against 1,343
without them (run top-12)
and setup fell to -377 ps at global route, with 165 ps of clock skew from
detoured tree wires, and with eight rows (run top-13c) setup still fell to
-180 ps. The hold buffers (HB1xp67) are barred from the slew, length and
setup repairs of the top, which had strung them as repeaters with edges of
150 to 180 ps (run top-13), and serve hold repair only.

Clocks and timing budget
------------------------

The engine has two clocks, asynchronous to each other, and two modes. In
the functional mode ``scan_en`` is held at 0, in the shift mode at 1, and
both are timed at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Source
     - func
     - shift
   * - ``clk``
     - south edge
     - the buffer partition's clock spine
     - 666 ps (release 1.2, the 1.41 GHz grade: 709 ps)
     - 5 ns
   * - ``cfg_clk``
     - west edge
     - the control processor
     - 5 ns
     - 5 ns

Both clocks have an uncertainty of 21 ps for setup and 8 ps for hold, and
every cell and net delay is derated by 5% up on late paths and down on early
ones. At the slow corner (SS, 0.63 V, 100 C) a stage of ``clk`` therefore
has 666 ps less the uncertainty (645 ps) and the derate, less 100 to 115 ps
of clock to output and setup of the scan flip-flop (SDFHx1), which leaves
about 505 ps of logic and wire (about 540 ps at release 1.2's 709 ps).
Hold is checked at SS and FF.

Port budgets of the top
^^^^^^^^^^^^^^^^^^^^^^^

Every port has its register at the pin, and each interface's budget holds
for all of its signals in both directions. It is the share of the period
spent outside the engine, counted from the mean arrival of the clock at the
registers, so the tree's own latency is not charged to the port. The
minimum delay outside is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Timed in
   * - ``act_ret_*``
     - ``clk``
     - 280 ps
     - func
   * - ``act_req_*``
     - ``clk``
     - 320 ps
     - func
   * - ``wgt_*``
     - ``clk``
     - 300 ps
     - func
   * - ``res_*``
     - ``clk``
     - 320 ps
     - func
   * - ``reg_*``
     - ``cfg_clk``
     - 2.75 ns
     - func
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - 1.5 ns
     - shift
   * - other ``scan_in``, ``scan_out``
     - ``clk``
     - 1.5 ns
     - shift

Chain 0 holds the configuration domain's flip-flops, so its ports are timed
on ``cfg_clk``. On ``clk`` they would form a crossing without a bound. In
the functional mode no scan flip-flop takes its scan input, so the scan
ports are false paths there.

Crossings
^^^^^^^^^

Only the register port crosses between the clocks. The request and the
acknowledge each land on a two-flop synchronizer. The address, write data
and read data registers are loaded before their request or acknowledge
rises and hold still until after it has been taken on the other side,
which is at least two edges of the receiving clock later. Their paths are
therefore bounded to one core period (666 ps, clock latency not counted) in
both directions, and have no hold check. The two reset inputs enter their
reset synchronizers at any phase and are bounded the same way.

Clock tree
^^^^^^^^^^

Each level has its own tree of BUFx12 buffers with a BUFx12 at the root,
built after detailed placement with a skew target of 25 ps, within the 30 ps
of skew that sign-off allows at port registers, and a slew target of 60 ps
at the slow corner.
The tree's upper levels run on M5, so its wires are estimated with M5's
resistance instead of the kit's default for clock nets. Clock nets are
routed on M4 and M5 in the tile and on M4 to M7 in the top. The tile's
clock pin is driven by a leaf buffer of the top's tree.

Once the tree is built, the clocks are propagated and the port budgets are
counted from the tree's mean arrival. The shift mode is then timed beside
the functional one at SS and FF, so that setup and hold repair covers the
scan ports and every hop of the chains. The top takes one more repair round
on the filled database (run top-6), where one chain hop of the column
registers had missed hold by 3.2 ps after detailed routing.

Tile port budgets
-----------------

The tile's ports are internal to the engine, and their budgets come from
the top's hops on either side of a tile pin. The top spends at most 350 ps
on either side, counted like the top's own from the mean clock arrival.

Into the tile, the worst hop is from a crossbar output register to a back
row tile. The register's clock to output takes about 60 ps at SS. Its wire
runs about 100 um, over the front tile and the channel on M6 and M7, behind
the buffers of the strip and the planned driver of at least BUFx4f (section
"The back row's buses"), about 200 ps. With the 5% derate and up to 30 ps of skew between
the port registers this comes to about 300 ps, which we round up to 350 ps.
The 1.5 GHz grade of release 1.3 keeps the budget: these are the same
wires, the same registers and the same drivers, and none of them depends on
the period. At 666 ps the top's hops into the tiles meet their checks
against the tiles' views with +16.1 ps or more at the routed top (run
top-r11's sign-off of the slack).
The weight, parameter, drain and reset inputs come from the same strip over
the same distance and get the same budget. Out of the tile, the result
bytes take the same wire back to the collector's register and its setup.

Every tile input is driven by a repeater of the top's buses (BUFx4), and
every output sees a repeater and a few um of wire (4 fF). That leaves
666 - 21 - 350 = 295 ps inside the tile for the input repeater and the pin
register's setup, or for its clock to output (338 ps at release 1.2's
709 ps). The tile's input legs meet it with +98.6 ps at global route
before repair (run tile-r0). The scan ports keep 350 ps in
the functional mode and get 2 ns of the 5 ns shift cycle, because the top
joins them to its west edge.

Power
-----

The static drop budget of 3% per rail is shared between the levels, since
their drops add. The tile gets 0.5% and the top 2.5%, because the top
carries the whole engine's current from the bumps while the tile's dense
straps feed short paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
     - Pitch
   * - tile
     - M1, M2
     - rails under the rows, 0.018 um
     - 0.54 um
   * - tile
     - M5
     - vertical pairs, 0.12 um wide, 0.072 um apart, the tile's supply pins
     - 2.592 um
   * - top
     - M1, M2
     - rails under the strip's rows, 0.018 um
     - 0.54 um
   * - top
     - M5
     - vertical pairs in the strip, 0.12 um wide, 0.072 um apart
     - 2.7 um
   * - top
     - M8, M9
     - mesh of pairs, 2 um wide, 1 um apart, the top's supply pins on M9
     - 12.5 um

The top's M8 straps reach the tiles through stacked vias straight down to
the tiles' M5 straps, which leaves M6 and M7 over the tiles to the back
row's buses. The kit's default via arrays on these stacks and from M8 to M9
break the cut spacing (45 nm on V6 and V7, 57 nm on V8), so the grid script
sets the cut pitch to 0.078 um on the stacks and 0.114 um from M8 to M9.

For the top's drop analysis the mesh is fed from bumps on a 50 um grid, 9 by
5 with VDD and VSS alternating. Each bump is modelled as feed points 2 um
apart on the M9 straps of its net under its 16 um pad, written from the
routed top by ``make top-power-sources``. The kit's wire models give M8 and
M9 no resistance, so the flow's own estimate gives them the resistance of
the kit's extraction rules. The tile's own analysis is fed at its supply pins.
A first top grid, with M5 straps every 10.8 um and 1.6 um mesh straps every
25 um, dropped 8% at SS in the flow's own estimate. The grid above drops
1.5% (run top-7).

Power goals, each judged by the sign-off command's goals check at TT:
the workload at most 98 mW for the block with its tiles (release 1.2), an
idle engine at most 25 mW (release 1.2), and one long layer at the
sustained rate at most 221.8 mW (release 1.3: 1.12 times release 1.2's
198.0 mW at 709 ps, run layer-1.2, of which 1.064 is the clock's ratio and
the rest is left for closure). The idle and layer runs have their own
benches and configurations (``signoff/gce_*_idle.toml``,
``signoff/gce_*_layer.toml``), and each tile counts with the power of the
tile's own run.

Verification
------------

The reference model computes a layer exactly as
in "Arithmetic" and "Schedule", with the bank rotation and the shuffle. Its
own unit tests check hand-computed cases, and it writes the layer vectors
that the testbench replays. The self-checking testbench of ``gce_top`` is
written from the interface specification. Its own scoreboard predicts the
requests, the weight beats taken and the result writes of a layer, and its
port checks fail on any transfer after the edge where a domain enters
reset. Its runs, named by their
``+test=`` argument:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - Sustained layers without backpressure. Prints ``FIGURE cycles_per_voxel``, which must be 27, and gives the activity for power.
   * - ``random``
     - Random layers with random backpressure on every port, bit-exact, with the next layer's weights queued so that a beat taken beyond 162 a batch shows. Run with seeds 1 and 2.
   * - ``review``
     - The design review's layers: a single voxel, a cube, a 12-wide layer whose first and last taps are mostly padding, and 13-wide layers with bases that are no multiple of 12.
   * - ``requant``
     - Requantizer extremes against hand-computed results, and the accumulator at full scale.
   * - ``registers``
     - Reset values, field widths, unmapped addresses, writes while ``BUSY`` (``DROPPED`` set, and cleared by the next ``START``) and starts of an empty volume.
   * - ``reset_core,reset_cfg``
     - One run of two tests, each from its own power-up: ``rst_n`` alone in mid-traffic, at each ``clk`` cycle of a write and a read access, and while ``reg_ack`` waits for the request to fall; ``cfg_rst_n`` alone at each ``cfg_clk`` cycle of an access at several phases, and a request high at the edge where the domain leaves reset. The sign-off command takes twelve runs at most.
   * - ``dropped``
     - ``DROPPED`` (release 1.4.1): a write to each kind of register while busy, ``START`` while busy and the ``START`` that clears it, empty and oversize starts, each reset alone in mid-layer, and reads and writes aimed at the edge where ``BUSY`` falls.
   * - ``resets_both``
     - Both resets at their minimum lengths from a random start state, at each cycle of an access.
   * - ``vectors``
     - The model's layer vectors, bit-exact.
   * - ``weight_hold``
     - A weight source that holds its beat across ``rst_n`` and is flushed as specified.

The project's own checks cover the targets that sign-off does not measure.
Each runs on the routed databases and has a ``-fault`` target that feeds it
a bad input and passes only when the check fails. ``make checks`` and
``make check-faults`` run them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Fault
   * - ``check-scan``
     - Traces every chain in the database and shifts a pattern through it in the netlist at 200 MHz.
     - a flip-flop with its scan enable tied low
   * - ``check-reset``
     - Four-state simulation from power-up on the RTL and the synthesized netlists; no control output is unknown after reset.
     - ``res_valid`` without its reset
   * - ``check-flat``
     - Timing across the hierarchy from both levels' final netlists and parasitics, setup at SS and hold at SS and FF, in both modes.
     - a core period of 600 ps
   * - ``check-latency``
     - At most five registers from the return pins to every tile's operand registers.
     - two more registers before one operand pin of the last tile
   * - ``check-floorplan``
     - Utilization, rows, channels, pin sides and order, orientation, chains and layers against the settings and the targets.
     - a mirrored tile, a return pin moved to the east end
   * - ``tile-slice-check``, ``top-slice-check``
     - Every listed register on its site.
     - a moved register
   * - ``tile-vt-check``, ``top-vt-check``
     - SLVT at most 28% of the cells of each level.
     - every cell SLVT
   * - ``check-eq``
     - Each level's final netlist equal to its RTL, the tiles compared at their pins.
     - one gate changed in the tile's netlist
   * - ``check-spares``
     - Spare clusters of both levels (release 1.4): mix, fixed places, inputs tied, outputs open, under 2% of the placed cells, every register within reach, all in the hand-off netlist.
     - a spare input cut from its tie net, a tile with one cluster left
   * - ``check-spares-eco``
     - The ECO's spares (release 1.4.1): each taken spare wired with no input on its tie net or open, every spare at release 1.4's place.
     - a spare moved by one site
   * - ``check-masks``
     - The GDS layers that differ between release 1.4's top and the ECO's, by XOR: metal and via layers only.
     - a shape added on the active layer
   * - ``check-dropped-mutants``
     - 69 mutants of ``DROPPED``'s set, clear, reset and read term in the patched copy, each caught by the bench.
     - a copy of the bench without the ``dropped`` run

``make ci`` runs the landing checks (``scripts/ci.sh``): sign-off's lock,
design, bench and mutant checks at both levels, the model's tests, the flow
at full size to the routed database, the flow gate, an early sign-off of
each placed level, and the checks above. The flow gate
(``scripts/flow_gate.sh``) reads each level's final setup and hold slack and
the last router violation count, and fails on a negative slack or a
violation that ``signoff/pending`` does not list.

Sign-off then judges each level in one run: the testbench on the RTL and the
netlists with coverage and mutants, equivalence, clock-domain crossings,
setup and hold in both modes at SS and FF with extracted parasitics and 5%
OCV, port budgets and skew at the port registers, slew, capacitance and
fanout, placement, routing and antennas, the power grid and static drop,
and DRC and LVS.

RTL freeze
----------

The RTL is frozen at commit 4dcab77, the last one to change ``rtl/``. Both
levels reached GDS at full size from it, and every mode of both levels has a
whole sign-off run on record: runs tile-11 and top-11 of ``make signoff``,
both SIGNOFF PASS, and at the present outline run rel-1, SIGNOFF PASS at
both levels with the release bars. A later change of the RTL needs a reason from a sign-off
report, a review finding or a failing test, named in its commit. Release
1.1's register left ``rtl/`` as frozen and came as a patch applied by ECO
(section "Release 1.1: the REMAINING register"). Release 1.2 folds that
patch into ``rtl/``, the bench, the model and ``design.json``, adds the
clock gates whose reasons are the lines of release 1.1's power breakdown,
and builds both levels anew from them (section "Release 1.2: power
recovery"). Release 1.3, the 1.5 GHz grade, changes no RTL: its changes are
in the constraints, the clock tree, the chains' order, the hold repair and
the tile's height (section "Release 1.3: 1.5 GHz grade").

The outline joins the targets here, as goals of the sign-off figure
``die_area_um2``: at most 4,700 um2 for the tile and 98,500 um2 for the top.
The tile is sized for 70% utilization of its core (section "Tile size"),
and two rows of six tiles with their channels and the strip give the 2:1
outline of the top (section "Rows, channels and strip"):

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Run
   * - ``gce_tile``
     - 62.64 x 72.63 um (release 1.4; 62.64 x 71.82 um, 4,499 um2, in release 1.3; 62.64 x 73.71 um, 4,617 um2, up to release 1.2)
     - 4,550 um2
     - tile-s7 (tile-r11 for release 1.3's outline, tile-14 and rel-1 for release 1.0's)
   * - ``gce_top``
     - 439.776 x 219.78 um (2.001 : 1)
     - 96,654 um2
     - top-14 and rel-1 (sign-off ``die_area_um2``)

The outline was changed after the freeze, from 455.328 x 227.61 um with a
tile at 65.3% utilization (runs tile-11 and top-11), without a change of the
RTL.

Release 1.1: the REMAINING register
-----------------------------------

Release 1.1 adds one read-only register, ``REMAINING`` at 0x0024, which
gives the result writes that the running layer still has to make (interface
specification, section "Remaining writes"). The collector already counts
them down to find the layer's end (``writes_left_q``, 21 bits, loaded at the
layer's start and reset by ``rst_n``), so the change adds no flip-flop: the
count leaves the collector as an output and joins the control registers'
read mux at its own address. The read data register of the register port,
``u_reg_port_core.xfer_rdata``, takes the count when the access is
performed, and holds it while the acknowledge crosses to the configuration
domain, as for every other register. The crossing is the existing one
(qualified by the synchronized acknowledge), with 21 more bits that can be
non-zero.

Only the next state of ``xfer_rdata[20:0]`` changes. Its fan-in cone is the
read mux, so the new logic is a decode of 0x0024 and one more input on each
of the 21 bits' OR trees. In the patched synthesis the cones of these 21
registers hold 422 gates and 842 nets, against 392 gates in release 1.0's.
A copy of the whole cone is the most that the change can need, and bounds
the ECO's cell and net goals.

The count's registers stand in the collector (about x = 229 um in release
1.0's top) and the read data registers along the strip from x = 2 um to
216 um, so the count's legs are up to 241 um long. They are not the tight
ones: the count reaches the read mux late in its tree and keeps more than
170 ps of slack at SS. The tight legs are the address's, from
``access_addr`` through the new decode into ``xfer_rdata[5:0]``, whose
slack falls from +31 to +69 ps in release 1.0 to about +12 to +32 ps. These
are the paths to watch in the ECO's timing reports.

The change is made as an ECO on the routed top of release 1.0, which stays
as it is. The RTL patch is applied to a copy of the sources, which is
synthesized with the script of the base. Synthesis numbers its gates anew
on every run, so the patched netlist's gates and nets are renamed, its
registers take the routed database's cells, and the scan chains that the
layout stitched are written into it. The router's netlist update then
compares it with the routed database at every register, block and output
port, proves which nets the database already has, brings in only the gates
of the new cones and removes those that no longer drive anything. The new
cells are placed beside their pins with every other cell held, the changed
nets are routed incrementally, and the routed repair of the base mends the
slew and timing that the new loads cost. Sign-off then holds the result to
release 1.0's ports, pins, outline, clock tree and placement, proves it
equal to the patched synthesis, and bounds the cells added and removed and
the nets rerouted by the cone sizes above. The tile does not change: the
ECO's top places release 1.0's tile views.

Release 1.2: power recovery
---------------------------

Release 1.1 draws 109.1 mW at TT on the workload (run rel-1.1): 46.2 mW in
the top's own cells and 62.9 mW in the twelve tiles, 5.24 mW each. The
breakdown of that run (record of the release 1.1 power breakdown) finds
three causes.

* Clocked registers that hold. Every flip-flop of the top and the tile's
  pipeline registers take the clock in every cycle, whether or not their
  value can change. An SDFHx1 that is clocked draws 1.7 to 2.1 uW at TT
  whatever its data does; one behind a closed gate draws about 0.1 uW. In
  the top the registers draw 28.9 mW, and 26 mW of that is in groups that
  load only on an enable: the crossbar's column bus registers (4,608 flops,
  9.7 mW), the weight FIFO entries (3,072, 5.7 mW), the crossbar's selects
  (1,536, 2.9 mW), its input and output data registers (768 each, 1.5 mW
  each), the collector's queue and pin registers (1,172, 2.0 mW), the
  address tables (768, 1.4 mW), the distribution register (256, 0.5 mW)
  and the settings (383, 0.7 mW). In the tile the operand, product and sum
  registers (1,040, 2.0 mW) load every cycle, though a lane carries a token
  in only 15 to 16% of the workload's cycles; the requantizer (303,
  0.55 mW) has a read in 4.7% of them, and the channel parameters (189,
  0.33 mW) change only at a register write.
* The clock network that feeds them: 10.5 mW in the top's tree and 1.4 mW
  in each tile's (17 mW over twelve), all of it BUFx12.
* The workload itself is mostly configuration: of its 13,393 cycles the
  layer runs in about 2,000, and the engine waits for register writes in
  the rest. Power on the workload is therefore close to idle power, and an
  idle engine draws nearly as much as a busy one.

Leakage is 0.37 mW in the top and 0.04 mW in a tile (0.9 mW in all) and
is not a cause at TT.

The changes, each at its cause, with the saving estimated from the
breakdown (the register groups' power times the share of cycles in which
their gate stays closed, from the workload's activity):

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate enable
     - Gates
     - Estimated saving
   * - crossbar input data, per bank
     - ``act_ret_valid``
     - 12
     - 1.3 mW
   * - crossbar column bus, per column and bank
     - the column's copy of ``act_ret_valid``, one cycle later
     - 72
     - 8.5 mW
   * - crossbar selects, per column, row and lane
     - the token valid for that lane
     - 24
     - 2.6 mW
   * - crossbar output data, per column, row and lane
     - the lane's token valid at edge 2
     - 24
     - 1.3 mW
   * - weight FIFO entries, per entry
     - a beat accepted into that entry
     - 12
     - 5.6 mW
   * - distribution register
     - the head leaving the FIFO
     - 1
     - 0.45 mW
   * - collector queue entries: address, and each byte column
     - the cycle that writes them
     - 10
     - 1.3 mW
   * - result pin data and address
     - a new result moving to the pins
     - 1
     - 0.7 mW
   * - address table entries
     - the step that fills the entry
     - 32
     - 1.3 mW
   * - settings, shuffle table, parameter write registers
     - reset, or any write while the engine is not busy
     - 1
     - 0.7 mW
   * - tile operand registers, per lane
     - ``op_valid`` of the lane
     - 2
     - 12 x 0.10 mW
   * - tile product registers, per lane and channel
     - the lane's token at the operand stage
     - 8
     - 12 x 1.33 mW
   * - tile sum registers, per lane
     - the lane's token at the product stage
     - 2
     - 12 x 0.24 mW
   * - requantizer stages
     - the valid of the stage before
     - 6
     - 12 x 0.52 mW
   * - channel parameters, per channel and field, and the write data
     - the parameter write
     - 13
     - 12 x 0.33 mW

The registers' share adds to about 24 mW in the top and 2.5 mW in each
tile, 54 mW in all. The leaf buffers of the tree that drive gated
registers stop with them; with about three quarters of the top's
registers and four fifths of the tile's behind gates, their share of the
tree is estimated at 5 mW in the top and 0.8 mW in each tile. The gates'
own clock pins cost about 0.4 mW in all. The estimate for release 1.2 is
then about 40 mW on the workload, against the goal of 98 mW, and an idle
engine keeps its tree's trunk, the gates' clock pins and the registers
without a gate (the tokens, state machines, counters and the register
port, about 2,000 flip-flops in the top and 120 in a tile), estimated at
10 to 15 mW against the idle goal of 25 mW.

Rules of the gates:

* A gate opens in the cycles in which its registers' next value can
  differ from the present one, so that a gated register equals the
  ungated one in every cycle in which a later stage reads it. Its
  registers take their data unconditionally behind it. Where a register
  is read only with a valid, it may hold an older value otherwise: a
  return beat that arrives while the core is in reset loads the input
  register but not the column bus, whose strobe copy is reset, and no
  token reads the column bus before the next beat reloads it.
* A register with a synchronous reset stays ungated, unless the reset is
  part of the gate's enable (the settings gate).
* Every enable starts from flip-flops of the same clock, or from an input
  pin whose budget leaves the gate its setup at SS: at the top
  ``act_ret_valid``, ``wgt_valid`` and ``res_ready``, through one or two
  gates; at the tile ``op_valid`` and ``param_valid``, with the tile's
  budget of 350 ps.
* The test enable of every gate is ``scan_en``, so that the shift mode
  clocks every chain register; in the functional mode and in capture the
  gates follow their enables.

One thing changes at the pins: ``res_data`` and ``res_addr`` hold the last
write while ``res_valid`` is low, where they followed the queue's head
before (interface specification, section "Result writes"). Inside, the
tile's operand bytes hold their last valid value between tokens, and a
tile's ``res_data`` holds its last result.

Measured (record "Release 1.2 power recovery"). The gates (runs tile-g1
and top-g1) took the tile from 5.24 to 2.50 mW and the top's own cells
from 46.2 to 22.7 mW on the workload, 52.7 mW for the block. They also
brought the tile's clock tree to the top of its list (0.82 of 2.50 mW)
and its utilization out of the floorplan band (71.38%), with 1,463 BUFx12
in the top's tree and its clock gates sized up to DC cells. The trees
were then built with BUFx4f and BUFx6f beside BUFx12 and plain ICG cells
(runs tile-g2 and top-g2): the tile came to 2.03 mW and 69.66%, and the
release run gives 43.9 mW for the block on the workload and 13.3 mW
idle (rel-1.2), against the goals of 98 and 25 mW. The estimate of 40 mW on
the workload came within 4 mW, the top's tree and its hold buffers keeping
more than it allowed for, and idle came within the estimate of 10 to
15 mW. Vt and size recovery, and operand isolation
in the crossbar, were not needed for the goals and were not made.

Release 1.3: 1.5 GHz grade
--------------------------

The die's top bin takes the engine at 1.5 GHz: 666 ps at SS (0.63 V,
100 C), with the same uncertainties (21 ps setup, 8 ps hold), the 5% derate
and every other target of release 1.2. Release 1.2 stays as the 1.41 GHz
grade. What follows from the period:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (709 ps)
     - Release 1.3 (666 ps)
   * - logic and wire in a core stage at SS (section "Clocks and timing budget")
     - about 540 ps
     - about 505 ps
   * - register port and reset bounds (one core period, section "Crossings")
     - 709 ps
     - 666 ps
   * - top's share of a tile pin, and the tile's own (section "Tile port budgets")
     - 350 ps, 338 ps
     - 350 ps, 295 ps
   * - port budgets of the top: return, weight, request and result, register port
     - 280, 300, 320 and 320 ps, 2.75 ns
     - the same, in ps: the buffer partition's launch and wires are no faster
   * - first access after ``START``: clock-ratio condition of ``REMAINING``
       (interface specification, section "Remaining writes")
     - about 45 ns, a period of at most about 1.09 ns
     - about 45 ns, a period of at most about 1.09 ns
   * - latency from the return pins to the operand register
     - 4 cycles (bound 5)
     - 4 cycles (bound 5)
   * - ``cfg_clk`` and scan shift
     - 200 MHz
     - 200 MHz

Analysis. Both levels were first built at 666 ps with release 1.2's RTL and
flow (runs tile-r0 and top-r0; the record "Release 1.3: the 1.5 GHz grade"
has the classes at each stage). The tile met the period after its own
repair at global route (+16.2 ps) and ended at +24.0 ps; its only miss
before repair, the operand register's bank select into the product rows
(-32.8 ps at global route), fans out to all four channels, and the
repair's sizing served. The top ended at -14.1 ps, with every miss on the
weight stream's valid, and at global route before repair on the hops into
the tiles (-40.9 ps), the crossbar's select (-24.1 ps) and the result legs
(-35.9 ps), which the repairs and detailed routing met.

.. list-table::
   :header-rows: 1

   * - Class
     - Cause
     - Change
     - Expected gain
     - Measured (the router's class analysis of the routed top-r11 or tile-r11)
   * - ``wgt_valid`` to the FIFO entries' gate enables (-10.8 ps routed)
     - each gate is clocked 140 ps before its 256 flip-flops, which spread
       over 100 x 88 um, and its enable starts at the port budget of 300 ps
       from the mean arrival
     - a shorter branch below every gate: a tree of SLVT buffers
     - about 20 ps: SLVT clock buffers are some 13% faster, on a branch of 140 ps
     - +19.5 ps (run top-r11); copying each gate for each group of 64
       flip-flops (top-r1) gained as much with 36 cells more, and broke
       with the SLVT tree (top-r3)
   * - ``wgt_valid`` to the credit count (-2.3 ps routed)
     - the pin's fanout to 13 gate enables and the credit logic
     - the same tree, which moves the credit registers' capture less than
       the launch reference
     - a few ps
     - +11.8 ps
   * - hops into the tiles (parameters, weights, drain reads, reset) and
       the tiles' results to the collector, before repair
     - 100 um wires over the front row and the channel, 43 ps of period
       less than at release 1.2
     - none beyond the flow's repair; the tile's budget of 350 ps stays
     - none needed
     - +27.9 ps or more
   * - crossbar select (byte select to the output data, one of 48)
     - logic depth of the select
     - repair's sizing within the SLVT cap
     - none needed
     - +39.0 ps
   * - tile: operand to product
     - fanout of the bank select
     - repair's sizing
     - none needed
     - +34.6 ps (run tile-r11)

Sign-off's worst slack on the same layouts is +23.1 ps in the top and
+30.4 ps in the tile, hold +6.9 ps and +10.1 ps (run rel-1.3); the class
analysis reads the top lower than sign-off does (+11.8 ps on the credit
count).

No path class needed a new pipeline stage, a register moved across a unit
or a change of the RTL, so the latency stays at four cycles and release 1.3
is not an architecture change. The SLVT share is 19.3% in the top and
21.9% in the tile (run tile-r11, top-r11), against the cap of 28%.

Hold buffers. Release 1.2's top had 16,774 hold buffers, the tile 1,554.
The port registers arrive within a few ps of the mean arrival at FF, so
their arrival is not the main cause; the return pins need about 40 ps of
delay a bit at FF from the derate on the tree between the reference
register and the pin register, the hold uncertainty and the hold time,
which the budget's minimum of 0 gives them. The main cause was the chains:
with release 1.2's gates, flip-flops next to each other belong to
different gates whose clock paths part near the root, and a chain stitched
by location hopped between them at almost every flop (4,900 of 7,353 hold
buffers at the tree of run top-r4 fed scan inputs). The changes, each
measured at the routed top:

* The SLVT tree: 15,498 to 15,150 (top-r2).
* Hold repair aimed at 3 ps past the hold check in place of 10, with the
  routed repair round at 3 ps as before: 13,701 (top-r4).
* Chains gate by gate in both levels (``scan_by_gate``): top 3,607, tile
  399 (runs top-r11 and tile-r11), against goals of 6,000 and 1,554.

The port registers' arrival still counts at the margin: with the tile of
tile-r0 the top had 6,145 hold buffers (top-r10), 1,192 of them on the
result pins, whose registers arrived 7 ps before the mean; one buffer more
above the result pin gate brought that to 5,236 (top-r12), and is not in
release 1.3, whose top meets the goal without it.

The tile's outline. With its chains gate by gate the routed tile filled
68.0% of its core, outside the floorplan check's band, and each of three
trials that kept the outline and met the tile's hold buffer goal fell out
of the band too (tile-r7 to tile-r9). The tile is therefore seven rows
shorter (section "Tile size"), at 70.18%; its width, the top's outline,
the channels, the top's pins and their order stay release 1.2's.

Power goals, set before any change (section "Power"): the sustained layer
at most 1.12 times release 1.2's figure at 709 ps, the workload at most
98 mW, idle at most 25 mW.

Release 1.4: spare cells
------------------------

Release 1.3 has no spare cells, so any logic change after its base layers
are made needs a new mask set. Release 1.4 is release 1.3 with spare cells
in the base layers of both levels. Function, RTL, bench, the 666 ps period
and every target of release 1.3 stay as they are, and a later change can be
made in metal and vias alone by wiring spares.

The mix. A spare cluster holds the cells that small control changes are
built from, in the design's own style:

.. list-table::
   :header-rows: 1

   * - Cell
     - Top cluster
     - Tile cluster
   * - ``SDFHx1`` (the design's scan flip-flop)
     - 2
     - 1
   * - ``NAND2xp5``, ``INVx1``
     - 3 each
     - 2 each
   * - ``NOR2xp67`` (top), ``NOR2xp33`` (tile)
     - 3
     - 2
   * - ``NAND3xp33``, ``NOR3xp33``
     - 1 each
     - none
   * - ``AOI21xp5``, ``OAI21xp5``
     - 2 each
     - 1 each
   * - ``AOI22xp5``
     - 1
     - 1
   * - ``OAI22xp5``
     - 1
     - none
   * - ``XOR2xp5``
     - 1
     - 1
   * - ``AO22x1`` (a multiplexer with an ``INVx1`` on the select)
     - 1
     - 1
   * - ``BUFx4f``
     - 4
     - 1
   * - ``TIELOx1``, which holds every input of the cluster low
     - 1
     - 1
   * - cells
     - 26
     - 14

The kit has no 2-input multiplexer cell in this library, so ``AO22x1`` is
the cluster's multiplexer. Every spare is LVT, the flavour of the design's
flip-flops and of most of its logic. An unused spare only leaks, and LVT
leaks about a tenth of SLVT. The top's clusters carry four ``BUFx4f`` and
the stronger ``NOR2xp67``: the registers of one control change lie up to
190 um apart along the strip (release 1.4.1's change reads registers from
x = 53 to 241 um), and the small spare gates can't drive such wires, so
every branch longer than 25 um starts at a spare buffer (section "Using
the spares").

Counts. Release 1.1's ECO, the REMAINING register, added 71 cells for 21
read bits, about 3.4 gates a changed register bit, and needed no
flip-flop. The DROPPED change of release 1.4.1 synthesizes onto the spare
masters as 23 gates and one flip-flop where it decodes the address
again, and as 9 gates where it reads the decodes that the routed top
already has (section "Release 1.4.1: the DROPPED bit"); its long branches
take as many spare buffers again. A top cluster of 19 gates, four buffers
and two flip-flops therefore carries a one-bit control change with a few
of its neighbours (release 1.4.1 took 19 spares from five clusters, run
eco-s14). Spares stay under 2% of each level's placed
cells (measured below). The tile's likely changes are a requantizer
rounding or clamp fix, a fix in one accumulator slot's control or in the
operand and product control registers: a few gates in each slice
or one flip-flop and a handful of gates, so its cluster is smaller.

Places. The clusters are spread by a query of the placement. A trial
global placement, in a session of its own so that the stage's netlist
stays as it is, shows where the registers go, and clusters are chosen
greedily over a grid (4 um in the top, 2 um in the tile) in three passes:

1. In the top, the control units (the register port's two halves, the
   control registers, the sequencer and the two reset synchronizers) until
   each of their registers has a cluster within 20 um. A change most often
   lands there, and its cone spans many gates for few registers.
2. Every register of the trial, until each has one within the level's
   reach. In the top these land along the strip on the crossbar, the weight
   FIFO and the collector, and in the channels; in the tile on the
   requantizer, the accumulator bands and the control registers.
3. Registers move again in the real placement, so a last pass adds a
   cluster wherever a site of the rows still lies beyond the reach.

The stated distance therefore holds wherever a register lands: every
register of the top has a cluster within 35 um, every register of the tile
within 20 um. make check-spares measures it on the routed levels.

Each cluster's cells go onto the free sites nearest its centre, largest
first, fixed (``FIRM``), set ``dont_touch`` and kept from sizing, buffering
and removal, inputs tied low through the cluster's tie cell and outputs
open. In a channel between tiles a cluster takes several rows. This is the
stage after the slice registers and before global placement (``5_spares``,
``flow/spares.tcl``), so repair, the clock tree, routing and fill work
around the spares, and the hand-off netlist keeps them. Equivalence and LVS
see them as cells with no observable output.

Scan. The spare flip-flops are the design's scan cell, ``SDFHx1``, but
they stay off the chains while unused, with clock, scan enable, scan input
and data tied low: an unused flop on a chain would only lengthen it, and a
tied clock would stop its shift. Resets are synchronous in this design,
so a spare flop needs no reset pin; the reset term is built into its data
logic from spare gates. An ECO that takes a spare flop joins it to a chain
in metal: its clock and scan enable come from the nearest register on an
ungated clock leaf, and it is spliced into that register's chain just
ahead of it (the previous hop's net to its scan input, its output to the
register's scan input). The chain grows by one flop and its inversion
flips past it; the scan check reads the chains from the database, so its
table follows.

Using the spares. A change is made on the routed top by a scripted stage
(``flow/eco_spares.tcl``), with every cell held where it is:

1. The patched RTL is synthesized whole, for the change's size and for
   sign-off's equivalence (``scripts/eco_cone_size.py`` gives the changed
   registers' cones by cell type).
2. The change's logic is written over the routed top's own signals, as a
   small module (``eco/*_cone.sv``) whose ports a binding
   (``eco/*_binding.tcl``) ties to register pins of the routed netlist, to
   pins found by query, or to spare flops. It is synthesized onto the spare
   masters alone, with the arrival of its inputs as constraints.
3. Each gate gets a place at the mean of what it connects to, then the
   nearest free spare of its master, and moves and swaps among free spares
   shorten its nets. Each input takes the copy of its signal (the signal or
   one behind buffers) that arrives first, a copy whose own paths keep
   little slack costing more.
4. The spares' tie-offs are removed and their pins wired. A spare flop takes
   its clock and scan enable from the nearest register on an ungated clock
   leaf and joins that register's chain. Every branch longer than 25 um
   starts at a spare ``BUFx4f`` beside its driver.
5. The router routes the rewired nets alone (global and detailed routing of
   the changed nets, others kept), and the stage fails on any cell added,
   removed, resized or moved, or any router violation.

Timing is then repaired only with spares and wiring. A needed master that
no cluster near the change has left is taken from the next cluster out, at
the cost of a longer wire and a buffer; where no cluster has one, the cone
is synthesized again without that master.

Measured on the routed levels of release 1.4 (runs tile-s7 and top-s12):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Worst register to a cluster
   * - top
     - 55
     - 1,430
     - 1.48%
     - 30.1 um
   * - tile
     - 14
     - 196
     - 1.10%
     - 17.0 um

The tile's spares took its core of release 1.3 from 70.18% to 70.50%
(run tile-s1), at the edge of the floorplan band. They also brought out a
fault that release 1.3 hid: hold repair had sized the scan enable's
repeaters down to delay cells, one of which drove ten pins at 361 ps of
routed slew against 320 (run tile-s3). The repair stage now holds those
repeaters from later sizing, and the hold buffers that then take their
place, with the spares, need three more rows: 62.64 x 72.63 um (4,549.5
um2, die goal 4,700), 70.13% (run tile-s7). Its width, the top's outline,
the channels, the top's pins and their order stay release 1.3's. The back
row of tiles moves down by 0.81 um and the front row by 1.62 um, so the
strip is six rows shorter.

A change of release 1.1's size costs more than the clusters near one
unit hold: its 21-bit read term synthesized onto the spare masters is 59
gates, most of them ``INVx1`` and ``OAI21``, about eleven top clusters and
some 21 buffers, so it would draw on clusters up to about 70 um from the
register port. Near the collector's east end even a change of
``DROPPED``'s size reaches further than 70 um. A richer mix for the
control units' clusters was tried and cost the top its hold buffer goal
(run top-s11).

Release 1.4.1: the DROPPED bit
------------------------------

Release 1.4.1 adds bit 2 of ``STATUS``, ``DROPPED``, which tells software
that a register write was ignored because ``BUSY`` was set (interface
specification, section "Dropped writes"). The change is confined to the
control registers. They gain one flip-flop, ``dropped_q``, beside
``busy_q`` and ``done_q``. It has a synchronous reset like theirs and no
clock gate, as the rules of the gates ask of a register with a synchronous
reset (section "Release 1.2: power recovery").

The change is made on release 1.4's routed top in metal only, from the
spare cells that release 1.4 places (section "Release 1.4: spare cells"),
so its logic must stay small. Every term that it needs is already decoded
in the control registers:

* The set is ``write && busy_q``, a write that the core domain performs
  while busy. ``write`` is ``access_valid && access_write``.
* The clear is ``start``, the condition at which the state machine takes a
  start, and the core domain's reset ``rst_n``. Both take priority over the
  set, though ``start`` and the set never meet, because ``start`` needs
  ``busy_q`` low.
* The read term is ``dropped_q`` at bit 2 of the read mux's ``STATUS``
  item. Among the existing registers, only the next state of
  ``u_reg_port_core.xfer_rdata[2]`` changes. Its cone gains the decode of
  0x0008 with ``dropped_q``, one more input on bit 2's OR tree.

The ECO therefore needs one spare flip-flop for ``dropped_q`` and a few
gates for its next state and the read term. The address decodes that it
needs are in the routed top already: the write that is not ignored
(``settings_write``), the decode of 0x0008 for the read mux, and the three
parts of the decode of 0x0004 (bits 15:8 zero, bits 7:4 not all zero,
bits 3:0 equal to 4). ``scripts/eco_taps.py`` finds the nets that compute
them by their function, evaluated on every state of the access registers
with the cells' Liberty functions (the taps file of release 1.4.1's
commit), so a match is a proof over those registers, and the cone over the
routed top's signals reads those nets. Synthesized onto the
spare masters it is 9 gates; decoding the address again from the
registers' outputs took 23 (runs eco-s1 to eco-s13). The read term joins
bit 2's tree below its hold multiplexer, on the input of the tree's last
gate that keeps most slack, so that the late path of the read data gains
nothing. In run eco-s14 it took 9 gates, 9 spare buffers on long branches
and one spare flip-flop from five clusters, 180 nets were routed anew
(goal 290), and the top's worst paths stayed release 1.4's (setup
+18.37 ps and hold +6.86 ps in the flow). The record "Release 1.4.1: the
DROPPED ECO" has the runs. Neither the latency of an
access or a layer nor the period changes. The new flip-flop's next state
takes the same ``start`` term as the state machine, from flip-flops of the
same clock, and the read mux gains one term.

Release 2.0: three rows of four
-------------------------------

Release 2.0 is one RTL, release 1.4.1's function, laid out in two outlines
from one set of scripts. ``DROPPED`` moves from the ECO into the RTL, so
synthesis builds ``dropped_q`` and its terms in the base layers of both
outlines, and the spare clusters keep release 1.4's plan. The top in two
rows of six (``gce_top``) is built with release 1.4's settings, and the tile
is release 1.4's. The scripts take the arrangement from each level's
settings (``tile_rows``, ``tile_columns``, and the die's aspect or the
strip's height), find the tiles and pins by query, and read the tile's size
from its abstract. Both tops' repairs read the constraints again once the
tree, the global routes or the extraction give the wires (setting
``constraints_on_wires``), because read before the wires a port budget
counted from another register than sign-off's, which moved a port path by
up to 8 ps in release 1.4.1's ECO round. The tile keeps its release 1.4
layout and so its repairs read them as before.

Release 2.0 lays the same top module out a second time, as ``gce_top_3x4``.
The twelve tiles stand in three rows of four, all R0 with their pins to the
south, and tile column c holds tiles 3c, 3c + 1 and 3c + 2 from the south.
The strip of the top's own logic runs along the south edge against the
buffer partition, and the south edge keeps the buffer's frozen pin order
(section "Pins of the top"). The register port and scan stay on the west
edge. The channels keep today's widths, and the die may take at most 98,500
um2. The middle cut of the crossbar, tiles 0 to 5 to the west and 6 to 11 to
the east, now falls between tile columns 1 and 2.

The figures below were derived before the first layout of this outline. They
come from release 1.4's routed top (run top-s12, as the release run
rel-1.4.1 signed it off), from sign-off's reports of that run, and from a
scratch design of a few cells and wires timed in OpenSTA. Nothing here was
placed or routed in the new outline, so every figure for it is an estimate.
The scripts are ``scripts/outline_*.tcl``. The ones that open the routed top
take its DEF (``DEF``) or a database (``DB``), and the timing ones take the
parasitics that ``scripts/outline_extract.tcl`` writes (``SPEF``) and the
strip height (``STRIP``, 94.50 um by default).

Outline and strip
^^^^^^^^^^^^^^^^^

Four tiles of 62.64 um and three channels of 9.936 um, with 6.912 um at the
west end and 7.344 um at the east end, give a width of 294.624 um (682 x
0.432 um). Above the strip stand three tiles of 72.63 um, two channels of
9.99 um and the north margin of 1.08 um, 238.95 um in all, so the die is
238.95 um plus the strip tall.

The strip is sized from the top's own cell area at the density of today's
strip (``scripts/outline_area.tcl``). Cells outside the tiles, without fill
and taps, take 12,091 um2 in the strip and 987 um2 in the channels. The
strip's core is 437.616 x 62.37 um (27,294 um2), so today's strip is 44.3%
full. The new strip's core rows are then::

    rows = ceil(12,091 um2 / 0.443 / 292.464 um / 0.27 um) = 346

and with the four margin rows the strip is 94.50 um tall. The channels of
the new outline hold about as much area as today's (5 x 155.25 x 9.936 plus
6 x 62.64 x 9.99 um2 today, 3 x 237.87 x 9.936 plus 8 x 62.64 x 9.99 um2
then), so the cells in today's channels stay in channels.

The register bands share their rows with other cells. Today the input band
takes rows 4 to 15 of the strip and its rows are 57% full, and the two
output bands take 16 rows of their 20 each, at 45% and 49%. In three rows
there are three output bands, each ending 4, 26 and 48 rows under the
strip's north edge, and each holds the 288 registers of its four tiles at
the same x as today, so each still takes 16 rows. The third band therefore
costs no area as long as other cells may fill its rows as they fill the two
bands of today. Kept free of other cells, it would take 22 rows more.

.. list-table::
   :header-rows: 1

   * - Case
     - Strip
     - Die (um)
     - Die area
     - Against 98,500 um2
   * - strip cells at today's density
     - 350 rows, 94.50 um
     - 294.624 x 333.45
     - 98,242 um2
     - 258 um2 under
   * - the same, with the third band's rows kept free
     - 372 rows, 100.44 um
     - 294.624 x 339.39
     - 99,992 um2
     - 1,492 um2 over
   * - every cell of the top in the strip
     - 378 rows, 102.06 um
     - 294.624 x 341.01
     - 100,470 um2
     - 1,970 um2 over
   * - largest strip within the goal
     - 353 rows, 95.31 um
     - 294.624 x 334.26
     - 98,481 um2
     - 19 um2 under

The goal leaves three rows (0.81 um) above the strip of today's density,
which is 0.3% of the die. We take them: the strip is 353 rows (95.31 um)
and the die 294.624 x 334.26 um, 98,481 um2.

The input band is tighter than the area. The return pins come 0.144 um apart
on the new edge instead of 0.24 um (section "South pins" below), so more
input registers of 1.35 um overlap one another. Packed as the slice script
packs them, later registers in the next row and around the taps (one every
49.9 um a row, staggered), the 768 registers take 12 rows at 0.24 um, which
is what the routed top shows, and exactly 20 rows at 0.144 um. The band of
20 rows is then full, and one more register or one more tap in its way stops
the slice script. We plan the input band 24 rows deep, which costs no area
because its rows hold other cells too.

Crossbar wires across the middle cut
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Today's vertical middle (x = 219.888 um) separates tiles 0 to 5 from 6 to
11, their band registers and the strip logic under each half, as the new cut
does. The strip's units stand under their pins in both outlines: the return
bus, its input registers, the column bus copies and the selects in the west
half, the weight prefetch, the request queue and the collector in the east
half. The nets of the routed top with ends on both sides of that line are
therefore the nets that cross the new cut (``scripts/outline_cut.tcl``). A
net is counted once, and it is classed by the tile pins, ports or named
registers at the ends of its repeater chain.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
   * - column bus copies, selects and input registers, all near the return pins
     - 851
   * - operands and tokens to the band registers of tiles 6 to 11
     - 361
   * - weights, from the prefetch to tiles 0 to 5
     - 318
   * - control (register port, control registers, sequencer)
     - 88
   * - parameters, results, drain, request, reset
     - 57, 66, 6, 17, 3
   * - scan, clock
     - 53, 30
   * - gates whose ends are unnamed within four levels
     - 120
   * - total
     - 1,970

The router crosses the line 2,139 times today: 1,656 times in the strip (517
on M2, 665 on M4, 474 on M6) and 483 times in the channel between tile
columns 2 and 3. Only the horizontal layers cross a vertical cut. With the
pitches of the technology LEF and the router's 25% adjustment on M2 to M7:

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks a um, adjusted
     - Today, 62.37 um of strip core
     - 3x4, 93.42 um of strip core
   * - M2
     - 0.036
     - 20.83
     - 1,299
     - 1,946
   * - M4
     - 0.048
     - 15.62
     - 974
     - 1,460
   * - M6
     - 0.064
     - 11.72
     - 731
     - 1,095
   * - all three
     -
     - 48.18
     - 3,005
     - 4,501
   * - M4 and M6 alone
     -
     - 27.34
     - 1,705
     - 2,554

The table counts M2 at its pitch. A row of 0.27 um holds seven M2 tracks,
one of them on the rail, so six are usable (16.67 adjusted tracks a um),
and the strip of 353 rows has 349 core rows (94.23 um). The cut then has
4,146 adjusted tracks, of which the 1,970 nets need 47.5%, against 60% of
today's tracks that the routed crossings take (review, row 36). The cut is
not the limit of the new strip.

South pins
^^^^^^^^^^

The south edge has 1,479 pins: 769 of the return bus and its valid, ``clk``
and ``rst_n``, and 708 of the weight, request and write buses. The pin
script spreads each group over whole M5 tracks (0.048 um) from 2 um inside
the corner to 2 um short of the middle, and from 2 um past the middle to 2
um short of the east corner, at a pitch of at least two tracks
(``scripts/outline_tracks.tcl``, which applies the script's rule to both
edges).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Today: pitch, x (um)
     - 3x4: pitch, x (um)
     - Span at the 2-track minimum
   * - return bus and valid
     - 769
     - 0.240 (5 tracks), 2.028 to 186.348
     - 0.144 (3 tracks), 2.028 to 112.620
     - 73.7 um
   * - ``clk``, ``rst_n``
     - 2
     - 219.420, 220.380
     - 146.844, 147.804
     -
   * - weight, request and write buses
     - 708
     - 0.288 (6 tracks), 221.916 to 425.532
     - 0.192 (4 tracks), 149.340 to 285.084
     - 67.9 um

Both groups fit with one or two tracks to spare between pins. The return bus
still lies over tile columns 0 and 1, the columns of tiles 0 to 5.

This outline serves a die whose buffer partition is narrower and meets the
block on its short south edge. The buffer's pins keep their order and take
the places of ``pins.txt`` of the new outline, which the integration notes
give (review, row 39). The outline of two rows of six keeps its 2:1 shape,
its long edge and its pin places for the other dies.

The west edge grows from 219.78 to 333.45 um, and the pin script spreads its
206 pins over the whole edge, 1.584 um apart instead of 1.008 um. The
register port's 83 pins then reach up to 131.9 um and the scan pins stand
from 138.3 to 326.8 um, beside the tiles instead of beside the strip, with
their wires down the west end's 6.912 um. We spread the register port
over the strip's height instead (from 2 to 93 um), and the configuration
clock, reset and scan over the rest of the edge.

Buses of rows 2 and 3 over row 1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A tile has 254 signal pins besides ``clk`` (241 inputs, 13 outputs), and in
the routed top every one of them has a net of its own. Over the row-1 tile
of column c run the buses of tiles 3c + 1 and 3c + 2, 508 nets. Many of the
inputs share a source behind their repeaters (the weight halves, the
parameters, drain, reset and scan enable), and such a source can cross the
first row once and fan out in the channels. Traced back through the
repeaters of the routed top (``scripts/outline_tracks.tcl``):

.. list-table::
   :header-rows: 1

   * - Tiles
     - Sources and outputs
   * - the six back tiles of today
     - 709
   * - the eight tiles of rows 2 and 3
     - 1,017
   * - tiles 3c + 1 and 3c + 2 of one column
     - 472 or 473

Today 761 wires cross the middle of the front row: 446 on M7 over the tiles,
and 108 on M7, 148 on M5, 58 on M3 and 1 on M4 in the channels. This is
close to the 709 sources, so each shared source crosses about once. Every
one of the 1,446 back-row inputs is driven from a channel (1,263 from the
channel between the rows, 183 from the channels beside the front row), none
straight from the strip.

The tracks over a row-1 tile are M7's, less those that the supply's stacked
vias block. Each stack from an M8 strap down to one of the tile's M5 straps
has a pad of 0.032 x 0.6 um on M7 and of 0.054 x 0.578 um on M6, and a track
is blocked where a wire on it would come within the layer's spacing (0.032
um) of a pad. Counted from the stacks over tile 0:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Blocked by the stacks
     - Free
     - After the 25% adjustment
   * - M7, vertical, over the tile's 62.64 um
     - 979
     - 96
     - 883
     - 662
   * - M6, horizontal, over the tile's 72.63 um
     - 1,134
     - 129
     - 1,005
     - 754

A column needs 473 M7 tracks at most if it carries its own copy of every
shared source (71% of 662), and about 254 if each shared source crosses once
(38%). Today's front tiles carry 74 M7 wires each. The weight pins are the
densest group: 128 pins over 26.2 um of a tile, under 409 M7 tracks, and the
two tiles behind need 256 of them. Row 1 has room for the buses of rows 2
and 3 over its whole width, and M6 keeps 754 tracks for jogs.

The pins are not spread evenly, though. The weight span of a tile (18.6 to
44.8 um from its west edge) also holds the interleaved operand pins and the
control, parameter, drain and result pins, 208 of the 254, so the two tiles
behind need 416 wires that land there, against 277 adjusted M7 tracks over
that span, and 208 against about 106 in its densest 10 um. These wires must
run over the whole width of the tile in front on M7 and reach their pins on
M6 jogs in the channel and over the last few um of the tile (about 140 jogs
a column against 754 M6 tracks). The first global route shows it (review,
row 34).

Long wires to rows 2 and 3
^^^^^^^^^^^^^^^^^^^^^^^^^^

A row-3 tile's pins lie 2 x (72.63 + 9.99) = 165.24 um north of the strip,
and a row-2 tile's 82.62 um. Each row's band has its middle 3.78, 9.72 and
15.66 um under the strip's edge, so a band register's wire to its pin is 3.8
um for row 1, 92.3 um for row 2 and 180.9 um for row 3. The scratch design
(``scripts/outline_wires.tcl``) gives each wire as an RC ladder of 5 um
sections with the layer values of the kit's ``setRC.tcl``: 1 um of M2, a via
stack of 83.4 ohm up to M7, the length on M7 (12.5 ohm and 0.147 fF a um), a
stack of 20.0 ohm down to M5, 2 um of M6 and 0.4 um of M5. A row-3 wire is
then 2.45 kohm and 27.2 fF with its ends. The load is the tile's pin from
its SS view (``op_data``, 0.44 fF). Timing is at SS with the 5% derate, and
the clock is ideal at the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Leg
     - Driver
     - Register clock to output
     - Driver and wire
     - Slew at the far end
   * - band register to a row-3 pin
     - ``BUFx4f``
     - 55.3 ps
     - 73.1 ps
     - 132.5 ps
   * - the same
     - ``BUFx8``
     - 53.9 ps
     - 71.6 ps
     - 105.0 ps
   * - the same
     - ``BUFx12f``
     - 65.4 ps
     - 60.3 ps
     - 95.5 ps
   * - the same, with a ``BUFx4f`` repeater in the channel between rows 1 and 2
     - ``BUFx4f``
     - 55.3 ps
     - 99.9 ps
     - 57.0 ps
   * - band register to a row-2 pin
     - ``BUFx4f``
     - 55.3 ps
     - 46.8 ps
     - 59.2 ps
   * - row-3 result pin to a register in the strip
     - the tile's port buffer (``HB1xp67``)
     - 357.2 ps (the tile's, its own tree included)
     - 34.4 ps
     - 477.3 ps
   * - the same, with a ``BUFx4f`` at the pin, in the channel under the tile
     - ``BUFx4f``
     - 198.2 ps (the tile's)
     - 80.1 ps
     - 128.8 ps

The slew limit is Liberty's ``max_transition`` of 320 ps (the tile's inputs
306 to 320 ps, its outputs 320 ps), since the limits of the sign-off command
set none of their own besides the clock pins' 60 ps at the typical corner.
The planned driver of ``BUFx4f`` reaches a row-3 input at 132.5 ps, well
within it, and half as much wire capacitance again from switching neighbours
would take it to about 200 ps, so the inputs need no repeater. A row-3
tile's outputs do. Its port buffer would drive the whole wire at 477 ps of
slew and spend 159 ps more inside the tile, against the 4 fF that the tile's
budget assumes. A ``BUFx4f`` in the channel just under each row-2 and row-3
tile takes the result bits, as repair does for today's back row in the
channel between the rows. Repeaters for the inputs, where a stronger edge is
wanted, stand in the channels between rows 1 and 2 and between rows 2 and 3,
which are 9.99 um tall and run the whole width.

Tile port paths at 666 ps
^^^^^^^^^^^^^^^^^^^^^^^^^

The tile's budget (section "Tile port budgets") gives the top 350 ps on
either side of a tile pin, counted from the mean clock arrival, and leaves
the tile 666 - 21 - 350 = 295 ps. The tile's configuration holds the top's
share as the ports' external delay (``input_ns`` and ``output_ns`` of 0.35
ns).

.. list-table::
   :header-rows: 1

   * - Path
     - Top's part at SS, 5% derate
     - With 30 ps of port skew
     - Budget
   * - band register, ``BUFx4f`` and 180.9 um to a row-3 operand pin (scratch)
     - 128.4 ps
     - 158.4 ps
     - 350 ps
   * - band register to a row-2 operand pin (scratch)
     - 102.1 ps
     - 132.1 ps
     - 350 ps
   * - row-3 result pin, ``BUFx4f`` and 180.9 um to a register in the strip, with its setup (scratch)
     - 125.6 ps
     - 155.6 ps
     - 350 ps
   * - worst back-row operand leg of the routed top, 94.4 um (tile 5)
     - 228.7 ps
     - 258.7 ps
     - 350 ps

The scratch wire is the plain length. The routed top's worst back-row
operand leg takes 228.7 ps where the scratch design gives 102.1 ps for a leg
of that length, for detours, repair's repeaters and coupling. By that ratio
a row-3 operand leg comes to about 290 ps, and 320 ps with the skew, still
within 350 ps.

The operand legs are short next to the broadcast and result legs, whose
registers stand under their pins and serve every tile. Those already spend
more than 350 ps today (410.5 ps from the weight distribution register to
tile 0, 414.2 ps from the parameter registers to tile 1, 359.8 ps from tile
0's results to the collector) and are met with the tile's unused margin. In
the new outline their farthest tile is in row 3, and their longest legs grow
by 40 to 150 um. ``scripts/outline_timing.tcl`` times the routed top on the
extracted parasitics, fits each bus's worst setup slack per tile against the
Manhattan distance from the bus's registers to the tile's pins, moves the
registers to the same place among the pins of the new edge, and reads the
fit at the tiles' new places:

.. list-table::
   :header-rows: 1

   * - Bus
     - Slope
     - Worst today (tile, distance, slack)
     - Worst in 3x4 (tile, distance, slack)
   * - results to the collector
     - -0.98 ps a um
     - tile 0, 310 um, +22.5 ps
     - tile 2, 399 um, -45.9 ps
   * - weights
     - -0.55 ps a um
     - tile 0, 238 um, +33.0 ps
     - tile 2, 346 um, -5.4 ps
   * - parameters
     - -0.54 ps a um
     - tile 10, 217 um, +35.6 ps
     - tile 8, 269 um, -1.9 ps
   * - reset
     - -0.63 ps a um
     - tile 1, 312 um, +53.5 ps
     - tile 2, 352 um, -5.5 ps
   * - drain
     - -0.87 ps a um
     - tile 10, 174 um, +73.5 ps
     - tile 2, 327 um, -4.7 ps
   * - results' valid
     - -0.60 ps a um
     - tile 0, 230 um, +45.5 ps
     - tile 4, 185 um, +38.0 ps

The fit is first order: it assumes that the units keep their place under
their pins and that repair buffers the longer legs as it buffers today's.
The result legs of the far row's west tiles miss by about 45 ps, and the
weight, parameter, reset and drain legs come out within 6 ps of zero. These
legs need a change before the first layout. The result byte registers
(``u_collector.result_byte_q``, one byte a tile) can stand in a band under
each tile's column, as the crossbar's output registers do, so that the long
wire moves behind them into the collector, where it has a whole cycle. The
broadcast registers have one copy each in the same module, so for them only
their place can help. The new outline's slice script places the result
byte registers so (setting ``result_band``), and the first layout shows
whether the placer's own choice of place serves the broadcast legs.

Clock tree
^^^^^^^^^^

Today, without derate, the tiles' clock pins see the clock at 153 to 165 ps
in the front row and 157 to 168 ps in the back row at SS (99 to 105 and 102
to 110 ps at FF), and the registers at 327 ps on the mean (197 ps at FF).
The tree gives each tile pin the mean less the tile's own insertion (157 ps
at SS), so that the tile's registers and the top's meet
(``scripts/outline_timing.tcl``).

A branch from the clock pin at the middle of the south edge to a column-0
tile runs 205.5 um to row 1, 288.1 um to row 2 and 370.7 um to row 3,
against 247.0 and 329.6 um to today's front and back rows. The scratch
design drives each branch with a ``BUFx12`` SLVT at the pin and one every
100 um on M7, and a ``BUFx4f`` SLVT leaf beside the tile's clock pin (6.31
fF). It gives, without derate:

.. list-table::
   :header-rows: 1

   * - Branch
     - Length
     - SS
     - FF
   * - today's front row
     - 247.0 um
     - 145.8 ps
     - 96.3 ps
   * - today's back row
     - 329.6 um
     - 185.6 ps
     - 122.7 ps
   * - row 1
     - 205.5 um
     - 135.1 ps
     - 87.8 ps
   * - row 2
     - 288.1 um
     - 157.3 ps
     - 105.9 ps
   * - row 3
     - 370.7 um
     - 197.1 ps
     - 132.3 ps

The scratch branch to today's back row is 17.9 ps slower than the routed
tree's latest tile pin (167.7 ps), so we take row 3 at 197.1 - 17.9 = 179.2
ps at SS and 119.9 ps at FF. That is 11.5 ps (SS) and 9.6 ps (FF) later than
today's latest tile pin, and the spread over the tile pins grows from 14.6
ps to about 26 ps before balancing, against the tree's target of 25 ps. The
tree builder closes it by delaying the near rows' pins or by raising the
whole tree by about 12 ps, which adds about 1 ps of derate on each side of a
path. Left about 10 ps late, the row-3 pins would give the broadcast legs
to row 3 that much more time, but the tree builder balances every sink to
one target and takes no planned skew, so we leave the legs to repair and
read them in the first layout (review, row 37). The section's clock pins
read about 15 ps earlier than a measurement on the same database, with the
same spread.

Hold at row 1 at FF: the shortest leg, a band register and a ``BUFx4f`` 1 um
from the pin, arrives 35.7 ps after the mean in the scratch design, and the
tile holds any input that arrives after the mean (its minimum budget is 0).
Today's worst hold into a front tile is +48.4 ps (``op_bank`` of tile 10;
sign-off reads +52.1 ps). If the first row's pins are delayed by 12 ps at SS
to meet row 3, which is about 8 ps at FF, about 40 ps remain. A row-3 input
reaches its pin at 132.5 ps of slew where the tile's model assumes a
repeater's, which costs the tile's own setup about 21 ps; its port paths
keep over 150 ps (review, row 35).

Supply drop
^^^^^^^^^^^

The drop limits are 2.5% for the top and 0.5% for the tile
(``signoff/gce_top.limits.toml``, ``signoff/gce_tile.limits.toml``).
Sign-off's analysis of the release top, with the bumps as sources and the M8
and M9 mesh, gives by region (``scripts/outline_drop.tcl``, on the voltage
files of run rel-1.4.1, at 0.70 V):

.. list-table::
   :header-rows: 1

   * - Region
     - VDD
     - VSS
   * - strip
     - 6.29 mV, 0.90%
     - 4.66 mV, 0.67%
   * - front row of tiles
     - 3.96 mV, 0.57%
     - 3.82 mV, 0.55%
   * - back row of tiles
     - 3.21 mV, 0.46%
     - 2.83 mV, 0.40%
   * - channels
     - 3.80 mV, 0.54%
     - 3.25 mV, 0.47%

The bumps stand on a 50 um grid over the whole die, so a tile is fed from
the bumps above it, and the back row drops less than the front because it is
further from the strip's current. The same rule on the new die gives 6
columns by 7 rows, 42 bumps (21 of VDD) against 45 (23) today, on 2% more
area, so about 10% more current for each VDD bump. A row-3 tile then drops
about 1.1 x 0.46 = 0.5% in the top, and 0.64% with the tile's own 0.14%,
against 3%. The worst tile row is row 1, nearest the strip: 1.1 x 0.57% =
0.63%, 0.77% with the tile (review, row 38). The strip comes to about 1.0%
against 2.5%. Neither is close.

Scan
^^^^

The netlist is the same, so the chains are the same: 12 in the top (75
flip-flops of ``cfg_clk``, ten core chains of 1,365 and one of 1,356; one
more flip-flop in chain 6 with release 1.4.1's ECO) and four in each tile
(1,227 and 1,228), 60 in all, each within 1,500. The top's chains are
stitched by location within each clock gate's flip-flops, so their hops stay
local: 15,069 hops of 51,965 um today, 3.4 um on the mean and 155.8 um at
most (``scripts/outline_scan.tcl``). What changes is the legs to the west
edge. The tiles' scan ports come to 22,339 um of wire in all instead of
26,902 um, the longest 486 um instead of 561 um, because the tiles stand
closer to the west edge. The top's own scan pins move from 88.7 to 111.9 um
up the edge, 25 to 48 um above today's strip, to 138.3 to 174.7 um, 44 to 80
um above the new strip, so their legs to the strip grow by about 20 to 30
um. The longest leg is 432 um today. Shift runs at 5 ns with 1.5 ns for the
scan ports outside, so these lengths cost wire and buffers, not timing.

Spare cells
^^^^^^^^^^^

The spare stage places clusters until every register of the top has one
within 35 um (``spare_reach``), the control units' registers within 20 um,
and every site of the rows within the reach, on a 4 um grid. Its last pass
alone, the cover of every row site at 35 - 2.83 - 2 = 30.17 um, takes 56
clusters today and 53 in the new outline (``scripts/outline_spares.tcl``,
the stage's greedy cover on the rows outside the tiles and their halo).
Release 1.4's top has 55 clusters, so the two earlier passes add little to
that cover, and the new outline needs about 53 to 56. At 26 cells a cluster
that is 1,378 to 1,456 spare cells, 1.4% to 1.5% of about 96,800 placed
cells, under 2%.

The first layout placed 60 clusters (1,560 cells, 1.6% of 97,341 placed
cells), with the worst register 31.1 um from one (run top3x4-1). The
reach for a change larger than one cluster stays a stated limit, as in
release 1.4 (review, row 29). A change of release 1.1's size takes about
eleven clusters, and in the taller strip the eleven nearest the register
port lie within 53.9 um of its cells, where in two rows of six they lie
within 74.1 um (``scripts/spare_reach.py`` on runs top3x4-1 and top-w2).

Figures near or past their limits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - die area, strip at today's density
     - 98,242 um2 (strip 94.50 um)
     - 98,500 um2 (strip 95.31 um)
   * - input band at a return pin pitch of 0.144 um
     - 20 rows
     - 20 rows
   * - result legs to the collector from row 3, west
     - -45.9 ps
     - 0
   * - weight, parameter, reset and drain legs to row 3
     - -1.9 to -5.5 ps
     - 0
   * - slew of a row-3 result pin without a repeater
     - 477 ps
     - 320 ps
   * - top's part of a row-3 operand leg, scaled to the routed top, with skew
     - about 320 ps
     - 350 ps
   * - M7 tracks over a row-1 tile, every column on its own
     - 473
     - 662 after the adjustment
   * - clock pins of the tiles before balancing
     - about 26 ps
     - 25 ps

First layout
^^^^^^^^^^^^

The first layout took the settings above with nothing tuned (run
top3x4-1, record "Release 2.0: DROPPED in the RTL, and the top in three
rows of four"). It routed without a violation, and the
figures near their limits came out as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - First layout
   * - die area
     - 98,481 um2
     - 98,481 um2 (sign-off)
   * - input band at 0.144 um
     - 20 of 24 rows
     - every slice register placed (1,728, with the 96 result byte registers)
   * - worst setup, top
     - result legs about -46 ps without the result band
     - +28.9 ps at SS (sign-off, ``wgt_data[43]`` into the weight FIFO)
   * - hold
     - about 40 ps into row 1
     - +7.2 ps at FF (sign-off, a scan hop in the weight distribution register)
   * - slew
     - 477 ps at a row-3 result pin without a repeater
     - 153.5 ps worst (sign-off)
   * - global route usage
     - M7 over a row-1 tile up to 71%
     - 21.9% in all, M4 31.8%, M7 23.1%; 392 tracks over on 387 gcell edges, all with free tracks
   * - drop
     - about 1.0% in the strip, 0.77% in row 1 with the tile
     - 0.95% VDD, 0.79% VSS (sign-off, with the tiles' power)
   * - spare clusters
     - 53 to 56
     - 60 (1,560 cells, 1.6%), worst register 31.1 um from one

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``gce_top``, ``gce_top_3x4`` (the top in three rows of four), ``gce_tile``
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
