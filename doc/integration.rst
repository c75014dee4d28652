Manduria-GCE integration notes
==============================

Manduria-GCE is a hard block on ASAP7 that comes in two outlines of one
design. ``gce_top`` is 439.776 x 219.78 um (96,654 um2), with twelve
instances of the hardened group tile (``gce_tile``) in two rows of six over
a strip of top logic. ``gce_top_3x4`` is 294.624 x 334.26 um (98,481 um2),
with the same tiles in three rows of four. Both abut their tensor buffer
partition with the south edge. The dies that carry eight engines beside a
wide buffer partition take ``gce_top``, whose long edge meets the buffer.
The die whose engine stands beside a narrower buffer partition, in a slot
that is about square, takes ``gce_top_3x4``, whose short edge meets the
buffer. Release 2.0 is the block to integrate in either outline. It is
release 1.4.1's function, with ``STATUS`` bit 2 (``DROPPED``) in the base
layers, at the 1.5 GHz grade (666 ps) of release 1.3 (section
"Releases").
The block has no macros of the kit and no memories. It is built with
``LANES`` = 2, which fixes the widths of the return and request buses.

The ports and registers are specified in the interface specification, and
the floorplan, clocking and power grid in the plan. This page gathers what
the chip needs in order to place, connect and time the block.

Hand-off
--------

Every view is built from a clean checkout by make. ``make handoff`` builds
release 2.0's tile and both tops to GDS with their views and copies them
into ``build/gce_tile/handoff/``, ``build/gce_top/handoff/`` and
``build/gce_top_3x4/handoff/``. The files of the second outline carry its
level's name (``gce_top_3x4.lef``, ``gce_top_3x4_SS.lib`` and so on), and
the cell in them is ``gce_top`` as in the first, so a chip instantiates
``gce_top`` in either outline. Releases 1.0 to 1.4.1 are built from their
commits by ``make release-1.0`` to ``make release-1.4.1``, whose hand-off
stands under ``build/release-VERSION/src/build/`` in the same layout
(the ECO tops of releases 1.1 and 1.4.1 in ``gce_top_eco/handoff/``). The
top's GDS
contains the tile's. Its netlist and parasitics stop at the tile's pins, so
timing into the tiles needs the tile's netlist and parasitics, or its
Liberty models, from the tile's hand-off. The hand-off SDCs name the driving
cells without a library, so they read at every corner. ``make
check-handoff`` reads each level's netlist,
abstract, models and both SDCs back in a fresh session for each corner (SS,
TT and FF, with only that corner's libraries loaded), and fail on any
warning, on a port that is missing from a view or differs in direction, on
an abstract whose size differs from the routed database, on a model whose
``scan_in`` bit lacks a setup or hold arc or whose ``scan_out`` bit lacks a
clock-to-output arc against its chain's clock, or on a slice script that,
run in the hand-off folder with nothing but the files there, gives other
sites on the routed database than the repository's.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``handoff/``
     - Made by
   * - layout
     - ``gce_top.gds``
     - ``make top-gds``, the routed top with the tile's GDS merged in
   * - abstract
     - ``gce_top.lef``
     - ``make top-views``
   * - timing models
     - ``gce_top_SS.lib``, ``gce_top_TT.lib``, ``gce_top_FF.lib``
     - ``make top-views``
   * - netlist
     - ``gce_top.v``
     - ``make top-final``, with the tiles as instances of ``gce_tile`` and without tap and fill cells
   * - parasitics
     - ``gce_top.spef``
     - ``make top-final``
   * - constraints
     - ``gce_top_func.sdc``, ``gce_top_shift.sdc``
     - ``make top-final``, each mode as the final timing read it, with the library names taken off ``set_driving_cell``
   * - pin order
     - ``pins.txt``
     - ``make top-handoff``, read from the final database
   * - slice script
     - ``slices.tcl``, ``gce_top.settings.tcl``
     - ``make top-handoff``, the script that computes the site of every crossbar and tile datapath register from its name, with the settings that it reads. It runs from the folder alone on the level's routed database (``source gce_top.settings.tcl; source slices.tcl; slice_sites``) and takes the lane count from the tile's ``op_valid`` bits
   * - all of the above
     - 
     - ``make top-handoff``, and ``make tile-handoff`` for the tile

The pin order is set by ``flow/gce_top_pins.tcl`` and stands in the abstract
and the DEF as well, and ``make top-slice-check`` checks a database against
the slice script. The constraints as written, before the final timing read
them, are ``constraints/gce_top_func.sdc`` and
``constraints/gce_top_shift.sdc``.

Releases
--------

Release 2.0
^^^^^^^^^^^

Release 2.0 takes ``DROPPED`` into the RTL, so synthesis builds it in the
base layers, and lays the top out in a second outline of three rows of
four. Function, latency, ports, port budgets and the 666 ps period are
release 1.4.1's, and the tile is release 1.4's, its hand-off views byte for
byte. The top in two rows of six keeps release 1.4's abstract and
``pins.txt`` byte for byte, so a floorplan made for release 1.4 or 1.4.1
serves it. Every mask of the top differs from release 1.4.1's, since the
top is built again from the new netlist, and its spare clusters are placed
by release 1.4's plan.

.. list-table:: Release 1.4.1 and the two outlines of release 2.0
   :header-rows: 1

   * - 
     - Release 1.4.1
     - Release 2.0, ``gce_top``
     - Release 2.0, ``gce_top_3x4``
   * - ``DROPPED``
     - in metal, from spare cells
     - in the base layers
     - in the base layers
   * - outline
     - 439.776 x 219.78 um
     - the same
     - 294.624 x 334.26 um
   * - tiles
     - two rows of six
     - the same
     - three rows of four, tile 0 at (6.912, 95.31) um, tiles 3c to 3c + 2 in column c from the south
   * - pins, pin order
     - release 1.4's
     - release 1.4's, byte for byte
     - the same order, new places (below)
   * - spare cells of the top
     - 1,430 in 55 clusters, 19 taken
     - placed anew by release 1.4's plan
     - 1,560 in 60 clusters (run top3x4-1)

Release 1.4.1
^^^^^^^^^^^^^

Release 1.4.1 is It is release 1.4 with ``STATUS``
bit 2, ``DROPPED``, made in metal and vias alone on release 1.4's routed
top (interface specification, section "Dropped writes"). Release 1.4 is
release 1.3 with spare cells in the base layers of both levels, so that
such a change costs only the masks of the layers that it rewires.
Function, latency, ports and port budgets are release 1.3's, and so is the
1.5 GHz grade (666 ps).

.. list-table:: Releases 1.3, 1.4 and 1.4.1
   :header-rows: 1

   * - 
     - Release 1.3
     - Release 1.4
     - Release 1.4.1
   * - ``STATUS``
     - ``BUSY``, ``DONE``
     - the same
     - ``BUSY``, ``DONE``, ``DROPPED`` (bit 2)
   * - spare cells, top and tile
     - none
     - 1,430 in 55 clusters (1.48% of the top's cells), 196 in 14 in each tile (1.10%)
     - 19 of the top's taken (9 gates, 9 buffers, a flip-flop; run eco-s14)
   * - tile outline
     - 62.64 x 71.82 um
     - 62.64 x 72.63 um
     - release 1.4's tile
   * - top outline, pins, pin order
     - 439.776 x 219.78 um
     - release 1.3's, byte for byte
     - release 1.4's, byte for byte
   * - tile rows inside the top
     - tile 0 at (6.912, 65.07) um
     - tile 0 at (6.912, 63.45) um
     - the same
   * - block power at TT on the workload
     - 45.0 mW (rel-1.3)
     - 46.7 mW (rel-1.4.1)
     - 46.7 mW (rel-1.4.1)
   * - block power idle, sustained layer
     - 14.5 mW, 208.9 mW (rel-1.3)
     - 16.4 mW, 211.3 mW (rel-1.4.1)
     - the same base layers; not run separately
   * - masks changed against the release before
     - all
     - all (the spares are new cells)
     - M2 to M7 and V1 to V6 (``make check-masks``)

.. list-table:: Views of releases 1.4 and 1.4.1
   :header-rows: 1

   * - View
     - Release 1.4 against 1.3
     - Release 1.4.1 against 1.4
   * - tile: abstract ``gce_tile.lef``
     - new: 0.81 um taller, the pins where they were
     - release 1.4's
   * - tile: ``pins.txt``
     - byte for byte release 1.3's
     - release 1.4's
   * - tile: layout, netlist, parasitics, timing models, SDCs
     - new (spares, the held scan enable repeaters)
     - release 1.4's
   * - top: abstract ``gce_top.lef``, ``pins.txt``
     - byte for byte release 1.3's
     - byte for byte release 1.4's
   * - top: layout, netlist, parasitics, timing models
     - new
     - new: the metal layers above, the netlist with the spares taken, the
       parasitics, the timing models
   * - top: SDCs
     - the same constraints, written from the new layout
     - byte for byte release 1.4's

``make handoff`` writes release 1.4's views to ``build/gce_tile/handoff/``
and ``build/gce_top/handoff/`` and release 1.4.1's top to
``build/gce_top_eco/handoff/``. A chip takes the tile views of release 1.4
with either top. The spare cells are ordinary cells of the netlists, every
input tied low through a tie cell of their cluster and every output open;
a netlist reader that removes unloaded cells must keep them, and the
hand-off netlists hold them all. The taken spare flip-flop of release 1.4.1
is on scan chain 5, which is one flop longer (1,366) with its inversion
flipped after it; the chain table of the hand-off (``make check-scan-eco``)
gives the order. A floorplan made for release 1.3 serves release 1.4,
since the top's abstract and pins do not move; a chip that places the tile
itself needs the new tile abstract.

Release 1.3
^^^^^^^^^^^

Release 1.3 is the 1.5 GHz grade of the block: ``clk`` at 666 ps in the
functional mode, with release 1.2's function, RTL and latency (four cycles
from the return pins to the operand registers), and the same port budgets in
ps (plan, section "Release 1.3: 1.5 GHz grade"). Inside, the top's clock
tree is of SLVT buffers, the scan chains of both levels take the flip-flops
of each clock gate in a row, and the top's hold repair aims at 3 ps. The
tile is seven rows shorter, 62.64 x 71.82 um (was 62.64 x 73.71 um), so
the tile rows stand further north inside the top (tile 0 at
(6.912, 65.07) um, was (6.912, 61.29) um); the top's outline, ports, pins
and pin order are release 1.2's, and the die plan is unchanged. The scan
chains keep their ports, counts and lengths; their order inside the blocks
differs.

.. list-table:: Release 1.2 and release 1.3
   :header-rows: 1

   * - 
     - Release 1.2 (1.41 GHz)
     - Release 1.3 (1.5 GHz)
   * - ``clk`` in the functional mode
     - 709 ps
     - 666 ps
   * - latency, return pins to operand registers
     - 4 cycles
     - 4 cycles
   * - block power at TT on the workload
     - 43.9 mW (rel-1.2)
     - 45.0 mW (rel-1.3)
   * - block power under a sustained layer
     - 198.0 mW (layer-1.2)
     - 208.9 mW (rel-1.3)
   * - block power idle
     - 13.3 mW (rel-1.2)
     - 14.5 mW (rel-1.3)
   * - tile outline
     - 62.64 x 73.71 um
     - 62.64 x 71.82 um
   * - top outline, pins, pin order
     - 439.776 x 219.78 um
     - the same
   * - hold buffers, top and tile
     - 16,774 and 1,554
     - 3,607 and 399

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - View
     - Change
   * - tile: abstract ``gce_tile.lef``
     - new: 1.89 um shorter, the pins where they were
   * - tile: ``pins.txt``
     - byte for byte release 1.2's
   * - tile: layout, netlist, parasitics, timing models, SDCs
     - new
   * - top: abstract ``gce_top.lef``
     - byte for byte release 1.2's
   * - top: ``pins.txt``
     - byte for byte release 1.2's
   * - top: layout, netlist, parasitics, timing models, SDCs
     - new; the SDCs name 666 ps and keep the budgets

A chip of the 1.5 GHz bin takes every view from ``build/gce_tile/handoff/``
and ``build/gce_top/handoff/``; one of the 1.41 GHz bin takes release 1.2
(``make release-1.2``), whose views hold for 709 ps only. A floorplan made
for release 1.2 serves release 1.3, since the top's abstract and pins do
not move; a chip that places the tile itself needs the new tile abstract.

Release 1.2
^^^^^^^^^^^


Release 1.2 gates the clock of every data register that loads only on an
enable: 189 gates in the top and 31 more in each tile, beside the tile's 34
gates of weight banks, accumulator slots and drain entries (plan, section
"Release 1.2: power recovery"). The function is release 1.1's, with
``REMAINING`` now in the RTL. One thing changes at the pins: ``res_data``
and ``res_addr`` hold the last write while ``res_valid`` is low, where
they could change before (interface specification, section "Result
writes"). The outline, pins, pin order, clocks, constraints and port
budgets are release 1.1's, and so is the tile's outline.

.. list-table:: Power at TT, sign-off (rel-1.1 and rel-1.2)
   :header-rows: 1

   * - 
     - Release 1.1
     - Release 1.2
   * - block on the workload
     - 109.1 mW
     - 43.9 mW
   * - of which the top's own cells
     - 46.2 mW
     - 19.5 mW
   * - of which the twelve tiles
     - 62.9 mW (5.24 each)
     - 24.4 mW (2.03 each)
   * - block idle (clocks running, resets released, no layer)
     - 89.9 mW
     - 13.3 mW
   * - top's clock network, registers, combinational, leakage (workload)
     - 10.5, 28.9, 6.8, 0.37 mW
     - 3.9, 7.9, 7.3, 0.39 mW

.. list-table:: Views of the three releases
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - tile: abstract ``gce_tile.lef``, ``pins.txt``
     - byte for byte the same
   * - tile: layout, netlist, parasitics, timing models, SDCs
     - new; the SDCs keep the same budgets and name another reference register for the mean clock arrival
   * - top: abstract ``gce_top.lef``, ``pins.txt``
     - byte for byte the same
   * - top: layout, netlist, parasitics, timing models, SDCs
     - new, as for the tile

A floorplan and constraints made for release 1.0 or 1.1 serve release 1.2
unchanged. A chip that takes release 1.2, 1.0 or 1.1 builds it with ``make
release-1.2``, ``make release-1.0`` or ``make release-1.1``. Release 1.1 was the ECO of release 1.0: 196 cells added,
8 removed, none moved, 1,378 nets routed again (record "Release 1.1").

Placement and abutment
----------------------

Either outline is placed R0 with its south edge against the buffer
partition. ``gce_top`` meets it over the whole 439.776 um. Its signal pins on that edge are on M5 at the
die boundary, 0.024 um wide and 0.4 um deep, and the buffer's pins must
face them in the same order:

.. list-table::
   :header-rows: 1

   * - From the west corner
     - Pins
   * - activation return
     - ``act_ret_data[0]`` to ``[767]`` (bank b, lane l in bits ``[32(2b + l) +: 32]``), then ``act_ret_valid``
   * - middle
     - ``clk``, ``rst_n``
   * - weight stream
     - ``wgt_valid``, ``wgt_ready``, ``wgt_data[0]`` to ``[255]``
   * - read request
     - ``act_req_valid``, ``act_req_ready``, ``act_req_addr[0]`` to ``[39]``, ``act_req_lane[0]``, ``[1]``
   * - result write
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[383]``, ``res_addr[0]`` to ``[19]``

The west edge carries the control processor's ports and scan, on M4, with
pins 0.4 um deep and 0.024 um high. From the south they are the register
port (``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
``reg_rdata``, each bus from bit 0), then ``cfg_clk``, ``cfg_rst_n``,
``scan_en``, and ``scan_in[k]`` with ``scan_out[k]`` in pairs for k = 0 to
59. The north and east edges have no pins.

``pins.txt`` gives every signal pin on one line, with its edge (S or W),
its place in that edge's order from the west or south corner, its name, its
layer and the centre of its shape in um from the block's lower left corner.
For example, ``S 0 act_ret_data[0] M5 2.028 0.200`` is the first pin of the
south edge. In run top-15 the return bus spans x = 2.028 to 186.348 um on a
0.24 um pitch, ``clk`` and ``rst_n`` stand at 219.42 and 220.38 um, and the
weight, request and result buses follow on a 0.288 um pitch up to
425.532 um. The west edge's pins stand 1.008 um apart from y = 2.028 um
(``reg_req``) to 208.668 um (``scan_out[59]``). The buffer partition's pins
must face these in the same order and on the same tracks.

``gce_top_3x4`` keeps the same order on its 294.624 um south edge and the
same west edge order, at other places (``build/gce_top_3x4/handoff/pins.txt``,
run top3x4-1). The return bus spans x = 2.028 to 112.620 um on a 0.144 um
pitch, ``clk`` and ``rst_n`` stand at 146.844 and 147.804 um, and the
weight, request and result buses follow on a 0.192 um pitch from 149.340 to
285.084 um. On the west edge the register port stands from y = 2.028 um
(``reg_req``) to 92.556 um (``reg_rdata[31]``), 1.104 um apart, beside the
strip of its logic, and ``cfg_clk``, ``cfg_rst_n``, ``scan_en`` and the
scan pairs follow from 94.044 um to 328.284 um. The buffer partition of
that die must face these pins in the same order and on the same tracks.

The block routes signals up to M7 and uses M8 and M9 for its supply mesh.
The abstract blocks every layer that the block uses over its whole area,
so nothing of the chip may be routed across it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Connect to
     - Driver assumed
   * - ``clk``
     - south, middle
     - the buffer partition's clock spine, 666 ps in the functional mode (release 1.3; 709 ps for release 1.2), 5 ns in shift
     - BUFx8
   * - ``rst_n``
     - south, beside ``clk``
     - the core reset, active low
     - BUFx4
   * - ``cfg_clk``
     - west
     - the control processor's clock, 5 ns, asynchronous to ``clk``
     - BUFx2 at the end of a long wire
   * - ``cfg_rst_n``
     - west
     - the configuration reset, active low
     - BUFx2 at the end of a long wire

Both resets may fall and rise at any phase, and each is synchronized inside
to its own clock for assertion and release. They must stay low for their
minimum length, and the clock of a domain must run while its reset is low:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 36 ``clk`` cycles (24.0 ns at 666 ps)
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (20 ns)

What each reset does alone and together is given in the interface
specification, section "Resets". Note that after ``rst_n`` alone the control
processor must flush the weight source, a beat that it holds included,
before it starts the next layer.

Drivers and loads
-----------------

The timing of the block assumes these neighbours at its ports. A port whose
real driver or load is weaker must be checked by the chip's own timing on
the block's netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver of the inputs
     - Load of the outputs
   * - ``act_req_*``, ``act_ret_*``, ``wgt_*``, ``res_*``, ``rst_n``
     - BUFx4 (the buffer's pin register)
     - 3 fF (the buffer's pin register and the abutment)
   * - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - BUFx2 (the control processor's long wire)
     - 40 fF (that wire)
   * - ``scan_*``
     - BUFx4 (the tester's pins)
     - 3 fF

Port budgets
------------

Each budget is the share of the period that the block leaves to the outside
of a port, as the input or output delay of its SDC, counted from the mean
clock arrival at the block's registers (``at_mean_arrival`` of the sign-off
command's SDC helpers). The minimum delay is 0 at every port. Every port
has its register at the pin. The derivation is in the plan, section
"Clocks and timing budget".

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share, func
     - Outside share, shift
   * - ``act_ret_*``
     - ``clk``
     - 280 ps of 666
     - 280 ps of 5 ns
   * - ``act_req_*``, ``res_*``
     - ``clk``
     - 320 ps of 666
     - 320 ps of 5 ns
   * - ``wgt_*``
     - ``clk``
     - 300 ps of 666
     - 300 ps of 5 ns
   * - ``reg_*``
     - ``cfg_clk``
     - 2,750 ps of 5 ns
     - 2,750 ps of 5 ns
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - not timed (``scan_en`` = 0)
     - 1,500 ps of 5 ns
   * - other ``scan_in``, ``scan_out``
     - ``clk``
     - not timed (``scan_en`` = 0)
     - 1,500 ps of 5 ns

The block's own side of every budget is met at SS with the 21 ps setup
uncertainty and at SS and FF for hold, in both modes and in both outlines
(release 2.0 in the checkout: setup +30.7 ps and hold +7.1 ps in two rows
of six, run so-top-w3; setup +28.9 ps and hold +7.2 ps in three rows of
four, run so-3x4-3; at the worst port or register).

Scan
----

In the shift mode ``scan_en`` is high and both clocks run at 200 MHz. In the
functional mode ``scan_en`` must be held at 0. The clock gates' test enable
is ``scan_en``, so every gate is open while shifting. Every flip-flop except
the synchronizer stages is on one of 60 chains of at most 1,500 flip-flops,
stitched by location. The chip's scan controller connects them as follows:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0
     - ``cfg_clk``
     - the configuration domain, 75 flip-flops
   * - 1 to 11
     - ``clk``
     - the top's core domain
   * - 12 + 4t + k, t = 0 to 11, k = 0 to 3
     - ``clk``
     - chain k of tile t

Each chain runs from ``scan_in[k]`` to ``scan_out[k]``. The tester's side
of every scan port has 1.5 ns of the 5 ns shift cycle, on the chain's own
clock. In run rel-1 chain 0 holds 75 flip-flops, chains 1 to 10 hold 1,364
each and chain 11 holds 1,360, and each tile chain holds 1,227 or 1,228
(run rel-1). A shift therefore takes 1,364 cycles, 6.8 us at 200 MHz.
The chains invert at some hops, since the kit's scan flip-flop has only an
inverted output; ``make check-scan`` traces every chain in the routed
databases and shifts a pattern through each in the netlist, and its table
(``build/checks/scan/``) gives each chain's inversion.

Power
-----

The block's supply pins are the VDD and VSS straps of its M9 mesh. The mesh
has pairs of 2 um straps on M8 and M9 every 12.5 um, and is joined to the
strip's M5 straps and, by stacked vias, to the tiles' M5 straps. The chip's
bumps must land on the M9 straps. The block's drop was analyzed with bumps
on a 50 um grid, 9 by 5, with VDD and VSS alternating and 16 um pads, each
pad feeding the straps under it at points 2 um apart, as written from the
routed database by ``make top-power-sources``. The outline of three rows
of four has the same mesh and 6 by 7 bumps on the same grid.

The static drop limit of 3% of the supply per rail is shared between the
levels: 2.5% from the bumps to the top's cells and to the tiles' supply
straps, and 0.5% inside a tile from its straps to its cells. The top's drop
is 1.06% in two rows of six and 0.95% in three rows of four (release 2.0,
runs so-top-w3 and so-3x4-3), the tile's 0.14% (so-tile-3), so the worst
cell of a tile sees about 1.2% below the bump. On the workload at TT the
block in two rows of six draws 47.5 mW, of which the twelve tiles draw
27.0 mW (so-top-w3), 17.0 mW idle and 211.7 mW under a sustained layer;
in three rows of four it draws 16.7 mW idle and 214.7 mW under a
sustained layer (release 2.0's idle and layer runs).

Timing views
------------

The Liberty models are written from the routed database and its extracted
parasitics, one corner in each session (SS, TT and FF), because with
several corners loaded the fast model took the slow clock-to-output and
would hide hold misses. Each session reads the functional mode's
constraints with the driving cells, the case analysis on ``scan_en`` and the
false paths on the scan ports removed. A driving cell on the clock would be
counted into every arc, and the chip drives the clock pin itself. A false
path from an input would leave it with no setup or hold arc. Without them the models
carry the scan arcs (``scan_in`` and ``scan_en`` into the registers, the
last register of each chain to ``scan_out``) beside the functional ones,
so one model of a corner serves both modes: the chip's own mode settles
which arcs apply. Where both modes reach a register, the model's setup and
hold are the worse of the two. The abstract is written in the SS session.

Every input of the top's models has setup and hold arcs against its clock
but three groups. ``rst_n`` and ``cfg_rst_n`` have a setup arc alone, since
they enter their synchronizers at any phase and their hold is false in both
modes. ``reg_wdata[31:20]`` have a capacitance and no arc, because no
register takes them. Every output has a clock-to-output arc.

The models leave out what a boundary model cannot hold: the internal paths
between registers (signed off inside the block), the asynchronous crossings
between ``clk`` and ``cfg_clk`` and their exceptions, and the block's
internal clock skew beyond the latency of each clock pin. The tile's models
serve the top the same way, and the top's sign-off times every chain hop
into and out of each tile from them in the shift mode at SS and FF (record
"Outline at 70% utilization").

Known limitations
-----------------

* Release 2.0 passed sign-off with the release bars at the tile and both
  tops on a clean clone (runs rel-2.0-tile, rel-2.0-top, rel-2.0-3x4); its
  power goals and own checks come from runs in the checkout on the same
  layouts, and the release target has not been run as one.
  Hold margins are thin: +7.1 and +7.2 ps in the two outlines of the top
  and +10.1 ps in the tile.
* The router estimates that switching neighbours may slow the edges of 11
  pins past 108 ps, worst 124.6 ps against the 320 ps limit (run top-r11,
  the layout of rel-1.3). Sign-off's worst slew is 117.5 ps at SS in two
  rows of six and 153.5 ps in three rows of four (so-top-w3, so-3x4-3).
* The top's coverage misses the default branch of the register port's
  state machine.
* A lost reset of the requantizer's ``res_valid`` in the tile shows only in
  the tile's own testbench, not at the top, because the collector shares
  the tile's reset.
* The workload's power is close to idle power, since the layer runs in
  about 2,300 of its 13,393 cycles; a sustained layer draws 211.7 mW in
  two rows of six and 214.7 mW in three rows of four (release 2.0).
