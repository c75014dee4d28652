Release 1.1 ECO: the REMAINING register
=======================================

Release 1.1 adds the read-only register ``REMAINING`` (interface
specification, section "Remaining writes") to release 1.0's routed top by a
functional ECO. The RTL patch (``eco/rtl.patch``) adds no flip-flop: the
collector's count of writes still to come leaves the collector and joins
the control registers' read mux at 0x0024. Only the next state of the 21
registers ``u_reg_port_core.xfer_rdata[20:0]`` changes. The tile and
release 1.0's top are not rebuilt; ``make`` rebuilds release 1.0's databases
exactly (section "Release 1.0 unchanged").

Cone of the change
------------------

``scripts/eco_cone_size.py`` counts the synthesized fan-in cones of the
changed registers, from their data inputs back to registers, blocks and
inputs:

.. code-block:: text

   build/gce_top/1_synth.v: 21 registers match u_reg_port_core\.xfer_rdata\[([0-9]|1[0-9]|20)\].*; their data cones hold 392 gates and 791 nets
   build/gce_top_eco/1_synth.v: 21 registers match u_reg_port_core\.xfer_rdata\[([0-9]|1[0-9]|20)\].*; their data cones hold 422 gates and 842 nets

A copy of the whole new cone, with the old one swept, is the most that the
change can need: 422 cells added, 392 removed, 842 nets routed anew. These
bound the ECO's goals on ``cells_added`` and ``cells_removed``. Every net
routed anew also moves the wires of neighbours out of its way: 4.7 nets for
each net with new cells or connections in run eco-2, and 1.8 in release
1.0's own ECO round (run top-15, 304 nets with new cells or connections and
551 rerouted). The goal on ``nets_rerouted`` is the cone's 842 nets with
four neighbours each, 4,210. The first bound, 842 for the cone's nets alone,
left the neighbours out and was missed in run eco-2 (1,378).

How the patch was found
-----------------------

Two syntheses of the flat top differ in structure everywhere, because
synthesis numbers and buffers its gates anew on every run. We tried three
ways before the one that the flow keeps:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Method
     - Result
   * - Structural comparison of the two netlists, register by register, and a copy of each changed register's new cone
     - 9,154 of 33,612 endpoints marked changed, 32,184 gates to copy: not a patch
   * - The router's netlist update from the patched synthesis as written
     - refused (ECO-0017): gates pair by name, and synthesis had given a dont_touch back-row driver's name to another gate
   * - The same with fresh names for every gate and net
     - the solver found the 17 changed inputs, but all 15,075 scan flops went back to plain flops, since the patched synthesis has no scan: 19,268 cells out, 15,158 in
   * - The same from a prepared netlist (``scripts/eco_netlist.py``): fresh gate and net names, the routed database's register cells, its scan chains and the chain ends on ``scan_out``
     - 5 endpoints get another signal, 18 gates of the new netlist come in, 10 signals are mended by a few gates, 3,348 nets proved equal; 71 cells in, 8 out

The last is the flow (``make eco-patch``). Its log:

.. code-block:: text

   [INFO ECO-0020] Of 63762 inputs of registers, blocks and output ports 5 get another signal. 18 gates of the new netlist come, 10 signals are mended by a few gates, 16 inputs of gates move. The solver proved 3348 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 114964 cells 8 go and 71 come; 13 pins of cells that stay change nets; 140 nets have other pins.
   patch: 140 nets changed, routing overflow 1.0 edges 1 violations 0 setup -1323.9208984375 hold 8.4949951171875 tns -69390.2056427002
   patch: added 71, removed 8, resized 0, moved 0

Of the 71 new cells, 18 are gates of the patched synthesis under their
fresh names (``eco_*``) and 53 are the update's own (``eco6*``): 23
inverters, and AND, OR and NOR gates that mend the other signals. The eight
removed gates (one NOR2, four OAI221 and three OAI22 cells) belonged to
release 1.0's read mux and drive nothing in the new netlist.

Repair
------

The new gates come in at synthesis's small sizes, and the decode's select
loads ``access_addr`` with seven more pins, so the patch misses setup by
1.3 ns on slews of up to 970 ps. The base's routed repair mends that. In run
eco-1 it also sized and legalised 82 cells of the start (``_072605_`` moved
from y = 1.89 to 3.78 um), which the frozen placement check failed. The
ECO's repair round (``flow/eco_repair.tcl``) therefore holds every cell of
the start locked and dont_touch, so that only the patch's own cells are
sized and new buffers go in around them:

.. code-block:: text

   repair: 114956 cells of the start held
   [INFO RSZ-0038] Inserted 69 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack -5.263, total -7.893, hold slack 8.512, pins at or over limits 50.
   [INFO RSZ-0040] Inserted 38 buffers.
   [INFO RCX-0911] Round 2 kept: setup slack 10.610, total 0.000, hold slack 8.512, pins at or over limits 48.

Results
-------

Run eco-2 is the layout of the flow (``make eco-gds``) and its own sign-off
run (``signoff run signoff/gce_top_eco.toml -j 8 --record``). Its frozen
check and goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 506 s
           note: placement: frozen.except allows 8 changes
   cells_added 196, cells_removed 8, cells_resized 0, cells_moved 0, nets_rerouted 1378

The 196 cells added are the patch's 71 and the repair's 125 buffers. Ports,
pins, pin order, outline, clock tree and placement are release 1.0's, but
for the eight removed gates. The ECO's netlist is proved equal to the
patched synthesis (``equiv``) and to the patched RTL (``rtl`` and ``make
check-eq-eco``).

.. list-table:: Release 1.0's top against the ECO's
   :header-rows: 1

   * - Figure
     - Release 1.0 (rel-1)
     - ECO (eco-2)
   * - Setup at SS
     - +22.7 ps
     - +17.6 ps, at ``u_reg_port_core.xfer_rdata[5]``
   * - Hold at FF
     - +7.8 ps
     - +7.8 ps
   * - Worst slew
     - 309.1 ps at ``rebuffer798/A``
     - 309.1 ps at ``rebuffer798/A``
   * - Placed cells
     - 104,524
     - 104,712
   * - Wire length
     - 1,011,370 um
     - 1,014,992 um
   * - Flat timing (``make check-flat``)
     - setup +14.5 ps, hold +8.5 ps at FF
     - setup +13.2 ps, hold +8.5 ps at FF
   * - SLVT share (routed)
     - 16.0%
     - 16.0% (16,752 of 104,712)
   * - Static drop at SS
     - 1.80%
     - 1.80%
   * - Power at TT, tiles included
     - 109.1 mW
     - 109.1 mW

The new setup limit is the address's leg through the 0x0024 decode into
``xfer_rdata[5:3]`` (+17.6 to +19.2 ps at SS), the leg that the review
named (design review, row 16). The count's legs keep more than 170 ps.
The whole run's drop and power left out the tiles, because the tile's own
sign-off report had judged an earlier write of its GDS (``levels`` failed
for that reason alone). After a sign-off run of the tile on the present
GDS (SIGNOFF PASS, 28 passed), ``--only levels,power,ir,goals,record
--record`` gave both with the tiles: 109.1 mW at TT on the workload, the
tiles' 62.9 mW included, and 1.80% of static drop.

Release 1.0 unchanged
---------------------

The locked RTL and the base's bench, model, constraints and flow scripts
are not changed by release 1.1. The base flow's files that release 1.1
touched (the Makefile's hand-off and GDS rules, the checks) are not read by
any layout stage, so the stage stamps of release 1.0 stand. The release run
rebuilds release 1.0's databases from a clean checkout, and their DEFs are
compared with rel-1's in the record "Release 1.1".

What was not checked
--------------------

The ECO's rerouted nets were not checked for crosstalk beyond the router's
own slew estimate (RSZ-9976 names the same 48 strip pins as in release
1.0). Base layers are not held, because the change brings new standard
cells; the GDS is checked whole by DRC and LVS instead.
