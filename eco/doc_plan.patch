--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -1583,6 +1583,39 @@
 their order stay release 1.3's. The back row of tiles moves down by
 0.27 um and the front row by 0.54 um, so the strip is two rows shorter.
 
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
+gates for its next state and the read term. Neither the latency of an
+access or a layer nor the period changes. The new flip-flop's next state
+takes the same ``start`` term as the state machine, from flip-flops of the
+same clock, and the read mux gains one term.
+
 Names
 -----
 
