Manduria-GCE interface
======================

This page specifies everything that can be seen at the ports of ``gce_top``:
the signals, the register map, the transfer rules and what each reset does.
A testbench must be able to check the engine from this page and the
arithmetic given in the plan (section "Arithmetic").
Widths are given for the parameter ``LANES`` (L, 1 to 3, set to 2).
The two outlines of the block from release 2.0, two rows of six tiles
(``gce_top``) and three rows of four (``gce_top_3x4``), lay out the same
module, so this page holds for both.

Ports
-----

All ports except the register port, ``cfg_clk``, ``cfg_rst_n`` and scan are
synchronous to ``clk``. The register port is synchronous to ``cfg_clk``.
Every output is driven straight from a flip-flop, and every input goes
straight into a flip-flop or through one level of logic into one, or into
a clock gate's enable: from release 1.2, ``act_ret_valid``, ``wgt_valid``
and ``res_ready`` also open the gates of the registers that take their
transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock. ``clk`` may run at any period from 666 ps to 5 ns in functional mode; only the time a register access takes and the ``REMAINING`` read right after ``START`` depend on it. 666 ps is release 1.3's 1.5 GHz grade (709 ps in release 1.2, the 1.41 GHz grade).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asynchronous to ``clk`` at the pin, synchronized inside.
   * - ``cfg_clk``
     - in
     - 1
     - Configuration clock, 5 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Configuration reset, active low, synchronized inside.
   * - ``act_req_valid``
     - out
     - 1
     - A read request is offered.
   * - ``act_req_ready``
     - in
     - 1
     - The buffer accepts the request.
   * - ``act_req_addr``
     - out
     - 20 L
     - Voxel address of lane l in bits ``[20l +: 20]``.
   * - ``act_req_lane``
     - out
     - L
     - Bit l is set when lane l reads. A lane that is clear reads nothing and its return bytes are ignored.
   * - ``act_ret_valid``
     - in
     - 1
     - Return beat, exactly 4 cycles after the request was accepted.
   * - ``act_ret_data``
     - in
     - 384 L
     - Bank b, lane l in bits ``[32(Lb + l) +: 32]``.
   * - ``wgt_valid``
     - in
     - 1
     - A weight beat is offered.
   * - ``wgt_ready``
     - out
     - 1
     - The engine accepts a beat.
   * - ``wgt_data``
     - in
     - 256
     - Weight beat.
   * - ``res_valid``
     - out
     - 1
     - A result voxel is offered.
   * - ``res_ready``
     - in
     - 1
     - The buffer accepts the result.
   * - ``res_data``
     - out
     - 384
     - Output voxel in bank order.
   * - ``res_addr``
     - out
     - 20
     - Voxel address of the result.
   * - ``reg_req``
     - in
     - 1
     - Register request (four-phase).
   * - ``reg_ack``
     - out
     - 1
     - Register acknowledge (four-phase).
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode.
   * - ``scan_in``
     - in
     - C
     - Scan chain inputs, C = ``GCE_SCAN_CHAINS`` (see "Scan").
   * - ``scan_out``
     - out
     - C
     - Scan chain outputs.

Valid/ready transfers
---------------------

A transfer on ``act_req_``, ``wgt_`` or ``res_`` happens at a rising ``clk``
edge where valid and ready are both high. Once the engine raises
``act_req_valid`` or ``res_valid``, it keeps the valid and the data steady
until the transfer. The weight source must do the same with ``wgt_valid`` and
``wgt_data``. A valid never waits for its ready.

Activation reads
----------------

The engine reads one input voxel per lane with each request. The buffer must
return the data of a request accepted at edge n with ``act_ret_valid`` high at
edge n + 4 (``RETURN_LATENCY``), and never at any other time. Only the lanes
whose ``act_req_lane`` bit was set carry data. The buffer may hold
``act_req_ready`` low for any number of cycles.

A voxel at column x holds channel group g in bank (g + x) mod 12, so byte
``4b + j`` of a lane's 384 bits holds channel 4((b - x) mod 12) + j.
The read address of the input voxel (x, y, z) of a layer W wide and H high is
(``IN_BASE`` + x + W(y + Hz)) mod 2^20.

Requests follow the schedule of the plan (section "Schedule"): within a batch
the tap is the outer loop and the slot the inner one. Voxels outside the
volume are not requested. A token whose lanes all need no read is not offered
on the port, so the port shows only real reads, in schedule order.

Weight stream
-------------

A tap's weights are six beats. Beat k carries tile 2k in bits 127:0 and tile
2k + 1 in bits 255:128. Byte 4j + i of a tile's half is w[j][i], the weight
from operand i of tile t to output channel 4t + j. Operand i of tile t is
input channel ``SHUFFLE[4t + i]``.

The stream of a layer is the 27 taps in tap order, repeated for every batch,
so it has 162 beats per batch. ``wgt_ready`` is high only while a layer runs,
and the engine accepts exactly 162 B beats in a layer of B batches. The
source must begin each layer with tap 0, beat 0 of batch 0.

After ``rst_n`` alone, the control processor must flush the weight source,
including a beat that it holds with ``wgt_valid`` high, before it starts the
next layer. The port has no way to tell the source that a layer was
abandoned, so a held beat would otherwise be taken as beat 0 of the next
layer.

Tap order
---------

Tap k, from 0 to 26, is the kernel offset (dx, dy, dz) with
k = 9(dz + 1) + 3(dy + 1) + (dx + 1). The input voxel of output voxel
(x, y, z) at tap k is (x + dx, y + dy, z + dz). An input voxel outside the
volume reads as zero (zero padding on every face).

Result writes
-------------

Each write carries one output voxel of 48 channels. ``res_addr`` is
(``OUT_BASE`` + x + W(y + Hz)) mod 2^20 for the output voxel (x, y, z), and
``res_data`` is in the same bank order as the read data: bits ``[32b +: 32]``
hold group (b - x) mod 12, and byte j of that word is channel
4((b - x) mod 12) + j. Every output voxel of a layer is written exactly once.
The order of the writes is free within the order of batches: a testbench must
accept the writes of one batch in any order. All writes of batch b come
before any write of batch b + 1.

The buffer may hold ``res_ready`` low for any number of cycles. The engine
then stops issuing work, and resumes when ``res_ready`` returns.

While ``res_valid`` is low, ``res_data`` and ``res_addr`` hold the last
write, and after a reset of ``rst_n`` their value is undefined until the
first write (from release 1.2; before, they could change while
``res_valid`` was low). A buffer reads them only with ``res_valid``.

Register port
-------------

The port is a four-phase handshake in the ``cfg_clk`` domain. The processor
sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` no later than it raises
``reg_req`` (the same ``cfg_clk`` cycle will do). The engine performs the
access and raises ``reg_ack``. The processor then lowers ``reg_req`` and the
engine lowers ``reg_ack``. The address, write flag and write data must stay
steady while ``reg_req`` is high. ``reg_rdata`` is valid while ``reg_ack`` is
high after a read. A new request may rise in any cycle after ``reg_ack`` has
fallen. The engine holds a new request until the previous access has
finished in the core domain.

With ``clk`` at 666 ps, ``reg_ack`` rises at the fifth ``cfg_clk`` edge after
``reg_req`` rises and falls at the second edge after ``reg_req`` falls. At
any ``clk`` period the request reaches the core domain at the second
``cfg_clk`` edge, the core domain acknowledges at the fourth ``clk`` edge
after that, and ``reg_ack`` rises at the third ``cfg_clk`` edge after the
acknowledge: at the fifth edge at every period up to 1.2 ns, by the seventh
at 2.5 ns and by the ninth at 5 ns. With ``clk`` slower than about 3.3 ns, a
request that rises as soon as ``reg_ack`` has fallen can find the previous
access not yet finished in the core domain. The engine then holds it for one
more ``cfg_clk`` cycle, so it reaches the core domain at the third edge and
``reg_ack`` rises by the tenth at 5 ns. The fall does not depend on ``clk``.
A request that rises once both domains have left reset takes no longer than
any other. A request that rises before the core domain leaves reset is
acknowledged by the third ``cfg_clk`` edge after it leaves reset, or at its
usual time if that is later. One that is already high at the edge where the
configuration domain leaves reset is acknowledged without effect at the next
edge (section "Resets").

Register map
------------

Registers are 32 bits wide at addresses that are multiples of 4. Bits that the
table does not name read as 0 and ignore writes. An address that the table
does not name reads as 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x474345_0L
     - [31:8] 0x474345, [7:0] ``LANES``.
   * - 0x0004
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a layer when the engine is idle. Reads as 0.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] ``BUSY``: a layer runs. [1] ``DONE``: the last layer has finished. ``START`` clears ``DONE``.
       [2] ``DROPPED``: a write has been ignored because ``BUSY`` was set,
       since the last ``START`` or reset (from release 1.4.1; release 1.4
       and earlier read 0 here). See "Dropped writes".
   * - 0x000C
     - ``CONFIG``
     - RW
     - 0
     - [0] ``RELU``: clamp negative results to 0.
   * - 0x0010
     - ``SHAPE_X``
     - RW
     - 1
     - [9:0] width W in voxels.
   * - 0x0014
     - ``SHAPE_Y``
     - RW
     - 1
     - [9:0] height H.
   * - 0x0018
     - ``SHAPE_Z``
     - RW
     - 1
     - [9:0] depth D.
   * - 0x001C
     - ``IN_BASE``
     - RW
     - 0
     - [19:0] address of input voxel (0, 0, 0).
   * - 0x0020
     - ``OUT_BASE``
     - RW
     - 0
     - [19:0] address of output voxel (0, 0, 0).
   * - 0x0024
     - ``REMAINING``
     - RO
     - 0
     - [20:0] result writes still to come in the running layer (release 1.1;
       release 1.0 reads 0 here). See "Remaining writes".
   * - 0x0100 + 4o
     - ``SHUFFLE[o]``
     - RW
     - o
     - [5:0] input channel that feeds operand byte o (tile o/4, operand o mod 4), o = 0 to 47.
   * - 0x0200 + 4c
     - ``BIAS[c]``
     - WO
     - none
     - [19:0] signed bias of output channel c, c = 0 to 47.
   * - 0x0300 + 4c
     - ``SCALE[c]``
     - WO
     - none
     - [15:0] unsigned scale of output channel c.
   * - 0x0400 + 4c
     - ``SHIFT[c]``
     - WO
     - none
     - [4:0] right shift of output channel c.

``BIAS``, ``SCALE`` and ``SHIFT`` live in the tiles, which have no read path,
so they read as 0. They have no reset value: software writes all three for
every channel before the first layer.

The volume W x H x D must be at most 2^20 voxels, and a ``SHUFFLE`` entry
must be at most 47. Other settings give undefined results but never hang the
engine. A start with W, H or D equal to 0 finishes at once with ``DONE`` set,
and makes no request, takes no weight beat and writes nothing.

Accesses that meet
^^^^^^^^^^^^^^^^^^

* A write to any register but ``CTRL`` while ``BUSY`` is set is acknowledged
  and has no effect other than setting ``DROPPED``. The layer that runs
  keeps the settings that it started with.
* A write to ``CTRL`` while ``BUSY`` is set, with ``START`` at 1 or at 0, is
  acknowledged and has no effect other than setting ``DROPPED``.
* A write in the cycle where a layer finishes is dropped, because ``BUSY``
  still reads 1 in that cycle (section "Dropped writes").
* A read of ``STATUS`` in the cycle where a layer finishes returns either the
  old or the new value, never a mix of its three bits.
* The register port and the datapath share no resource that one can take from
  the other: a register access never stalls a layer, and a layer never delays
  an access.

Layer start and finish
^^^^^^^^^^^^^^^^^^^^^^

``START`` sets ``BUSY`` and clears ``DONE`` and ``DROPPED``. The engine
then raises ``wgt_ready`` and begins to read. When the last result of the
layer has been written (its transfer on ``res_`` has happened), ``BUSY``
falls and ``DONE`` rises together.

Remaining writes
^^^^^^^^^^^^^^^^

``REMAINING`` (release 1.1) tells a layer that is still running apart from a
result buffer that has stopped taking writes: it counts the transfers on
``res_`` that the running layer still has to make. It is the collector's own
count for the end of the layer, read through the register port.

* The layer's start loads it with the voxel count W x H x D. The count is
  loaded at the 39th ``clk`` edge after the edge at which the ``START`` write
  is performed, once the shape arithmetic is done. A read performed before
  that edge returns 0 while ``BUSY`` reads 1, and software that sees this
  pair reads again. The processor registers ``reg_ack``, since its side of
  the port's budget is 2.75 ns of the 5 ns ``cfg_clk`` cycle, so its next
  request rises no sooner than nine ``cfg_clk`` cycles (45 ns) after the
  ``START``'s. The next access is therefore performed no sooner than about
  45 ns after the ``START``, less up to one ``clk`` period of synchronizer
  phase, and a read issued right after ``START`` has been acknowledged
  returns the loaded count at every ``clk`` period up to about 1.09 ns.
* It falls by one at every ``clk`` edge with a transfer on ``res_``
  (``res_valid`` and ``res_ready`` high), and reaches 0 at the edge of the
  layer's last transfer. ``BUSY`` falls and ``DONE`` rises one edge later, so
  a read in that one cycle returns 0 with ``BUSY`` still 1.
* A read returns the count as it stands in the ``clk`` cycle in which the
  core domain performs the read. A transfer on ``res_`` at the edge that ends
  that cycle is not yet counted; every transfer at an earlier edge is. While
  ``res_ready`` is held low the count holds, so such a read is exact: the
  voxel count less the writes seen.
* It reads 0 while no layer runs: after ``rst_n`` (from the edge where the
  core domain enters reset, and in the first cycle after it leaves reset),
  once a layer has finished, and after a start with W, H or D equal to 0. A
  volume over 2^20 voxels is outside the specification, but the engine
  finishes such a start at once without a layer, so ``REMAINING`` reads 0
  then too.
* ``rst_n`` in mid-layer abandons the layer, so the count is 0 afterwards.
  ``cfg_rst_n`` alone does not reach the core domain: in mid-layer the layer
  runs on, and a read whose request rises after the configuration domain
  has left reset returns the count of that moment.
* A read that a reset cuts short and that is acknowledged without effect
  (section "Resets") returns undefined data, in practice the previous read's.
  For ``REMAINING`` that can be a non-zero count of a layer that ``rst_n``
  has abandoned, so software reads again after either reset.
* A write to ``REMAINING`` is acknowledged and leaves the count as it is,
  also while ``BUSY`` is set. A ``START`` while ``BUSY`` is set is dropped,
  so it neither reloads nor stops the count.

Dropped writes
^^^^^^^^^^^^^^

``DROPPED`` (from release 1.4.1, in the RTL from release 2.0) tells
software that a write made while
``BUSY`` was set has been ignored. A processor that writes the next layer's
settings without first polling ``BUSY`` can check it after the layer, and
repeat those writes. It is held in the core domain beside ``BUSY`` and
``DONE``.

The core domain performs each access in one ``clk`` cycle, and a write takes
effect at the edge that ends that cycle. ``BUSY`` below is the value that a
read of ``STATUS`` performed in that same cycle would return. A read and a
write take the same path through the register port, so a request that
rises at the same ``cfg_clk`` edge relative to ``clk`` is performed after
the same number of ``clk`` edges, whichever it is.

* A write performed in a cycle in which ``BUSY`` reads 1 is dropped. It
  changes no register but ``DROPPED``, which is 1 from the edge that ends
  the cycle. Every address counts, including ``CTRL`` with ``START`` at 1
  or 0, the read-only registers, ``BIAS``, ``SCALE``, ``SHIFT`` and
  addresses that the register map does not name.
* A ``START`` performed in a cycle in which ``BUSY`` reads 0 is taken, and
  ``DROPPED`` is 0 from the edge that ends the cycle. This holds also for a
  start that finishes at once (W, H or D equal to 0, or a volume over
  2^20 voxels).
* ``rst_n`` clears ``DROPPED`` at the edge where the core domain enters
  reset. Its reset value is 0.
* Nothing else changes it. Reads leave it as it is, and so does a write
  performed while ``BUSY`` reads 0 that is not a ``START``, for example a
  ``CTRL`` write with ``START`` = 0 while the engine is idle.

The edge cases follow from these rules:

* ``BUSY`` rises at the edge that ends the ``START`` write's cycle, and
  ``DROPPED`` falls at that same edge. No other access can be performed in
  that cycle, since the core domain performs one access at a time. The next
  access is performed no earlier than section "Remaining writes" gives. If
  ``BUSY`` still reads 1 then, a write is dropped.
* ``BUSY`` falls and ``DONE`` rises at the edge after the layer's last
  transfer on ``res_``. A write performed in the cycle that ends at that
  edge still sees ``BUSY`` at 1, so it is dropped and sets ``DROPPED``. The
  same write performed one cycle later is taken. After such a dropped
  write, ``STATUS`` reads 0x6 (``DONE`` and ``DROPPED``) until the next
  ``START``.
* A ``START`` while ``BUSY`` is set is dropped like any other write. It sets
  ``DROPPED`` rather than clearing it, and the running layer goes on.
* A start with W, H or D equal to 0 clears ``DROPPED`` and sets ``DONE``
  at the same edge, and ``BUSY`` never rises. ``STATUS`` then reads 0x2.
* ``rst_n`` alone in mid-layer abandons the layer, and ``DROPPED`` reads 0
  from the edge where the core domain enters reset. An access that the
  reset cut short and that is acknowledged without effect (section
  "Resets") is not performed, so it does not set ``DROPPED``. ``BUSY`` is 0
  after the reset in any case, so no write is dropped until the next
  ``START`` has been taken.
* ``cfg_rst_n`` alone does not reach the core domain, so ``DROPPED`` keeps
  its value and the layer runs on. A write that the core domain had already
  taken is performed, and sets ``DROPPED`` if ``BUSY`` reads 1. A write
  that it had not taken, and a request that is acknowledged without effect
  after the release, are not performed and leave ``DROPPED`` as it was.
* A read of ``STATUS`` takes all three bits from the same ``clk`` cycle,
  the one in which the core domain performs the read, and holds them while
  the acknowledge crosses to ``cfg_clk``. A read performed in the cycle
  that ends at the edge where ``BUSY`` falls returns ``BUSY`` = 1 and
  ``DONE`` = 0, and one performed a cycle later returns ``BUSY`` = 0 and
  ``DONE`` = 1, never a mix of the two. ``DROPPED`` changes only at the
  edge of a write or at reset, so the value read includes every write
  performed before the read.
* A write to ``STATUS`` has no effect on its bits, whatever its data. While
  ``BUSY`` reads 1 it is dropped like any other write and sets ``DROPPED``.
  Writing 0 never clears ``DROPPED``, which only a taken ``START`` and
  ``rst_n`` do.

Resets
------

Both resets are active low and may fall and rise at any time. Each is
synchronized to its own clock with two flip-flops, for assertion and release
alike, so the logic of a domain changes only at its clock edges.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum low time
     - Where the domain stands
   * - ``rst_n``
     - 36 ``clk`` cycles (24.0 ns at 666 ps)
     - The core domain enters reset at the third rising ``clk`` edge after ``rst_n`` falls (edge R), and leaves it at the third rising edge after ``rst_n`` rises.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - The configuration domain enters reset at the third rising ``cfg_clk`` edge after ``cfg_rst_n`` falls, and leaves it at the third rising edge after ``cfg_rst_n`` rises.

The minimum of ``rst_n`` covers the synchronizer (3 edges), the return
latency of 4 cycles plus one, so that every return of a request accepted
before edge R has arrived while the domain is in reset, and the register
port. A register request that rose before ``rst_n`` fell reaches the core
domain's request synchronizer within two ``cfg_clk`` cycles and two ``clk``
cycles (11.4 ns). In a reset together with ``cfg_rst_n``, the configuration
domain enters reset within three ``cfg_clk`` edges (15 ns) and its cleared
request reaches the core domain two ``clk`` cycles later. The core domain
must still be in reset in both cases, so that it never takes a request from
before the reset as a new one. 36 cycles leave about 8 ns over the longer of
the two. The minimum of
``cfg_rst_n`` covers its synchronizer and one cycle of the handshake state.
A reset needs no minimum high time: each change of the pin reaches its
domain at the third rising clock edge after it, and a high time that no
rising edge samples has no effect.

The clock of a domain must run while its reset is low. Either clock may
stop while its reset is high, and its domain carries on when it runs again.

``rst_n`` alone
^^^^^^^^^^^^^^^

* The layer is abandoned. Every pipeline and queue is emptied, and the core
  registers (``STATUS``, ``CONFIG``, ``SHAPE_*``, ``*_BASE``, ``SHUFFLE``)
  return to their reset values. ``BIAS``, ``SCALE`` and ``SHIFT`` keep the
  values last written.
* ``act_req_valid``, ``res_valid`` and ``wgt_ready`` are low from edge R until
  a new layer starts. A transfer at an edge before R completes normally on the
  neighbour's side. A transfer at edge R completes on the neighbour's side,
  and the engine discards it. No transfer happens after R while the domain is
  in reset.
* Returns of requests accepted before the reset are ignored.
* A register access whose ``reg_req`` rose before ``rst_n`` fell, and which
  was not yet acknowledged, completes once the core domain has left reset. It
  leaves every register with a reset value at that value, and its read data
  are undefined. A write in flight to ``BIAS``, ``SCALE`` or ``SHIFT`` may or
  may not take effect, since these registers have no reset value.
* A request that rises while ``rst_n`` is low is either performed once the
  core domain has left reset or acknowledged without effect. Software must
  not rely on either.
* A request that rises after ``rst_n`` has risen is performed normally.
* A core domain that comes out of reset acknowledges, without effect, a
  request that it has not seen low since the reset.
* ``reg_ack`` is not changed by ``rst_n``. Once high, it stays high until
  ``reg_req`` falls, so every access gets exactly one acknowledge.

``cfg_rst_n`` alone
^^^^^^^^^^^^^^^^^^^

* The register port drops the request that it had passed to the core domain,
  and ``reg_ack`` is low from the edge where the domain enters reset.
* A write that the core domain had already taken takes effect whole, and
  otherwise not at all. A read has no effect either way.
* After the release, a request that is already high (one that was high at the
  edge where the domain left reset) is acknowledged without effect, with
  undefined read data, and the port then waits for it to fall. The processor,
  which is not in this reset, can therefore finish its four-phase cycle, and
  no access is performed twice.
* A request that rises after the domain has left reset is performed normally.

Both resets
^^^^^^^^^^^

Together, the two resets return every register with a reset value to it, and
the register port is idle once both domains have left reset, whatever the
state before.

Scan
----

In shift mode (``scan_en`` high) both clocks run at 200 MHz and every
flip-flop but the synchronizer stages lies on one of C = ``GCE_SCAN_CHAINS``
chains, each of at most 1,500 flip-flops and one clock domain. Chains
0 to ``TOP_CFG_CHAINS`` - 1 are clocked by ``cfg_clk``, the next
``TOP_CORE_CHAINS`` are the top's own in the ``clk`` domain, and chain
``TOP_CHAINS + TILE_SCAN_CHAINS t + k`` is chain k of tile t. The RTL ties
``scan_out`` low; the chains are stitched in the layout. ``scan_en`` must be
0 in functional mode.
