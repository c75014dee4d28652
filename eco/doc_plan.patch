--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -963,11 +963,11 @@
    * - ``requant``
      - Requantizer extremes against hand-computed results, and the accumulator at full scale.
    * - ``registers``
-     - Reset values, field widths, unmapped addresses, writes while ``BUSY`` and starts of an empty volume.
-   * - ``reset_core``
-     - ``rst_n`` alone in mid-traffic, at each ``clk`` cycle of a write and a read access, and while ``reg_ack`` waits for the request to fall.
-   * - ``reset_cfg``
-     - ``cfg_rst_n`` alone at each ``cfg_clk`` cycle of an access at several phases, and a request high at the edge where the domain leaves reset.
+     - Reset values, field widths, unmapped addresses, writes while ``BUSY`` (``DROPPED`` set, and cleared by the next ``START``) and starts of an empty volume.
+   * - ``reset_core,reset_cfg``
+     - One run of two tests, each from its own power-up: ``rst_n`` alone in mid-traffic, at each ``clk`` cycle of a write and a read access, and while ``reg_ack`` waits for the request to fall; ``cfg_rst_n`` alone at each ``cfg_clk`` cycle of an access at several phases, and a request high at the edge where the domain leaves reset. The sign-off command takes twelve runs at most.
+   * - ``dropped``
+     - ``DROPPED`` (release 1.4.1): a write to each kind of register while busy, ``START`` while busy and the ``START`` that clears it, empty and oversize starts, each reset alone in mid-layer, and reads and writes aimed at the edge where ``BUSY`` falls.
    * - ``resets_both``
      - Both resets at their minimum lengths from a random start state, at each cycle of an access.
    * - ``vectors``
@@ -1013,6 +1013,15 @@
    * - ``check-spares``
      - Spare clusters of both levels (release 1.4): mix, fixed places, inputs tied, outputs open, under 2% of the placed cells, every register within reach, all in the hand-off netlist.
      - a spare input cut from its tie net, a tile with one cluster left
+   * - ``check-spares-eco``
+     - The ECO's spares (release 1.4.1): each taken spare wired with no input on its tie net or open, every spare at release 1.4's place.
+     - a spare moved by one site
+   * - ``check-masks``
+     - The GDS layers that differ between release 1.4's top and the ECO's, by XOR: metal and via layers only.
+     - a shape added on the active layer
+   * - ``check-dropped-mutants``
+     - 69 mutants of ``DROPPED``'s set, clear, reset and read term in the patched copy, each caught by the bench.
+     - a copy of the bench without the ``dropped`` run
 
 ``make ci`` runs the landing checks (``scripts/ci.sh``): sign-off's lock,
 design, bench and mutant checks at both levels, the model's tests, the flow
@@ -1608,6 +1617,56 @@
 control units' clusters was tried and cost the top its hold buffer goal
 (run top-s11).
 
+Release 1.4.1: the DROPPED bit
+------------------------------
+
+Release 1.4.1 adds bit 2 of ``STATUS``, ``DROPPED``, which tells software
+that a register write was ignored because ``BUSY`` was set (interface
+specification, section "Dropped writes"). The change is confined to the
+control registers. They gain one flip-flop, ``dropped_q``, beside
+``busy_q`` and ``done_q``. It has a synchronous reset like theirs and no
+clock gate, as the rules of the gates ask of a register with a synchronous
+reset (section "Release 1.2: power recovery").
+
+The change is made on release 1.4's routed top in metal only, from the
+spare cells that release 1.4 places (section "Release 1.4: spare cells"),
+so its logic must stay small. Every term that it needs is already decoded
+in the control registers:
+
+* The set is ``write && busy_q``, a write that the core domain performs
+  while busy. ``write`` is ``access_valid && access_write``.
+* The clear is ``start``, the condition at which the state machine takes a
+  start, and the core domain's reset ``rst_n``. Both take priority over the
+  set, though ``start`` and the set never meet, because ``start`` needs
+  ``busy_q`` low.
+* The read term is ``dropped_q`` at bit 2 of the read mux's ``STATUS``
+  item. Among the existing registers, only the next state of
+  ``u_reg_port_core.xfer_rdata[2]`` changes. Its cone gains the decode of
+  0x0008 with ``dropped_q``, one more input on bit 2's OR tree.
+
+The ECO therefore needs one spare flip-flop for ``dropped_q`` and a few
+gates for its next state and the read term. The address decodes that it
+needs are in the routed top already: the write that is not ignored
+(``settings_write``), the decode of 0x0008 for the read mux, and the three
+parts of the decode of 0x0004 (bits 15:8 zero, bits 7:4 not all zero,
+bits 3:0 equal to 4). ``scripts/eco_taps.py`` finds the nets that compute
+them by their function, evaluated on every state of the access registers
+with the cells' Liberty functions (``eco/dropped_taps.txt``), so a match
+is a proof over those registers, and the cone over the routed top's
+signals (``eco/dropped_cone.sv``) reads those nets. Synthesized onto the
+spare masters it is 9 gates; decoding the address again from the
+registers' outputs took 23 (runs eco-s1 to eco-s13). The read term joins
+bit 2's tree below its hold multiplexer, on the input of the tree's last
+gate that keeps most slack, so that the late path of the read data gains
+nothing. In run eco-s14 it took 9 gates, 9 spare buffers on long branches
+and one spare flip-flop from five clusters, 180 nets were routed anew
+(goal 290), and the top's worst paths stayed release 1.4's (setup
++18.37 ps and hold +6.86 ps in the flow). The record "Release 1.4.1: the
+DROPPED ECO" has the runs. Neither the latency of an
+access or a layer nor the period changes. The new flip-flop's next state
+takes the same ``start`` term as the state machine, from flip-flops of the
+same clock, and the read mux gains one term.
+
 Names
 -----
 
