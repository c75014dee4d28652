Tile: clock tree, routing and the first sign-off
================================================

The tile now goes from detailed placement through the clock tree, global and
detailed routing and fill to its final DEF, netlist, parasitics and GDS, and
its abstract and timing views are written from the routed database. The tree
is of BUFx12 cells with its wires estimated on M5, skew bounded at 25 ps.
Setup and hold are repaired at SS and FF behind the tree, after the
constraints are read again so that the port budgets count from the tree's
mean arrival.

The first routed tile (tile-7) was clean at the router and passed DRC, LVS,
routing, clocks and slack at sign-off, but failed one electrical item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 19 ports meet logic with no buffer or pad between:
              drain_channel[0], drain_slot[2], drain_valid, op_bank, op_first and 14 more

The repair stage now puts a BUFx2 (LVT) on every switching port before
``repair_design``. Left to choose, the buffer command took the SLVT hold
buffer HB1xp67, which would count against the SLVT share. In the same run
the RTL's carry row narrowed to bits 15:5, so a product slice holds 26
registers of each product (104 a slice) and the slice script indexes them so.

The shift mode is timed beside the functional one from the tree on, so that
hold repair also sees the scan ports and the chain hops (see the top's
record). The tile had no shift-mode miss, but the same flow serves both
levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ps)
     - Flow hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - Electrical
   * - tile-7
     - +14.4
     - +8.6
     - +18.2
     - +7.8
     - 19 ports unbuffered
   * - tile-8
     - +22.6
     - +9.2
     - +32.0
     - +8.6
     - pass
   * - tile-9
     - +17.4
     - +9.5
     - +23.7
     - +8.1
     - pass

Run tile-9 is the first whole sign-off that passes:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gce_tile: 26 passed; not applicable: frozen, macros, antenna,
         rebuilt, levels, goals, faults, record
   setup_slack_ns=0.023678 hold_slack_ns=0.008103 ir_drop_pct=0.169
   clock_skew_ns=0.0162 port_skew_ns=0.0083 clock_slew_ps=31.4 power_mw=5.27

The tile holds 18,306 placed cells (3,144 um2, 65% of the core). Global
routing ended without overflow on the tracks, with 173 tracks over the
capacity derated by 25% for detailed routing. The hold margin of 10 ps in
the flow leaves 8 ps at sign-off, which is the room that flat timing of the
tile inside the top needs.

.. image:: images/gce_tile_routed.png
