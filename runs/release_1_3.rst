Release 1.3: the 1.5 GHz grade
==============================

Release 1.3 closes the engine at 666 ps at SS (0.63 V, 100 C), with the
uncertainties, derates, port budgets and every other target of release 1.2.
This record gives the path analysis at 666 ps before any change, each change
with the run that measured it, the hold buffers' cause, and the release run.
Slack figures are the router's at SS unless they name sign-off. Runs of one
name at both levels (tile-rN, top-rN) were made together; the top's trials
with a tile of release 1.2's flow took the tile of run tile-r0.

Path analysis at 666 ps (runs tile-r0, top-r0)
----------------------------------------------

Release 1.2's RTL and flow, with the core clock, the crossings' and the
resets' bounds at 666 ps and nothing else changed, built on 8 threads.
``scripts/path_classes.tcl`` puts each timed endpoint with its worst path
into the class of that path's start and end unit, on the database of the
tree stage (wires from placement), on the same database routed globally
without repair, after the global route stage's repair, and on the routed
database with its extraction.

.. list-table:: Worst setup slack by stage (ps)
   :header-rows: 1

   * - Level
     - Tree
     - Global route, before repair
     - Global route, after repair
     - Detailed route
     - Final
   * - tile
     - +15.4
     - -22.9
     - +16.2
     - +24.0
     - +24.0
   * - top
     - -28.2
     - -37.0
     - -31.5
     - -15.2
     - -14.1

The tile's classes (worst slack in ps, failing endpoints):

.. list-table::
   :header-rows: 1

   * - Class
     - Tree
     - Global route, before repair
   * - operand to product (operand register to product rows)
     - +15.4
     - -32.8 (19)
   * - product to sum
     - +21.1
     - +8.4
   * - sum to accumulator (accumulator read and parameters into the slots)
     - +46.5
     - +33.4
   * - requantizer
     - +29.1
     - +25.3
   * - port legs in (pins to the operand, weight bank and parameter registers)
     - +106.3
     - +98.6
   * - port legs out (result and scan outputs)
     - +51.9
     - +41.7
   * - clock gate enables
     - +67.4
     - +63.0

The tile's only miss is the operand register's bank select, which fans out
to the product rows of all four channels (``operand_bank_q``). The global
route stage's own repair takes it to +16.2 ps and the routed tile ends at
+24.0 ps: the tile meets 666 ps with release 1.2's flow and outline.

The top's classes (worst slack in ps, failing endpoints):

.. list-table::
   :header-rows: 1

   * - Class
     - Tree
     - Global route, before repair
     - Global route, after repair
     - Final
   * - weight stream: ``wgt_valid`` to the FIFO entries' gate enables
     - -36.1 (12)
     - -42.8 (12)
     - -32.1 (12)
     - -10.8 (9)
   * - weight stream: ``wgt_valid`` to the credit count
     - -22.2 (3)
     - -23.0 (9)
     - -14.3 (3)
     - -2.3 (1)
   * - weight stream: ``wgt_data`` to the FIFO entries
     - +4.8
     - -11.0 (10)
     - +21.3
     - +33.3
   * - weight legs to the tiles (distribution register to ``wgt_load``)
     - +12.0
     - -9.7 (9)
     - -39.7 (26)
     - +21.1
   * - return legs into the crossbar (``act_ret_*`` to the input registers)
     - +78.8
     - +69.8
     - +67.1
     - (met)
   * - return valid to the crossbar's bank gates
     - +35.0
     - -0.7 (2)
     - +21.5
     - +46.7
   * - column bus (input registers to the column copies)
     - +211.0
     - +197.7
     - +99.7
     - +91.9
   * - selects: byte select to the output data (one of 48)
     - +22.4
     - -24.1 (17)
     - -15.5 (11)
     - +31.1
   * - selects: shuffle table to the bank selects
     - +33.1
     - -1.9 (1)
     - +38.8
     - +46.9
   * - back-row hops: parameters to the back tiles
     - +15.5
     - -30.5 (3)
     - -12.3 (2)
     - +24.0
   * - front-row hops: parameters to the front tiles
     - +21.0
     - -40.9 (1)
     - -28.7 (2)
     - +39.0
   * - hops to the tiles: drain reads
     - +32.5
     - -28.0 (1)
     - -9.7 (2)
     - +23.5
   * - hops to the tiles: core reset
     - +21.2
     - +31.9
     - -18.8 (1)
     - +16.1
   * - result legs: tile results to the collector
     - +5.9
     - -35.9 (3)
     - +2.0
     - +33.8
   * - result legs: ``res_ready`` to the pin gate
     - -2.7 (1)
     - -6.8 (1)
     - -4.9 (1)
     - +17.5
   * - result legs: collector to the result pins
     - +48.0
     - +68.4
     - +65.2
     - +66.3
   * - crossings (register port, bounded to 666 ps)
     - +483.5
     - +480.2
     - (met)
     - +478.9

At the routed top only the weight stream's valid misses. ``wgt_valid``
enables the gate of the FIFO entry that the write pointer selects, and
the gate is clocked early: each entry's 256 flip-flops spread over about
100 x 88 um, and the branch below its gate took 140 ps at SS (gate clock
pin at 275 to 305 ps, its flip-flops at 416 to 424 ps), against the mean
arrival of 420 ps that the port budget counts from. The enable has
666 - 21 - 300 ps less that branch and the gate's setup (45 ps). The same
pin's credit count loses to the fanout of ``wgt_valid``. The other classes
miss only before repair at global route and are met after detailed routing.

Changes (runs top-r1 to top-r11)
--------------------------------

Each trial changed one thing from the build before it, at the cause named
in the analysis, and was judged at the routed top (4 threads unless said).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, hold after routing (ps)
     - Hold buffers
     - Taken
   * - top-r0
     - release 1.2's flow at 666 ps (8 threads; repeated on 4 threads with the same slack)
     - -14.1, +5.9
     - 15,498
     - base
   * - top-r1
     - the weight FIFO gates copied by place, one copy to each group of at most 64 of their flip-flops, so that each copy hangs close above its group
     - +11.6, +9.0
     - 15,966
     - no: top-r2 gained as much without new cells, and the two together misrouted the select logic (top-r3)
   * - top-r2
     - clock tree of SLVT buffers (BUFx4f, BUFx6f, BUFx12 of the SLVT flavour) in place of LVT ones: a shorter insertion, so a shorter branch below each gate and less derate on every clock path
     - +10.7, +8.5
     - 15,150
     - yes
   * - top-r3
     - top-r1 and top-r2 together
     - -265.7 (detailed route)
     - -
     - no: a select path of the crossbar strung 15 repeaters at global route
   * - top-r4
     - top-r2 with hold repair aimed at 3 ps over the hold check in place of 10, the routed repair round keeping its 3 ps
     - +12.5, +6.8
     - 13,701
     - yes
   * - top-r5
     - top-r4 without the two smallest hold cells
     - +15.4, +4.1
     - 12,576
     - no: 8% fewer buffers, hold 2.7 ps thinner
   * - tile-r6, top-r6
     - top-r4 with the chains of both levels stitched gate by gate (below)
     - tile +18.8, +9.9; top +19.1, +7.0
     - tile 357, top 3,368
     - yes, but the tile fell to 68.0% utilization
   * - tile-r7, top-r7
     - top-r6 with the tile's chains by location and its hold repair at 3 ps
     - tile +18.7, +6.3
     - tile 1,060
     - no: tile at 69.18%, hold 3 ps thinner
   * - tile-r8
     - tile-r0 with the SLVT tree
     - +20.9, +8.6
     - 1,477
     - no: tile at 69.45%
   * - tile-r9
     - tile-r0 with hold repair at 8 ps
     - +18.2, +6.5
     - 1,174
     - no: tile at 69.30%
   * - top-r10
     - tile-r0's tile; top-r4 with the top's chains gate by gate (8 threads)
     - top +10.3, +6.7 (sign-off: +10.8, +6.5)
     - tile 1,555, top 6,145
     - no: both over their goals (the tile by one)
   * - top-r12
     - top-r10 with the result pin gate one buffer later in the tree
     - +11.2, +7.0
     - 5,236
     - no: the next run met both goals without it
   * - top-r13
     - top-r12 with the crossbar's and the FIFO's input gates one level earlier
     - +10.5, +7.6
     - 5,665
     - no
   * - tile-r11, top-r11
     - top-r10 with the tile of tile-r6 on seven rows less (8 threads)
     - tile +20.6, +10.2; top +26.3, +6.9
     - tile 399, top 3,607
     - yes: release 1.3's flow

The SLVT tree (top-r2) gained 25 ps at the routed top, all of it on the
paths that start or end at a gate or a long clock branch: the insertion at
SS fell and with it the branch below every gate and the derate that the
late and early clock paths part by. The SLVT share of the top rose from
16.3% to 18.8% of its cells, against the cap of 28%.

Hold buffers
------------

Release 1.2's top has 16,774 hold buffers (release 1.1: 5,003).
``scripts/hold_buffers.tcl`` follows each of them to the pins it feeds and
gives the unit and the clock arrival of those registers at FF against the
mean arrival of all registers, which the port budgets count from (rel-1.2's
routed top; mean 207.5 ps):

* The registers that they feed arrive within a few ps of the mean: the
  FIFO entries 1.4 ps after it on average (at most 6.8), the crossbar's
  input registers 4.5 (at most 9.2), the column bus 0.1. The mean offset is
  not the cause, though a few ps on every port bit count (below).
* Without hold repair (top-r2's tree stage with the repair left out), the
  ends that miss hold at FF are the return pins into the crossbar's input
  registers (all 768, worst -40.9 ps; -51.5 at SS), the weight pins into the
  FIFO entries (302, -17.6), the collector's queue into its result
  registers (299, -9.8) and about 1,360 scan hops (-22.9). At the tree stage
  of top-r4, 4,900 of its 7,353 hold buffers feed scan inputs.

A port's hold check compares the early arrival at the reference register
with the late arrival at the pin register, so the 5% derate on a 210 ps
tree at FF (420 ps at SS), 8 ps of uncertainty and the hold time fall on
each return bit: this part is the budget's own, and the return pins need
about two hold buffers a bit in every run. The scan hops are where release
1.2 changed: with the clock gates, flip-flops next to each other belong to
different gates (the twelve FIFO entries of one bit, the six column copies
of one byte), whose clock paths part near the root; stitched by location,
a chain hopped between them at almost every flop, and each hop needed the
derate of the unshared path and the skew between the branches.

The fix is at the chains: each chain now takes the flops of one gate in a
row, from where its serpentine first meets that gate, so that a hop shares
its clock branch down to the gate (``scan_by_gate`` in both levels'
settings). With the SLVT tree, the hold aim of 3 ps and these chains the top
has 3,607 hold buffers and the tile 399 (runs top-r11, tile-r11), against
goals of 6,000 and 1,554. The port registers' arrival still matters at the
margin: with tile-r0's tile the top had 6,145 (top-r10), where the result
pin registers arrived 7 ps before the mean and took 1,192 buffers on their
output bits; one buffer more above the result pin gate took that to 5,236
(top-r12). That step is not in release 1.3, whose top meets the goal
without it.

The tile's outline
------------------

The tile's 1,555 hold buffers were 8% of its cells. Without them the routed tile
filled 68.0% of its core (tile-r6), outside the floorplan check's band of
69.5% to 70.5%. Each trial that kept the outline and met the hold buffer
goal fell out of the band as well (tile-r7 69.18%, tile-r8 69.45%, tile-r9
69.30%). The tile is therefore seven rows shorter: 62.64 x 71.82 um
(4,499 um2; core 61.776 x 70.74 um), which holds the routed tile at 70.18%
(tile-r11). The width is kept, so the top's outline, which follows the
tile's width, its channels, pins and pin order are release 1.2's; the
back row stands 1.89 um and the front row 3.78 um further north, and the
strip is 3.78 um taller. The tile's slice bands lose their rows from the
gaps between bands.

Checks on release 1.3's layouts (tile-r11, top-r11)
---------------------------------------------------

``make checks`` in the checkout on the layouts of tile-r11 and top-r11:
15 passed, 0 failed (scan shift through all 60 chains in their new order,
four-state reset, flat timing at 666 ps with setup +18.3 ps at SS and hold
+6.9 ps at FF, latency 4 stages of 5, floorplan with the tile at 70.18%,
hand-off read back at SS, TT and FF, slices of both levels, SLVT 21.9% and
19.3% on the routed databases, equivalence of both netlists with the RTL,
the ``REMAINING`` mutants, the gate assertions in 12 of 12 runs, the result
pins, and the hold buffers 399 and 3,607 against their goals). ``make
check-faults`` on the same layouts: 15 of 15 faults made their checks
fail, the new hold buffer fault among them (1,555 buffers against a goal
of 1,554).

Release 1.2 rebuilt (run rebuild-1.2)
-------------------------------------

``make release-1.2`` took commit 1b1c0cf into ``build/release-1.2/src`` and
built both levels, their views and the hand-off there on 8 threads in
6 minutes. ``make release-1.2-check``::

   RELEASE 1.2 DEFS EQUAL

The DEFs equal those of rel-1.2 (tile 6eaba6e3..., top 765c2b58...,
``runs/release_1_2_defs.sha256``).

Release run (run rel-1.3)
-------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean checkout of 357beca.
The first call, with ``SIGNOFF_FLAGS="--release --record"``, rebuilt both
levels and the hand-off and stopped at the tile's sign-off with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. In the same checkout the recorded figures' checks
were then run with ``--record`` (bench, size, placement, routing, slack,
power, constrained, exceptions), the tile's whole sign-off with the release
bars (SIGNOFF PASS, 28 passed) and the top's power check with ``--record``
after it, so that the top's figure counts the tiles' power (44.96 mW; with
``--only`` and no whole tile run beside it, the top's own 19.70 mW had been
written). That ``runs/signoff.csv`` is commit 38de415. The checkout moved on
to it, and the second call, with ``SIGNOFF_FLAGS=--release``, found every
build stage up to date and ran the rest in 1 h 24 min:

.. code-block:: text

   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   gce_tile_idle: figures: power_mw=0.64883
   gce_top_idle: PASS goals 1 of 1; figures: power_mw=14.511 (at most 25)
   gce_tile_layer: figures: power_mw=11.184
   gce_top_layer: PASS goals 1 of 1; figures: power_mw=208.92 (at most 221.8)
   make checks: 15 passed, 0 failed

The DEFs equal those of tile-r11 and top-r11 (tile 9ab8a538..., top
b8379924...). Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - 
     - Tile
     - Top
   * - setup at SS, hold
     - +30.4 ps, +10.1 ps
     - +23.1 ps, +6.9 ps
   * - power at TT on the workload
     - 2.105 mW
     - 44.96 mW with the tiles (goal 98)
   * - static drop
     - 0.12%
     - 0.99%
   * - worst slew
     - 224.3 ps (``rebuffer51/A``)
     - 117.5 ps (``rebuffer24709/A``)
   * - clock slew, skew, latency (top)
     - 41.9 ps, 16.1 ps
     - 37.7 ps, 20.9 ps, 300.4 ps
   * - coverage, mutants (all, control)
     - 100%, 100%; 96.7%, 100%
     - 99.8%, 99.5%; 100%, 95%
   * - placed cells, utilization
     - 17,471, 70.18%
     - 94,677; 304,329 with the tiles
   * - die area
     - 4,498.8 um2
     - 96,654 um2

The router's estimate of slower edges from switching neighbours, at the
routed repair of top-r11: 11 pins past 108.3 ps, worst 124.6 ps
(``rebuffer24709/A``), against the 320 ps limit (release 1.2: 22 pins,
worst 111.0 ps). Flat timing across the hierarchy (``make check-flat``):
setup +18.3 ps at SS, hold +6.9 ps at FF.
