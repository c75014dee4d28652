Top: via stacks, the ECO round and flat timing
==============================================

The top's first whole sign-off (after top-7) failed DRC, slew, structure,
crossings and levels, and the project's flat timing missed setup by 2.6 ps.
This record covers the runs that closed or narrowed those items.

Via stacks of the mesh
----------------------

DRC found two rules broken at every stack from the M8 mesh down to the M5
straps, in the strip and over the tiles alike:

.. code-block:: text

   M6.W.2      1337  M6.W.2 : Max. vertical width of M6 : 640nm
   V7.M7.EN.1   362  V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two opposite sides : 11nm

The grid generator fills the whole crossing of a 2 um M8 strap and a
0.12 um M5 strap with cuts at the 78 nm pitch that we give it, so each stack
had 25 cuts and an M6 pad 1.93 um tall. M6 runs east to west and may be at
most 640 nm wide across that direction. The V7 array had one cut more than
the V6 array below it, and that 26th cut stood at the end of the M7 pad. The
stack connections now take at most 8 cuts (``stack_cuts``), which gives M6
and M7 pads 600 nm tall with both ends of every V7 cut enclosed by 11 nm.
The grid's own via list confirmed the new shapes (``VIA56_8_1_78_78``,
M6 from -300 to 300 nm) before the top was rebuilt.

The ECO round
-------------

After the rebuild (top-8), detailed routing ended at +9.70 ps setup and
+6.32 ps hold, with no router violation. The ECO round then aimed hold at
the flow's 10 ps margin, put 2,062 hold buffers on 35 endpoints, and
rerouted 4,231 nets. Setup fell to -18.7 ps.

With a hold aim of 3 ps (top-9) the round put only 82 hold buffers in, but
setup still fell to -19.1 ps. Its slew repair had found the 184 um net from
a crossbar column's byte select to a back-row operand register too long,
swapped its BUFx16f driver for a BUFx3 and cut it with three BUFx2. The
path went from +49.6 ps to -19.1 ps, and the setup repair behind it saw
nothing, since the cut nets had no wires until they were routed again.

The round now uses the router's own routed repair (top-10): it repairs on
extracted wires, routes the changed nets, extracts again, and undoes every
round that loses more than it wins. Setup is aimed at 10 ps and hold at
3 ps.

.. code-block:: text

   Routed: setup slack 9.699, total 0.000, hold slack 6.316, pins at or over limits 110.
   Round 1 kept: setup slack 10.635, total 0.000, hold slack 9.151, pins at or over limits 97.
   Round 2 undone: what it won weighs less than what it lost in total slack, hold or limits

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after ECO (ps)
     - Hold after ECO (ps)
   * - top-8
     - via stacks of 8 cuts, ECO hold aim 10 ps
     - -18.7
     - +11.9
   * - top-9
     - ECO hold aim 3 ps
     - -19.1
     - +9.2
   * - top-10
     - routed repair, setup aim 10 ps
     - +10.6
     - +9.2

The router still warns of 55 pins on nets over the tiles whose edges
neighbours may slow to over 108 ps, the worst at 346 ps, on nets that small
buffers drive across the front row. The flow's timing reads 28 ps there.
The previous sign-off found 4 such pins over the 320 ps limit at SS. On
top-10, sign-off's electrical check (run on its own) found none, and its
only miss was the pending row that still listed them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 831 s
         fail pending/slew/*/SS: nothing fails under the pending row gce_top:electrical:slew/*/SS: remove the row

Flat timing
-----------

The flat check reads every tile's netlist and parasitics under the top. It
missed setup by 2.6 ps on a path from ``act_ret_valid`` to a crossbar
register, which the top's own sign-off met by 8.3 ps. Both read the same
SDC, whose port budgets count from the mean clock arrival at the registers.
In the top's sign-off the tiles are macros and their registers are no sinks
of the tree. Read flat, the tiles' 61,000 registers joined the mean, which
moved the reference of every port budget later by the tiles' insertion
delay (371.6 ps against 352 ps at SS). The flat run now leaves the tiles'
registers out of the mean, and reads the SDC after the parasitics as the
sign-off does. On the same databases the check then gave +5.2 ps setup
and +25.8 ps hold at SS.

Structure and crossings
-----------------------

The 12 unread write-data bits (``reg_wdata[31:20]``) name no field of the
register map, whose widest field has 20 bits, and are listed under
``[[allow]]``. The 121 crossings of the functional mode now have entries:
the two reset synchronizers, the request and acknowledge synchronizers of
the register port, the access and read data that those qualify, and the
scan inputs into the tiles, which no flop takes while ``scan_en`` is 0.

Whole sign-off from a clean checkout
------------------------------------

``make signoff`` on a clean clone of commit 6e56c4a rebuilt both levels
(the layouts came out identical to tile-9 and top-10), then ran the
sign-off command on each. The tile passed (tile-11). The top (top-11)
passed every check but the one that the stale slew row broke, since the
run read the pending list as committed, before that row was dropped:

.. code-block:: text

   SIGNOFF PASS gce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  crossings    8 of 8 items passed, 257 s
   FAIL  electrical   13 of 14 items passed, 1750 s
   PASS  slack        36 of 36 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 3650 s
   PASS  routing      6 of 6 items passed, 4377 s
   PASS  drc          3 of 3 items passed, 5194 s
   SIGNOFF FAIL gce_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (after top-7)
     - top-11
   * - Setup, worst of both modes and three corners
     - +8.3 ps
     - +20.2 ps (func, SS)
   * - Hold
     - +10.5 ps
     - +8.5 ps (FF)
   * - DRC markers outside the stock blocks' rules
     - 1,699
     - 0
   * - Pins over the slew limit at SS
     - 4
     - 0
   * - Unlisted crossings
     - 121
     - 0
   * - Static IR drop
     - 1.56%
     - 1.62%
   * - Power on the workload, with the tiles
     - 109.9 mW
     - 108.9 mW

With the row dropped (commit ed10724) and the top's recorded figures renewed
(commit c3e5f2b), the top's sign-off ran again on the same build, with the
same figures, followed by the project's own checks:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1279 s
   PASS  slack        36 of 36 items passed, 1282 s
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   10 passed, 0 failed
