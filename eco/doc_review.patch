--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -297,3 +297,108 @@
        section; the rule is now that a gated register equals the ungated one
        in every cycle in which a later stage reads it.
      - Documents only.
+   * - 24
+     - Release 1.4.1: the ``DROPPED`` flip-flop took its clock from the
+       nearest register's leaf, which in run eco-s10 sat below a crossbar
+       clock gate that opens only after a return beat and stays shut in
+       reset. ``rst_n`` or a ``START`` while idle then leaves ``DROPPED``
+       set, and a write while busy with no beat before it is not recorded.
+       The ECO's equivalence run found the difference at ``reg_rdata[2]``.
+     - serious
+     - The ECO stage takes the leaf of the nearest register whose clock
+       path, traced back to the port, holds buffers and inverters only,
+       and of the cone's own clock (``clk``); in eco-s14 that is
+       ``u_req_queue.tag_flags_q[36]``'s, 3.5 um away.
+     - ``make check-eq-eco`` and sign-off's ``equiv``, ``rtl`` and
+       ``gatesim`` (with the ``dropped`` run) on the ECO's top.
+   * - 25
+     - Release 1.4.1: a ``NOR3xp33`` spare drove 44 um of wire to a spare
+       buffer at the far end of its branch, because the four buffers of
+       its own cluster were taken: 381 ps of slew against 320 ps at SS
+       (eco-s10). The stage judged no slew, capacitance or slack.
+     - serious
+     - Spare buffers chosen beside the driver (distance to the driver
+       weighed four times the detour), four ``BUFx4f`` a top cluster; the
+       flow gate reads the ECO's final report like any level's.
+     - Sign-off's ``electrical`` and ``slack`` on the ECO's top (pass on
+       eco-s13, and on eco-s14 in the release run rel-1.4.1);
+       ``scripts/flow_gate.sh gce_top_eco`` in CI.
+   * - 26
+     - Release 1.4.1: cone inputs hung straight on base registers' outputs
+       slowed paths outside the change. A tap 24 um from
+       ``access_addr[9]`` took the top's worst setup from +23.4 to +0.4 ps
+       (eco-s10), and the late leg of bit 2's tree lost 38 ps.
+     - minor
+     - Every tap of a base net longer than 10 um starts at a spare buffer
+       beside the base driver, and a copy whose paths keep less than
+       100 ps costs more in the choice. Eco-s13 kept release 1.4's worst
+       paths (+18.44 ps against +18.36 ps), and eco-s14, whose cone reads
+       the top's own decodes, does too (+18.37 ps).
+     - Sign-off's ``slack`` on the ECO's top against release 1.4's.
+   * - 27
+     - Release 1.4.1: the goal of at most 290 nets rerouted counted about
+       58 touched nets with four neighbours each; the ECO needed spare
+       buffers on long branches too, and the router moved more neighbours.
+       Sign-off counts 355 (eco-s13).
+     - minor
+     - The goal, set before the ECO ran, stays. Holding the other nets
+       from the router and narrowing the ECO's layers moved more
+       neighbours, not fewer (runs eco-n1 to eco-n5). The cone now reads
+       the address decodes that the routed top already has, found and
+       proved by ``scripts/eco_taps.py``, in place of decoding the address
+       again: 9 gates and 9 spare buffers instead of 23 and 23, 38 nets
+       touched, 180 rerouted (eco-s14).
+     - Sign-off's ``goals`` on the ECO's top (pass in rel-1.4.1).
+   * - 28
+     - Release 1.4.1: ``[frozen]`` kept the clock tree with no exception,
+       while the taken spare flop becomes a new sink of a leaf.
+     - minor
+     - The taken flop is listed under ``except``, with the reason; its
+       place is held by ``make check-spares-eco``.
+     - Sign-off's ``frozen`` on the ECO's top (pass on eco-s13, and in
+       rel-1.4.1 with ``spare_0_1`` listed).
+   * - 29
+     - Release 1.4: the clusters do not carry a change of release 1.1's
+       size everywhere. The 21-bit read term synthesized onto the spare
+       masters is 59 gates, most of them ``INVx1`` and ``OAI21``, about
+       eleven clusters; near the collector's east end a ``DROPPED``-sized
+       change does not fit within 70 um.
+     - minor
+     - Taken in part: control units get their own clusters within 20 um,
+       and a top cluster holds four ``BUFx4f`` and ``NOR2xp67``. A richer
+       mix for the control units cost the top its hold buffer goal (run
+       top-s11: 6,327 against 6,000) and was not taken; the plan states
+       the cost of a change of release 1.1's size.
+     - Plan section "Release 1.4: spare cells".
+   * - 30
+     - Release 1.4.1: a master that is scarce near the change is taken
+       from any distance, and the fallback that the plan named (synthesize
+       the cone again without that master) was not in the stage.
+     - minor
+     - The stage stops when a master has no free spare; the cone's
+       masters can be narrowed in ``eco.mk`` (as run eco-s5 did). Taken
+       from farther clusters, a branch over 25 um gets a spare buffer.
+     - Runs eco-s13's and eco-s14's reports of the spares taken and their
+       clusters.
+   * - 31
+     - Release 1.4: ``scripts/check_spares.tcl`` did not hold an ECO's
+       layout. A taken spare with an input left open or on its tie net, and
+       a spare moved by 1.08 um, passed.
+     - minor
+     - The check fails a taken spare with an input on its tie net or open,
+       compares every spare's master, place and orientation with release
+       1.4's (``make check-spares-eco``).
+     - ``make check-spares-eco`` and its fault (a spare moved by a site).
+   * - 32
+     - Release 1.4.1: a constant in the cone's netlist became an undriven
+       net in the layout.
+     - minor
+     - The stage fails on any constant pin in the cone.
+     - The stage's parse of the cone.
+   * - 33
+     - Counts in the documents disagreed with the layouts (tile spares,
+       gates of a top cluster, the nets of the ECO's goal).
+     - minor
+     - Corrected to the layouts of tile-s7, top-s12 and eco-s13 (eco-s14
+       for the ECO since).
+     - Documents only.
