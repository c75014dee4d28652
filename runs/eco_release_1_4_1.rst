Release 1.4.1: the DROPPED ECO
==============================

Release 1.4.1 adds ``STATUS`` bit 2, ``DROPPED`` (interface specification
in ``eco/doc_interface.patch``, section "Dropped writes"), on release 1.4's
routed top in metal and vias alone, from the spare cells that release 1.4
placed. This record gives the change's size, the ECO runs that brought its
timing in, the review's findings, and the masks that it costs.

Size
----

The patched copy synthesized whole has ``dropped_q`` as its one new
register; ``scripts/eco_cone_size.py`` on it gives the cones of
``dropped_q`` and ``xfer_rdata[2]``, and the synthesis of the control
registers alone grew from 2,453 to 2,465 cells. Synthesis rebuilds the
read mux, so that is no measure of a metal change. The change's logic over
the routed top's own signals (``eco/dropped_cone.sv``) synthesized onto
the spare masters is 23 to 24 gates, NAND3 and NOR3 among them, and one
flip-flop. The goals, set in ``signoff/gce_top_eco.toml`` before the first
ECO run: no cell added, moved, removed or resized, and at most 290 nets
rerouted (about 58 nets touched, four neighbours each). From run eco-s14
the cone reads the address decodes that the routed top already computes
(``eco/dropped_taps.txt``, ``scripts/eco_taps.py``) and is 9 gates; the
goals stand as set.

Runs
----

Every run holds every cell (the stage fails on any cell added, moved,
resized or removed) and ended with no router violation. Setup is the
flow's worst at SS on the ECO's top, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Change
     - Setup, ps
   * - eco-s1
     - top-s6
     - gates on the spares nearest the centre of the bound registers
     - -415.7
   * - eco-s2 to eco-s5
     - top-s6
     - gates placed at the mean of their nets; input arrivals as the cone's
       constraints; spare buffers on branches over 15 um; twenty-fold pull
       of the read path; cone on the masters that a cluster holds two of
     - -352 to -763
   * - eco-s6
     - top-s8
     - moves and swaps among free spares that shorten the nets; the top's
       clusters with ``NOR2xp67`` and the control units' clusters
     - -74.5
   * - eco-s7 to eco-s9
     - top-s8
     - tighter constraints (-44.9), every master (-35.1), the merge on one
       ``AO22x1`` (-45.5): the old read data keeps 53 ps and any merge
       after the hold multiplexer costs 80 ps or more
     - -35.1 best
   * - eco-s10
     - top-s9
     - the STATUS term ORed into the early leg (+212 ps) of the NOR that
       ends bit 2's tree, found by query; four ``BUFx4f`` a cluster
     - +0.4
   * - eco-s11, eco-s12
     - top-s9
     - taps priced by the slack of the copy they load; spare buffers on
       every tap over 12 um (-105.4, more buffers on the cone's own path)
     - +0.4 best
   * - eco-s13
     - top-s12
     - after the review: the flop on a leaf with no clock gate above it,
       buffers on taps over 10 um beside their drivers, the AND form of
       the leg (the tree of top-s12 ends in an ``AND3``)
     - +18.4
   * - eco-n1 to eco-n5
     - top-s12
     - eco-s13's stage with the router held off the other nets
       (``dont_touch`` on every other signal net: 285 neighbours moved),
       and with the ECO's nets kept to M4-M7 (621), M5-M7 (559), M2-M4
       (386) and M2-M3 (460), against eco-s13's 273; scratch copies of the
       stage, not kept
     - +12.5 to +11.0 at the stage
   * - eco-s14
     - top-s12
     - the cone reads the top's own decodes: a write that is not ignored,
       the address not STATUS, and CTRL as bits 15:8 zero, bits 7:4 not
       all zero and bits 3:0 equal to 4, each found by its function on all
       2^19 states of the access registers; 9 gates, 9 spare buffers
     - +18.37

Eco-s10's worst path was a base path, ``access_addr[9]`` to
``xfer_rdata[22]``, which lost 58 ps to a cone input hung straight on the
address register 24 um away. In eco-s13 every tap of a base net longer
than 10 um starts at a spare ``BUFx4f``, and the top's worst paths are
release 1.4's: setup +18.44 ps against +18.36 ps, hold +6.86 ps both.

Eco-s13 took 47 spares: 23 gates, 23 ``BUFx4f`` and one flip-flop,
``spare_14_0``, which stands for ``u_ctrl_regs.dropped_q``. Its clock comes
from the leaf of ``u_req_queue.tag_column_q[33]`` (2.9 um away, no clock
gate above it), and it enters that register's chain, which grows by one
flop with its inversion flipped. The read term joins input C of the
``AND3x2`` ``remap27166`` that ends bit 2's tree, 107.9 ps of setup slack
before the change.

Sign-off counted 355 nets rerouted on eco-s13 (goal 290): 82 nets whose
pins changed (24 new nets of the cone and its flop, 23 branches behind
spare buffers, 23 base nets tapped or cut, the read leg among them, the
flop's clock, scan enable and chain, the tie nets of nine clusters) and 273 neighbours that the router moved to make way, 248
of them with wires moved and 25 with a metal patch alone. Routing the same
edits with the other nets held or with the ECO's nets kept to fewer layers
moved more neighbours (eco-n1 to eco-n5), so the cure was fewer nets
touched. Most of the cone rebuilt the decodes of 0x0004 and 0x0008 from
sixteen address register outputs, which the control registers already
compute. ``scripts/eco_taps.py`` evaluates every net of the routed top
whose fan-in starts at the 19 access registers on all 2^19 of their
states, with the cells' Liberty functions, and binds each term of
``eco/dropped_taps.txt`` to a net that computes it: ``settings_write`` on
``_029393_``, not-STATUS on ``_045689_`` (an ``OR4x1``), bits 15:8 zero on
``net7715``, bits 3:0 equal to 4 on ``_029354_`` and bits 7:4 not all zero
on ``net10150``. The cone then synthesizes to 9 gates (3 ``INVx1``, 2
``NAND3xp33``, 2 ``OAI21xp5``, ``NOR3xp33``, ``AOI21xp5``).

Eco-s14 took 19 spares from five clusters: 9 gates, 9 ``BUFx4f`` and the
flip-flop ``spare_0_1`` for ``u_ctrl_regs.dropped_q``, clocked from the
leaf of ``u_req_queue.tag_flags_q[36]`` (3.5 um away, no clock gate above
it) and spliced into that register's chain (chain 6, 1,366 flops). The
read term joins the same input of ``remap27166``. It touched 38 nets and
sign-off counts 180 rerouted (142 neighbours); flow setup +18.37 ps and
hold +6.86 ps, release 1.4's own.

Review
------

A review of the spare plan, the ECO method and the change (rows 24 to 33
of the review table, in ``eco/doc_review.patch``) worked its cases on
eco-s10. Two were high: the flop's leaf was behind a crossbar clock gate
(the "ungated" test took any leaf driven by a buffer), which the
equivalence run showed as a difference at ``reg_rdata[2]``, and a spare
buffer at the far end of a 44 um branch gave 381 ps of slew. Both are
fixed in eco-s13 (``electrical``, ``slack`` and ``frozen`` of sign-off pass
on it), as are the taps (row 26), the frozen clock
tree (row 28), the ECO's own spare check (row 31) and constants in a cone
(row 32). Row 27 (355 nets rerouted against the goal of 290 on eco-s13)
is met by eco-s14's cone, which reads the top's own decodes (180). Row 29 (the mix does not carry a change of release
1.1's size near the collector) stands as a limitation; the richer mix that
it asked for cost the top its hold buffer goal (top-s11).

Checks on eco-s14
-----------------

Run in the checkout on eco-s14, one at a time:

* ``make check-spares-eco``: 19 spares taken, every spare at release
  1.4's place, PASS; its fault (a spare moved by a site) fails (eco-s13).
* ``make check-scan-eco``: 60 chains shift, chain 6 of 1,366 flops.
* ``make check-reset-eco``, ``check-latency-eco`` (4 cycles),
  ``check-handoff-eco``, ``check-flat-eco`` (setup and hold, func and
  shift, SS and FF; hold +6.9 ps in shift at FF), ``top-eco-slice-check-final``,
  ``top-eco-vt-check-final`` and ``scripts/flow_gate.sh gce_top_eco``
  (+18.37 ps, +6.86 ps, 0 router violations): PASS.
* ``make check-eq-eco``: PASS in about 16 s, three runs. On eco-s13 and
  at first on eco-s14 the equivalence tool found no relation between the
  patched RTL's registers and the netlist's (INCONCLUSIVE), with budgets
  of 300 to 3,600 s, with the synthesis stages of the patched copy or of
  the base as hints, and with the resets named. The netlist is the base
  synthesis with a cone built apart from it, which neither synthesis's
  stages lead to. Without hints and with a budget of 1,800 s it proves the
  netlist (a budget of 300 s ended with no answer after 254 s); the check
  now runs so. Its fault, one NAND of the netlist made an AND, ends
  NOT-EQUIVALENT. Sign-off's ``equiv`` and ``rtl`` pass on the same netlist.
* ``make check-masks``: M2 to M7 and V1 to V6 differ (12 masks), no base
  layer and not M1 (eco-s14); its fault, a box added on the active layer
  of a copy, fails it (eco-s13).

.. code-block:: text

   20/0 M2 drawing: 2231 shapes differ, 2.998 um2 (metal)
   21/0 V1 drawing: 219 shapes differ, 0.071 um2 (metal)
   30/0 M3 drawing: 1900 shapes differ, 2.949 um2 (metal)
   40/0 M4 drawing: 892 shapes differ, 3.746 um2 (metal)
   60/0 M6 drawing: 461 shapes differ, 7.931 um2 (metal)
   70/0 M7 drawing: 212 shapes differ, 4.204 um2 (metal)
   MASK DIFF PASS: 12 metal and via layers differ (...), 0 base layers (none)
* ``make check-dropped-mutants``: 69 of 69 caught, the unmutated bench
  passing every run; its fault (no ``dropped`` run) leaves 31 (on the
  patched RTL and bench, which eco-s14 does not change; run with eco-s13).

Sign-off of the ECO's top
-------------------------

Release run rel-1.4.1: ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` on a clean clone at 3264240, whose recorded
figures ``make records`` wrote on the same clone (README, section "Release
records"); the ECO's top is eco-s14, byte for byte:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  frozen       8 of 8 items passed, 346 s
   PASS  rtl          6 of 6 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  slack        36 of 36 items passed, 683 s
   PASS  gatesim      24 of 24 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 2292 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS gce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup +19.7 ps at SS, hold +6.8 ps at FF, worst slew 135.2 ps (a spare
gate's input), IR drop 0.90%, 46.73 mW with the tiles on the patched
bench's workload; coverage 99.8% and 99.5%, mutants 100% and 100%; cells
added, moved, removed and resized 0, nets rerouted 180 against 290. The
bench, gate simulation and mutants ran the patched copy's bench, the
``dropped`` run among its twelve.

Run rel-1.4 (the checkout, eco-s13) had left the goal on rerouted nets
open at 355 (SIGNOFF OPEN, 30 passed; setup +19.6 ps, worst slew
220.3 ps).

Rebuild of release 1.4.1
------------------------

Release 2.0 takes the DROPPED bit into the sources, so ``eco/`` no longer
holds release 1.4.1's patches and cone. Release 1.4.1 is rebuilt from its
own commit instead (run rebuild-1.4.1). ``make release-1.4.1`` took commit
3264240 into ``build/release-1.4.1/src`` and built there, on 8 threads and
beside a 4-job simulation, the tile, release 1.4's top, the ECO on that
top, and the views and hand-off of both tops:

.. code-block:: text

   /usr/bin/time make release-1.4.1
   real 491.04 s, user 1350.26 s, sys 67.88 s, max RSS 4368684 kB

The ECO starts from the top that the same build has just routed, and the
targets read nothing outside the extracted folder but the installed tools
and the kit. ``make release-1.4.1-check`` then printed:

.. code-block:: text

   RELEASE 1.4.1 DEFS EQUAL

The tile's, the top's and the ECO top's DEFs equal those of rel-1.4.1
(``2e23e5f9...``, ``54de3b27...`` and ``b382ef89...``,
``runs/release_1_4_1_defs.sha256``). With one digit of the ECO top's sum
changed in the rebuilt list, the check printed ``RELEASE 1.4.1 DEFS
DIFFER`` and failed. Sign-off was not run on the rebuild. It stands in the
section "Sign-off of the ECO's top" above.
