Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. A second reading of the
plan added four cases on resets and handshakes (rows 11 to 14). Each row
gives the failing case as it was shown, how serious it is, what the design now
does, and the test or run that shows it. Bench runs are named by their
``+test=`` argument. Rows 15 to 19 come from a review of release 1.1's
``REMAINING`` register, before its RTL patch was taken, by a reviewer who
had no part in the change and was given the interface specification, the
plan and the patch. Rows 20 to 23 come from a review of release 1.2's clock
gates, before the RTL change was taken, by a reviewer who had no part in it
and was given the plan's power section, the interface specification and the
change; it worked the cases of writes from the configuration domain, each
reset and the cycle after it, the shift mode, the enables' setup and hold,
idle, and gates that stay open. Rows 34 to 39 come from a review of the plan's section
"Release 2.0: three rows of four", before the first layout of that outline,
by a reviewer who had no part in it and was given the requirements and the
section. It worked through the tracks over a row-1 tile, a row-3 operand bit
at SS and a row-1 input at FF, the middle cut and the strip's height, the
clock to rows 3 and 1, the drop at a row-3 tile and the south pins, with
figures recomputed on release 1.4's routed top and scratch wires.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``act_req_ready`` registered at the pin and a token issued only on
       acceptance, the sequencer sees ready a cycle late and a request leaves
       every second cycle: 54 cycles per voxel instead of 27.
     - serious
     - A two-entry skid queue at the request pins, filled on a registered
       credit. Every token passes through it in order, padded ones too.
     - ``workload`` prints ``cycles_per_voxel`` 27; ``random`` runs with
       ``act_req_ready`` stalls stay bit-exact.
   * - 2
     - ``rst_n`` falls with ``wgt_valid`` and ``wgt_ready`` high; the beat is
       retired by the source at the next edge and dropped by the FIFO reset.
       Valid outputs stay high through a reset with the clock stopped.
     - serious
     - Resets are synchronized for assertion as well as release (row 14).
       The handshake pin registers are cleared at the edge where the domain
       enters reset, and the interface specification states which transfers
       complete. A clock must run while its reset is low.
     - ``reset_core`` and ``resets_both`` with the bench's reset monitor, which
       fails on any transfer after the edge where a domain enters reset.
   * - 3
     - A core reset a cycle after the core raised its acknowledge: the
       configuration side catches the short pulse only sometimes, so the
       access completes with its effect wiped or is replayed.
     - serious
     - The core's acknowledge falls only after the synchronized request has
       fallen; a request not seen low since the core reset is acknowledged
       without effect; after a configuration reset a request already high is
       acknowledged without effect (row 11).
     - ``reset_core`` and ``reset_cfg``: a reset at each cycle of a write and
       of a read handshake, checked against the stated outcome; an assertion
       in the register port on the acknowledge.
   * - 4
     - After a core reset the idle engine accepts beats of the old stream and
       loads them as tap 0 of the next layer.
     - serious
     - ``wgt_ready`` is high only while a layer runs, for exactly 162 beats a
       batch; the source starts each layer at tap 0 of batch 0 (see row 12).
     - ``reset_core``: a core reset in mid-stream, then a new layer checked
       bit-exact, with no beat accepted while idle.
   * - 5
     - Four signed 8x8 products reduced to two rows in one stage need about
       eight full-adder levels, 620 to 700 ps against about 540 ps.
     - serious
     - Each product is reduced to two rows on its own; the sum stage reduces
       the eight rows of a channel and does the 18-bit add.
     - Trial synthesis and placement of the tile at SS with scan flops
       (run records in the runs folder).
   * - 6
     - If the zero flag blocks the slot write, a voxel whose tap 0 or tap 26
       is padding keeps a stale value or never drains.
     - minor
     - The zero flag forces the operand bytes to zero and nothing else; bias
       load, drain write and the slot's clock gate follow the lane's valid
       bit.
     - ``review``: 1x1x1, 4x4x4 and 12x4x3 layers with non-zero biases.
   * - 7
     - Token bits left without reset are X after reset; a stray tap 26 flag
       could write a drain entry and raise ``res_valid`` before any start.
     - minor
     - Every valid, flag, pointer, state and bank bit is reset, in every
       stage of the token's path.
     - The four-state reset simulation; the bench checks that
       ``act_req_valid`` and ``res_valid`` stay low until a start.
   * - 8
     - The bank rotation taken from the output column picks byte 17 instead of
       21 for dx = +1, output column 3, channel 5.
     - minor
     - The selects use the input voxel's column, carried by the token as
       x mod 12.
     - ``review``: layers 13 voxels wide with base addresses that are not
       multiples of 12; the model's own unit test of this example.
   * - 9
     - The whole-layer figure of a 12x4x3 layer is 28.2 cycles per voxel
       because it counts fill and drain.
     - minor
     - ``cycles_per_voxel`` is measured from the first result write of batch 1
       to that of the last full batch.
     - ``workload``, which also prints the whole-layer figure.
   * - 10
     - A 2.0% share of the drop budget for the top leaves no margin at an
       estimated 1.0 to 1.3 W/mm2 with one feed point per bump.
     - minor
     - 0.5% for the tile and 2.5% for the top; bumps are modelled as points
       on the M9 straps under each pad.
     - The tile's IR run, then the top's at the tile's measured power.
   * - 11
     - ``cfg_rst_n`` pulses alone while the processor holds ``reg_req`` high
       waiting for the acknowledge; a port that ignores a request already high
       until it falls deadlocks with the processor.
     - serious
     - After the configuration domain leaves reset, a request already high is
       acknowledged without effect, and the port then waits for it to fall.
     - ``reset_cfg`` with a processor model that is not reset and keeps
       ``reg_req`` high.
   * - 12
     - The weight source holds beat 37 with ``wgt_valid`` high across a core
       reset; the next layer takes it as tap 0, beat 0 and finishes with wrong
       results.
     - serious
     - The interface specification requires the control processor to flush
       the weight source, its held beat included, after ``rst_n`` and before
       the next start. The port has no signal that could do this.
     - ``weight_hold``: a source that holds its beat across the reset and is
       flushed as specified.
   * - 13
     - ``reg_ack`` forced low by ``rst_n`` while ``reg_req`` is still high lets
       a second acknowledge of access A complete access B.
     - serious
     - ``reg_ack`` is not touched by ``rst_n`` and stays high until
       ``reg_req`` falls; a new access starts only after the core side's
       acknowledge of the previous one has returned low.
     - ``reset_core``: ``rst_n`` while ``reg_ack`` is high and the processor
       has not lowered ``reg_req``, checking one acknowledge per access.
   * - 14
     - Asynchronous gating of the handshake outputs by the reset drops a
       valid a few picoseconds before a running neighbour's clock edge, which
       can go metastable or split a write.
     - serious
     - Reset assertion is synchronized as well as release, and the pin
       registers are cleared at the domain's own clock edge. No pin gates.
       ``reg_ack`` does not depend on ``rst_n``.
     - Timing of every output from its clock edge (sign-off timing);
       ``reset_core`` and ``reset_cfg`` with the reset monitor.
   * - 15
     - The plan says the ECO compares the two synthesized netlists register by
       register and copies the new cone of each changed register. Run that
       way on this build (the cone report left in the ECO's build folder), it
       marks 9,154 of 33,612 endpoints and copies 32,184 gates, 3,404
       endpoints of the weight prefetch and 2,237 of the crossbar among them,
       because two syntheses of the flat top differ in structure everywhere.
       The committed flow does something else. It updates the routed database
       to a prepared netlist (the patched synthesis with the routed registers
       and scan chains) and adds 71 cells, removes 8 and moves none. The plan
       describes neither that method nor its check.
     - minor
     - The plan describes the netlist update from the prepared netlist, its
       result (71 cells added, 8 removed, none moved) and the checks that
       bound it: the frozen start with its eight named removals, the cell and
       net goals, and equivalence with the patched RTL. The earlier method's
       script and its cone report are not part of the flow.
     - The ECO's cell report; sign-off of the ECO top, whose frozen-start,
       goal and RTL-equivalence checks must pass.
   * - 16
     - The plan argues the new path from the count's wire, and bit 20 does not
       fit that argument. ``xfer_rdata[20]`` sits at x = 3.6 um beside the
       constant bits 21 to 31 and had no read mux, 241 um from
       ``writes_left_q[20]`` against 173 um for the farthest ``OUT_BASE``
       input. The count legs are not where the margin goes. In the ECO top
       at SS they have +178 ps or more (+281 ps at bit 20). The address legs
       into ``xfer_rdata[0]`` to ``[5]`` fell from +31 to +69 ps in release
       1.0 to +12.3 to +32.2 ps, and bits 2 to 5 are now the top's four worst
       setup endpoints (+12.3 ps at bit 3). A trial on release 1.0's top
       predicts this. An OR2 at the register's D with a decode that loads
       ``access_addr`` directly gives -29 ps at bit 2, and +3 ps with the
       decode behind buffers.
     - minor
     - The plan names the address legs as the paths at risk, and the ECO's
       run record gives their slack. The routed repair of the ECO buffers the
       decode, and the ECO's top meets setup at SS (run record of the ECO).
       The RTL keeps the plain case item: where the term joins each bit's
       tree is synthesis's choice, and joining it where the ``OUT_BASE``
       term enters stays the remedy should margin be needed.
     - Sign-off timing of the ECO top at SS, reporting ``access_addr`` to
       ``xfer_rdata[5:0]`` and ``writes_left_q`` to ``xfer_rdata[20:0]``.
   * - 17
     - ``cfg_rst_n`` for four cycles in mid-layer while a read of
       ``REMAINING`` is requested, the request high as the domain leaves
       reset. The read is acknowledged without effect and returns 30, the
       previous read's data, while the count is 14. A read in flight across
       ``rst_n`` returns the abandoned layer's 30, not 0. The interface
       specification says the first read after the release returns the
       count, and that the count is 0 after ``rst_n``. For this register a
       stale value looks valid, so software may wait on a layer that is gone.
     - minor
     - The specification says that the first read whose request rises after
       the release returns the count, and that a read acknowledged without
       effect returns the previous read data, which for ``REMAINING`` can be
       a stale non-zero count. Software reads ``REMAINING`` and ``STATUS``
       again after either reset.
     - ``remaining``: ``cfg_rst_n`` with the request high at the release,
       then a read that rises after it, and ``rst_n`` while a read is in
       flight, each against the stated outcome.
   * - 18
     - The count is loaded at the 39th edge after the ``START`` write. With a
       processor that registers ``reg_ack``, the next access is performed
       about 45 ns after it, less up to one ``clk`` period, so a read there
       returns the count at 709 ps. The guarantee rests on the clock ratio,
       since the read must come at least 40 ``clk`` edges after the
       ``START`` (a period of about 1.09 ns at most). At a 1.2-ns ``clk`` the
       first read after ``START`` returns 0 with ``BUSY`` set. The layer's
       start pulses at the 38th edge, and the count is loaded at the 39th.
     - minor
     - The specification names the condition (a ``clk`` period of about
       1.09 ns at most), says that software which reads 0 with ``BUSY`` set reads
       again, and says that the count, rather than the layer's start, is
       loaded at the 39th edge.
     - ``remaining``: the first access after ``START`` reads W x H x D at
       709 ps. The bench sees the port only, so the load edge itself and the
       pair of 0 with ``BUSY`` set are not observable there; the review's own
       cycle model of the patched RTL checked both.
   * - 19
     - The ECO copies release 1.0's testbench unchanged, so no run reads
       ``REMAINING``, and ``registers`` still lists 0x0024 among the unmapped
       addresses. It passes only because no layer runs there.
     - minor
     - A ``remaining`` run that reads the count through the register port:
       before the first start, exactly with results held at 0, 19 and all
       but 2 writes, within the counts before and after each read while
       results flow, after ``START`` and writes to ``REMAINING`` while
       ``BUSY``, after ``DONE``, after starts with a zero dimension and over
       2^20 voxels, after ``rst_n`` alone in mid-layer (0) and after
       ``cfg_rst_n`` alone in mid-layer (the count runs on), and at the 16
       addresses one bit away from 0x0024 while the count is not 0.
       ``registers`` takes 0x0024 out of the unmapped list.
     - ``remaining`` and ``registers``; ``make check-remaining-mutants``
       catches all 92 mutants of the new read path with the patched copy's
       own bench, and fails with the ``remaining`` run left out (20
       survivors).
   * - 20
     - A gate whose enable is held at 1 changes no output: with each group's
       enable held open in a copy of the RTL, all 12 runs of the bench pass
       for the crossbar's input, column bus, select and output gates, the
       distribution gate, the settings gate and, in the tile, the write data,
       operand, product, sum and requantizer gates (362 of the 561 new gates
       of the block). The power goal would not show it either.
     - minor (power only)
     - Assertions on the gating in a bench file of their own, bound to the
       RTL modules: with ``scan_en`` low each gate is open exactly in the
       cycles of its group's own event (a return beat, a valid token, a
       pop, a fill, a write), and with ``scan_en`` high every gate is open.
     - ``make check-gating`` (every run of the bench with the assertions)
       and ``make check-gating-fault`` (one copy per gated group with its
       enable held open, each caught by the assertions).
   * - 21
     - The new rule that ``res_data`` and ``res_addr`` hold the last write
       while ``res_valid`` is low is not tested: with the pin gate's enable
       back at release 1.1's load condition (``!res_valid || res_ready``)
       the pins change with ``res_valid`` low in 34,070 cycles of
       ``random`` seed 1, and every run passes.
     - minor
     - A monitor bound to the top's ports in a bench file of its own: from
       the first transfer after each ``rst_n``, with ``res_valid`` low the
       pins equal the last transfer.
     - ``make check-result-pins``, and its fault with release 1.1's load
       condition.
   * - 22
     - Gate enables from input pins may miss setup at SS: ``res_ready``
       reaches the release 1.1 pin register's enable at about 0.75 ns, and a
       gate's clock arrives before its registers', so the result pin gate was
       estimated at 0 to +25 ps and the weight FIFO's at +30 to +50 ps.
     - minor (risk)
     - None needed once laid out: in run top-g1 the flow's slack at the
       gates' enables is +73 ps at the least (the crossbar's select gates),
       +323 ps at the result pin gate, +266 ps at the FIFO entries and
       +439 ps at the crossbar's input banks; sign-off's worst setup of the
       top is +11.4 ps, on an input data pin, not an enable.
     - Sign-off's ``slack`` at SS in every release run.
   * - 23
     - The documents did not match the change: the settings gate opens for
       every write while the engine is not busy, not only those that the
       register map takes; the tile's ``op_valid`` and ``param_valid`` also
       open gates; the interface's Ports section said that every input goes
       into a flip-flop; the plan cited the interface for the tile's operand
       bytes; and "a gate opens exactly when the value can change" is not
       true of a return beat during reset.
     - minor
     - Wording fixed in the plan's power section and the interface's Ports
       section; the rule is now that a gated register equals the ungated one
       in every cycle in which a later stage reads it.
     - Documents only.
   * - 24
     - Release 1.4.1: the ``DROPPED`` flip-flop took its clock from the
       nearest register's leaf, which in run eco-s10 sat below a crossbar
       clock gate that opens only after a return beat and stays shut in
       reset. ``rst_n`` or a ``START`` while idle then leaves ``DROPPED``
       set, and a write while busy with no beat before it is not recorded.
       The ECO's equivalence run found the difference at ``reg_rdata[2]``.
     - serious
     - The ECO stage takes the leaf of the nearest register whose clock
       path, traced back to the port, holds buffers and inverters only,
       and of the cone's own clock (``clk``); in eco-s14 that is
       ``u_req_queue.tag_flags_q[36]``'s, 3.5 um away.
     - ``make check-eq-eco`` and sign-off's ``equiv``, ``rtl`` and
       ``gatesim`` (with the ``dropped`` run) on the ECO's top.
   * - 25
     - Release 1.4.1: a ``NOR3xp33`` spare drove 44 um of wire to a spare
       buffer at the far end of its branch, because the four buffers of
       its own cluster were taken: 381 ps of slew against 320 ps at SS
       (eco-s10). The stage judged no slew, capacitance or slack.
     - serious
     - Spare buffers chosen beside the driver (distance to the driver
       weighed four times the detour), four ``BUFx4f`` a top cluster; the
       flow gate reads the ECO's final report like any level's.
     - Sign-off's ``electrical`` and ``slack`` on the ECO's top (pass on
       eco-s13, and on eco-s14 in the release run rel-1.4.1);
       ``scripts/flow_gate.sh gce_top_eco`` in CI.
   * - 26
     - Release 1.4.1: cone inputs hung straight on base registers' outputs
       slowed paths outside the change. A tap 24 um from
       ``access_addr[9]`` took the top's worst setup from +23.4 to +0.4 ps
       (eco-s10), and the late leg of bit 2's tree lost 38 ps.
     - minor
     - Every tap of a base net longer than 10 um starts at a spare buffer
       beside the base driver, and a copy whose paths keep less than
       100 ps costs more in the choice. Eco-s13 kept release 1.4's worst
       paths (+18.44 ps against +18.36 ps), and eco-s14, whose cone reads
       the top's own decodes, does too (+18.37 ps).
     - Sign-off's ``slack`` on the ECO's top against release 1.4's.
   * - 27
     - Release 1.4.1: the goal of at most 290 nets rerouted counted about
       58 touched nets with four neighbours each; the ECO needed spare
       buffers on long branches too, and the router moved more neighbours.
       Sign-off counts 355 (eco-s13).
     - minor
     - The goal, set before the ECO ran, stays. Holding the other nets
       from the router and narrowing the ECO's layers moved more
       neighbours, not fewer (runs eco-n1 to eco-n5). The cone now reads
       the address decodes that the routed top already has, found and
       proved by ``scripts/eco_taps.py``, in place of decoding the address
       again: 9 gates and 9 spare buffers instead of 23 and 23, 38 nets
       touched, 180 rerouted (eco-s14).
     - Sign-off's ``goals`` on the ECO's top (pass in rel-1.4.1).
   * - 28
     - Release 1.4.1: ``[frozen]`` kept the clock tree with no exception,
       while the taken spare flop becomes a new sink of a leaf.
     - minor
     - The taken flop is listed under ``except``, with the reason; its
       place is held by ``make check-spares-eco``.
     - Sign-off's ``frozen`` on the ECO's top (pass on eco-s13, and in
       rel-1.4.1 with ``spare_0_1`` listed).
   * - 29
     - Release 1.4: the clusters do not carry a change of release 1.1's
       size everywhere. The 21-bit read term synthesized onto the spare
       masters is 59 gates, most of them ``INVx1`` and ``OAI21``, about
       eleven clusters; near the collector's east end a ``DROPPED``-sized
       change does not fit within 70 um.
     - minor
     - Taken in part: control units get their own clusters within 20 um,
       and a top cluster holds four ``BUFx4f`` and ``NOR2xp67``. A richer
       mix for the control units cost the top its hold buffer goal (run
       top-s11: 6,327 against 6,000) and was not taken; the plan states
       the cost of a change of release 1.1's size.
     - Plan section "Release 1.4: spare cells".
   * - 30
     - Release 1.4.1: a master that is scarce near the change is taken
       from any distance, and the fallback that the plan named (synthesize
       the cone again without that master) was not in the stage.
     - minor
     - The stage stops when a master has no free spare; the cone's
       masters can be narrowed in ``eco.mk`` (as run eco-s5 did). Taken
       from farther clusters, a branch over 25 um gets a spare buffer.
     - Runs eco-s13's and eco-s14's reports of the spares taken and their
       clusters.
   * - 31
     - Release 1.4: ``scripts/check_spares.tcl`` did not hold an ECO's
       layout. A taken spare with an input left open or on its tie net, and
       a spare moved by 1.08 um, passed.
     - minor
     - The check fails a taken spare with an input on its tie net or open,
       compares every spare's master, place and orientation with release
       1.4's (``make check-spares-eco``).
     - ``make check-spares-eco`` and its fault (a spare moved by a site).
   * - 32
     - Release 1.4.1: a constant in the cone's netlist became an undriven
       net in the layout.
     - minor
     - The stage fails on any constant pin in the cone.
     - The stage's parse of the cone.
   * - 33
     - Counts in the documents disagreed with the layouts (tile spares,
       gates of a top cluster, the nets of the ECO's goal).
     - minor
     - Corrected to the layouts of tile-s7, top-s12 and eco-s13 (eco-s14
       for the ECO since).
     - Documents only.
   * - 34
     - Release 2.0: the buses of rows 2 and 3 over a row-1 tile fit over the
       tile's whole width (473 of 662 adjusted M7 tracks), but 208 of a
       tile's 254 pins lie in its weight span, so two tiles behind land 416
       wires there against 277 adjusted tracks over the span, and 208
       against about 106 in its densest 10 um.
     - medium
     - The plan says that these wires run over the whole width on M7 and
       reach their pins on M6 jogs (about 140 a column against 754 M6
       tracks).
     - Congestion of the first global route of ``gce_top_3x4`` over rows 1
       and 2, and no router violations there.
   * - 35
     - Release 2.0: the tile's part of a row-3 input path was taken at a
       repeater's slew. At the 132.5 ps that the top's wire delivers, the
       tile's own setup is about 21 ps worse; the plan's hold remainder at
       row 1 subtracted an SS delay from an FF figure (12 ps, not 8).
     - low
     - The plan counts both: the port paths keep over 150 ps, and about
       40 ps of hold remain at row 1.
     - Flat timing of ``gce_top_3x4`` (``make check-flat-3x4``) at SS and
       FF.
   * - 36
     - Release 2.0: the middle cut's M2 was counted at 7.5 tracks a row
       over 346 rows; the kit has six usable M2 tracks a row and the strip
       349 core rows, so the cut has 4,146 adjusted tracks, not 4,501, and
       the 1,970 nets take 47.5%, not 44%.
     - medium
     - Figures corrected in the plan; the conclusion holds.
     - Congestion of the first global route of ``gce_top_3x4``.
   * - 37
     - Release 2.0: by the plan's own fit the weight, parameter, reset and
       drain legs to row 3 miss by 1.9 to 5.5 ps with no fix, while the tree
       is balanced so that the row-3 pins lose their natural lateness of
       about 9 ps, which would help those legs.
     - medium
     - No planned skew: the tree builder balances every sink to one target.
       The legs are left to repair and read in the first layout.
     - Setup of ``gce_top_3x4`` at sign-off and in ``make check-flat-3x4``.
   * - 38
     - Release 2.0: the worst tile row for the drop is row 1, nearest the
       strip (0.77% with the tile), not row 3 (0.65%).
     - low
     - The plan quotes row 1.
     - Sign-off's drop analysis of ``gce_top_3x4``.
   * - 39
     - Release 2.0: the plan did not say how the buffer partition meets the
       new outline, whose south edge is the short one (294.624 against
       334.26 um), with its pins 0.144 um apart over 110.6 um instead of
       0.240 um over 184.3 um; the pin script's rule is a pitch of at least
       two tracks, not two tracks between pins.
     - medium
     - The plan and the integration notes say that the new outline serves
       a die with a narrower buffer partition, in the same pin order at the
       places of its ``pins.txt``; the wording is corrected.
     - ``make check-floorplan-3x4`` (pin sides and order) and the hand-off's
       ``pins.txt`` of ``gce_top_3x4``.
