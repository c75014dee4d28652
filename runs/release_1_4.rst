Release 1.4: spare cells
========================

Release 1.4 is release 1.3 with spare cell clusters in the base layers of
both levels (plan, section "Release 1.4: spare cells"). RTL, bench and the
666 ps period are release 1.3's. This record gives the runs that set the
clusters' places, the two faults that the spares brought out in the tile,
and the figures of the layouts that release 1.4 keeps (tile-s7, top-s12).

Placing the clusters
--------------------

The first stage placed clusters only where a trial global placement put
the registers, with a margin inside the reach for the moves of the real
placement. That never held the stated reach, because the registers of the
channels and of the weight FIFO land elsewhere in the real placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Clusters
     - Change
     - Result
   * - top-s1
     - 34
     - trial placement without timing, reach 30 um, 5 um margin
     - 32 registers beyond 30 um (worst 33.8 um), flow setup +11.1 ps
   * - top-s2
     - 46
     - 8 um margin
     - 42 registers beyond 30 um (34.9 um, crossbar columns in the
       channel between tiles 0 and 1)
   * - top-s3
     - 39
     - trial with timing, as the real placement runs
     - global route overflowed (145,262 tracks in the first routes), setup
       -128 ps at the routed top; not taken
   * - top-s4
     - 35
     - trial without timing, reach 35 um, 8 um margin
     - 124 registers beyond 35 um (51.8 um, the weight FIFO in the channel
       between tiles 3 and 4), flow setup +21.7 ps

The cover therefore takes a last pass over the rows themselves: any site
that no cluster reaches gets one, so the reach holds wherever a register
lands. With that pass and no margin, a 30 um reach needed 74 clusters
(1,776 cells, 1.8%, top-s5, stopped); 35 um needed 51 (1,224, top-s6,
setup +12.1 ps, 4,913 hold buffers). The trial runs in a session of its
own, since the placer with timing changes the netlist (it destroyed cells
that the stage still held).

The control units come first in the top (top-s7): the register port, the
control registers, the sequencer and the reset synchronizers get clusters
within 20 um of each of their registers (13 clusters). The ECO runs of
release 1.4.1 then showed the small spare gates too weak for the strip's
wires (record "Release 1.4.1: the DROPPED ECO"), and the top's clusters got
``NOR2xp67`` for ``NOR2xp33`` (top-s8) and four ``BUFx4f`` for two (top-s9).
A richer mix for the control units' clusters (6 ``INVx1``, 4 ``OAI21``, 2
``NAND3`` and ``NOR3``, 8 ``BUFx4f``; 1,598 spares) took the top to setup
-6.1 ps and 6,327 hold buffers, over the goal of 6,000 (top-s11), and was
not taken.

The tile
--------

The tile's 210 spares took its core of release 1.3 from 70.18% to 70.50%
(tile-s1), at the band's edge, so the tile got one row (tile-s3, 70.38%).
Its first whole sign-off then failed ``electrical``: 11 pins of the scan
enable's tree at 361 ps of slew against 320 ps, in both modes at SS. Hold
repair had sized the tree's repeaters down to ``HB1xp67`` delay cells, one
of which drove ten pins. The flow's func mode holds ``scan_en`` constant,
so neither the repair stages nor the routed repair round (tile-s4, same
361 ps) saw it, and a wider slew margin only moved it (tile-s5, 379 ps on
10 pins). The repair stage now holds the tile's scan enable repeaters from
later sizing (``hold_scan_enable``): electrical passes, but the hold
buffers that hold repair adds in their place took the core to 70.73%
(tile-s6). Two more rows bring it back: 62.64 x 72.63 um (4,549.5 um2,
die goal 4,700), 70.13% (tile-s7). The top's outline, pins and pin order
are release 1.3's; its tile rows stand 0.81 um (back) and 1.62 um (front)
lower, and the strip is six rows shorter.

The layouts of release 1.4
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (tile-s7)
     - Top (top-s12)
   * - spare clusters, cells
     - 14, 196
     - 55, 1,430
   * - share of placed cells
     - 1.10%
     - 1.48%
   * - worst register to a cluster (reach)
     - 17.0 um (20)
     - 30.1 um (35)
   * - utilization
     - 70.13%
     -
   * - hold buffers (goal)
     - 404 (1,554)
     - 3,383 (6,000)
   * - flow setup at SS, hold at FF
     - +6.9 ps, +10.4 ps
     - +18.4 ps, +6.9 ps

Sign-off, run rel-1.4
---------------------

The sign-off command ran in the checkout on tile-s7 and top-s12 (commit
34af588's layouts, whose flow inputs the later commits leave as they are),
in the order that ``make records`` now writes down: the recorded figures of
each level with ``--record``, the tile's whole run, the top's power again
so that it counts the tiles, then the top's whole run. These are runs
without ``--release``; the release run on a clean checkout followed
(section "Release run rel-1.4.1" below).

.. code-block:: text

   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   gce_top_idle: PASS goals 1 of 1 (power_mw 16.354, at most 25)
   gce_top_layer: PASS goals 1 of 1 (power_mw 211.34, at most 221.8)

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.3 (rel-1.3)
     - Tile, release 1.4
     - Top, release 1.3 (rel-1.3)
     - Top, release 1.4
   * - setup at SS, hold at FF
     - +30.4, +10.1 ps
     - +17.7, +10.1 ps
     - +23.1, +6.9 ps
     - +20.3, +6.8 ps
   * - power on the workload
     - 2.105 mW
     - 2.247 mW
     - 44.96 mW
     - 46.73 mW
   * - idle, sustained layer
     - 0.649, 11.18 mW
     - 0.783, 11.37 mW
     - 14.51, 208.92 mW
     - 16.35, 211.34 mW
   * - IR drop, worst slew
     - 0.12%, 224.3 ps
     - 0.14%, 194.1 ps
     - 0.99%, 117.5 ps
     - 0.90%, 100.4 ps
   * - placed cells
     - 17,471
     - 17,758
     - 94,677
     - 96,754
   * - coverage, mutants
     - 100, 100%; 96.7, 100%
     - 100, 100%; 100, 100%
     - 99.8, 99.5%; 100, 95%
     - 99.8, 99.5%; 100, 95%

The spares cost the tile 0.14 mW on the workload and the top 1.8 mW
with its tiles: their leakage, and a placement around them that differs.
The tile's setup fell from +30.4 to +17.7 ps on a taller, differently
placed core; the top's from +23.1 to +20.3 ps.

The project's own checks on the same layouts, one by one: scan shift
through all 4 and 60 chains, four-state reset, flat timing (setup +6.9 ps
at SS, hold +6.9 ps at FF, with the router's extraction), latency 4,
floorplan, slice sites, SLVT share (26.8% tile, 18.0% top), equivalence
of both levels, hand-off read back at SS, TT and FF, hold buffers, spares.

Release run rel-1.4.1
---------------------

``make records THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of 0f657d6
(75 minutes; it rebuilt both levels, the hand-off and the ECO's top, whose
DEFs equal tile-s7's, top-s12's and eco-s14's byte for byte), its record
committed as 3264240, then ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in that clone at 3264240, which rebuilt nothing:

.. code-block:: text

   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   gce_tile_idle: power_mw 0.78251; gce_tile_layer: power_mw 11.3706
   gce_top_idle: PASS goals 1 of 1 (power_mw 16.354, at most 25)
   gce_top_layer: PASS goals 1 of 1 (power_mw 211.34, at most 221.8)
   make checks: 27 passed, 0 failed (2 hours 13 minutes in all)

The tile's and the top's figures are rel-1.4's (same layouts), but for
the tile's mutants: 96.7% (29 of 30), the lost ``res_valid`` reset of
lane 0's requantizer surviving as in release 1.3, where rel-1.4's draw had
not included it. The ECO's top: setup +19.7 ps, hold +6.8 ps, worst slew
135.2 ps, 46.73 mW, 180 nets rerouted (record "Release 1.4.1: the DROPPED
ECO").
