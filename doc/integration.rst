Manduria-GCE integration notes
==============================

Manduria-GCE (``gce_top``) is a hard block of 455.328 x 227.61 um on ASAP7.
Each NPU die carries eight of them, and each abuts its own tensor buffer
partition with its long south edge. Inside, twelve instances of the hardened
group tile (``gce_tile``) sit in two rows of six over a strip of top logic.
The block has no macros of the kit and no memories. It is built with
``LANES`` = 2, which fixes the widths of the return and request buses.

The ports and registers are specified in the interface specification, and
the floorplan, clocking and power grid in the plan. This page gathers what
the chip needs in order to place, connect and time the block.

Hand-off
--------

Every view is built from a clean checkout by make. ``make handoff`` builds
both levels to GDS with their views and copies them into
``build/gce_tile/handoff/`` and ``build/gce_top/handoff/``. The top's GDS
contains the tile's. Its netlist and parasitics stop at the tile's pins, so
timing into the tiles needs the tile's netlist and parasitics, or its
Liberty models, from the tile's hand-off.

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
     - ``gce_top.sdc``
     - ``make top-final``, the functional mode as the final timing read it
   * - pin order
     - ``pins.txt``
     - ``make top-handoff``, each signal pin's edge, place in the edge's order, layer and centre, read from the final database
   * - slice script
     - ``slices.tcl``, ``gce_top.settings.tcl``
     - ``make top-handoff``, the script that computes the site of every crossbar and tile datapath register from its name, with the settings that it reads
   * - all of the above
     - 
     - ``make top-handoff``, and ``make tile-handoff`` for the tile

The pin order is set by ``flow/gce_top_pins.tcl`` and stands in the abstract
and the DEF as well, and ``make top-slice-check`` checks a database against
the slice script. The constraints of both modes are in
``constraints/gce_top_func.sdc`` and ``constraints/gce_top_shift.sdc``.

Placement and abutment
----------------------

The block is placed R0 with its south edge against the buffer partition
over the whole 455.328 um. Its signal pins on that edge are on M5 at the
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
59. The pin coordinates are derived in the plan, section "Floorplan". The
north and east edges have no pins.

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
     - the buffer partition's clock spine, 709 ps in the functional mode, 5 ns in shift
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
     - 36 ``clk`` cycles (25.5 ns)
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

The port budgets, the share of each period that the block leaves to the
outside, are given in the plan, section "Clocks and timing budget". Every
port has its register at the pin.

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
clock.

Power
-----

The block's supply pins are the VDD and VSS straps of its M9 mesh. The mesh
has pairs of 2 um straps on M8 and M9 every 12.5 um, and is joined to the
strip's M5 straps and, by stacked vias, to the tiles' M5 straps. The chip's
bumps must land on the M9 straps. The block's drop was analyzed with bumps
on a 50 um grid, 9 by 5, with VDD and VSS alternating and 16 um pads, as
written by ``make top-power-sources``. The static drop limit of 3% per rail
is shared inside the block, 2.5% in the top and 0.5% in the tile, and holds
from the bumps inward.

Timing views
------------

The Liberty models are written from the routed database and its extracted
parasitics, one corner in each session: SS (0.63 V, 100 C), TT and FF. Each
session reads the functional mode's constraints with the driving cells
removed, because the chip drives the clock pin itself and a driving cell
would be counted into every arc, and times the clocks as propagated. The
abstract is written in the SS session. The block itself is timed for setup
at SS and for hold at SS and FF, with 5% OCV.

Known limitations
-----------------

* Both levels are signed off (SIGNOFF PASS, runs tile-11 and top-11, with
  the top's setup at +20.2 ps, hold at +8.5 ps and static drop at 1.62%).
* The top's last misses were closed by an ECO round on the filled database,
  the router's routed repair, which the flow runs by default for the top.
* The Liberty models and the hand-off constraints cover the functional mode
  only. The shift mode must be timed by the chip from the netlist, the
  parasitics and ``constraints/gce_top_shift.sdc``.
