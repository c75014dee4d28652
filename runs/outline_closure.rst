Outline at 70% utilization
==========================

The outline that RTL freeze declared (455.328 x 227.61 um) came from a tile
sized for 70% with 10% allowed for the clock tree and hold buffers. It
routed at 65.3% (run tile-11), and the die came out about 6% larger than
the specification's utilization gives. The locked goals now bound
``die_area_um2`` at 4,700 um2 for the tile and 98,500 um2 for the top. This
record covers the runs that sized the tile again, derived the top from it
and closed both.

Tile
----

The tile was sized from its routed cells and taps, 3,166 um2 in tile-11. A
core of 4,523 um2 gives 70%. The cell area moves with the outline, so the
last step was made on the grid, judged by the floorplan check, which now
holds the routed tile to 69.5..70.5%:

.. code-block:: text

   tile-12  utilization 69.27% of a 4518.2 um2 core (band 69.5% to 70.5%)
   tile-13  utilization 70.59% of a 4470.1 um2 core (band 69.5% to 70.5%)
   tile-14  utilization 69.93% of a 4486.8 um2 core (band 69.5% to 70.5%)

The slice bands moved down with the core's 269 rows (drain band from row
176 to 173). Global routing of tile-14 overflowed 95 times, all next to the
south pins, and detailed routing ended clean. Its whole sign-off passed:

.. code-block:: text

   SIGNOFF PASS gce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: die_area_um2=4617.2 core_area_um2=4486.8 cell_area_um2=3113.9 setup_slack_ns=0.021981 hold_slack_ns=0.008678

The views are now written without the case analysis on ``scan_en``, so
they carry the scan arcs. In the SS view ``scan_in[0]`` has ``setup_rising``
and ``hold_rising`` arcs to ``clk`` and every ``scan_out`` a
``rising_edge`` arc from it, and the top's shift mode reads the same
views as its functional mode.

Top
---

The top's floorplan now reads the tile's size from its abstract: six tiles
of 62.64 um with 9.936 um channels and the old end margins give 439.776 um,
2:1 rounded down to rows gives 219.78 um (96,654 um2), and the strip takes
61.29 um. Output bands are counted from the strip's north edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at global route
     - Overflow
     - Diagnosis
   * - top-12
     - new outline
     - -38.6 ps
     - 1,343
     - crossbar selects placed up to 270 um from their operand registers; the enable of ``act_ret_valid`` across the return registers
   * - top-13
     - a BUFx4f repeater for each of the 1,446 back-row inputs, in four rows under the tiles' halo
     - -377.0 ps
     - 4,902
     - the strip's top rows crowded; tree wires detoured, 165 ps of skew; the tree stage strung HB1xp67 cells as repeaters (-155.6 ps from a front tile's ``res_valid``)
   * - top-13b
     - column bus registers under their tile column, repeaters, hold buffers barred
     - -295.7 ps
     - 11,610
     - 6 x 768 wires across the strip instead of the selected operands
   * - top-13c
     - repeaters in eight rows, hold buffers barred
     - -180.4 ps
     - 5,541
     - skew 86 to 170 ps on the crossbar paths
   * - top-14
     - no repeaters, hold buffers barred from slew, length and setup repair
     - -20.1 ps
     - 1,835
     - detailed route +10.7 ps; ECO +10.7 ps setup, +9.7 ps hold
   * - top-15
     - back-row drivers held to BUFx4f or INVx4 after global-route repair; routed repair with more rounds
     - -14.8 ps
     - 1,835
     - detailed route +10.1 ps; ECO +10.6 ps setup, +8.5 ps hold, no router violation

Three plans for the back row's slew were tried. Fixed repeaters under the
pins (top-13, top-13c) cost the strip's routing and the clock tree, and
were dropped. Barring the hold buffers from the design repairs (top-14)
removed their chains. Holding the drivers to the plan's strength (top-15)
makes the slew of those wires independent of the repair's choice: every
one of the 1,446 nets is driven by BUFx4f, INVx4 or stronger, against 51
HB1xp67 and 230 INVxp67 and INVxp33 drivers in top-14.

Sign-off's worst slew then lay on a strip net (``rebuffer798/A``, 309.1 ps
of 320 in rel-1), driven by a BUFx12f that the tree stage's hold repair had
sized down to an HB1xp67 for its seven loads over 43 um. Run top-16 kept
hold repair from sizing down: the tree stage ended at +20.0 ps and global
routing at -17.9 ps, but detailed routing left three M2 end-of-line
violations at a collector register, and the run was not taken further in
this release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tile-11, top-11)
     - After (tile-14, top-15)
   * - tile utilization
     - 65.3%
     - 69.93%
   * - tile die area
     - 4,984 um2
     - 4,617 um2
   * - top die area
     - 103,637 um2
     - 96,654 um2
   * - top setup, flow after ECO
     - +10.6 ps
     - +10.6 ps
   * - top hold, flow after ECO
     - +9.2 ps
     - +8.5 ps
   * - router violations after ECO
     - 0
     - 0

Scan hops of the tiles at the top
---------------------------------

The tile's views were first written from the functional constraints with
``scan_en`` held at 0. They are now written without that case analysis,
so one view of each corner serves both modes, and the top's shift mode
reads the same files as its functional mode. In the SS view of tile-14:

.. code-block:: text

   pin("scan_in[0]") { direction : input; ...
     timing() { related_pin : "clk"; timing_type : hold_rising; ...
     timing() { related_pin : "clk"; timing_type : setup_rising; ...
   pin("scan_out[0]") { direction : output; ...
     timing() { related_pin : "clk"; timing_type : rising_edge; ...

The top's own sign-off times these hops. Its shift-mode audit at SS (run
rel-1, ``timing/shift/SS/audit.tsv``) lists all 48 tile chain inputs as
timed endpoints and all 60 ``scan_out`` ports, 48 of which a tile drives:

.. code-block:: text

   timed   tile[10].u_tile/scan_in[2]
   timed   tile[10].u_tile/scan_in[1]
   ...     (48 tile scan_in pins, 60 scan_out ports)

and its FF hold report of the shift mode has hops out of the tiles among
its worst paths:

.. code-block:: text

   Startpoint: tile[10].u_tile (rising edge-triggered flip-flop clocked by clk)
        1    1.2066    0.0293    0.3352    0.5427 ^ tile[10].u_tile/scan_out[1] (gce_tile)

In top-14's sign-off the worst hold of the shift mode at FF was a hop into
a tile, ``scan_in[17]`` to ``tile[1].u_tile/scan_in[1]``, at +4.7 ps. For
every hop, ``scripts/scan_hops.tcl`` reads the top's hand-off netlist,
parasitics and shift SDC with the tiles' views of one corner and reports
each of the 48 chains' hop in and out (``build/checks/hops/``). On the
layout of top-15 and rel-1 no hop is untimed, and the worst are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Into a tile, setup
     - Into a tile, hold
     - Out of a tile, setup
     - Out of a tile, hold
   * - SS
     - 2,620.0 ps
     - 63.3 ps
     - 2,317.5 ps
     - 127.7 ps
   * - FF
     - 2,985.0 ps
     - 20.3 ps
     - 2,863.9 ps
     - 63.3 ps

These come from the flow's own extraction, not the sign-off command's, so
they stand beside its figures as a cross-check only.
