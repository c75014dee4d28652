Tile: first placement and its size
==================================

The first synthesis of the tile gave 16,236 cells and 5,083 registers in
2,616 um2. We placed it at the planned 72.144 x 84.24 um. The slice registers
collided with the tap cells (234 overlaps at ``check_placement``), so the
slice script now moves a register east past a tap in its row, and spreads the
registers of one band row over their slice in order. The next run placed at
+13.5 ps, but at 52% utilization, with the datapath in the south half and an
empty north.

With scan flops the cells came to 3,107 um2. Allowing about 10% for the clock
tree and hold buffers, 70% needs a core of about 4,850 um2, so the tile went
to 65.232 x 76.41 um (151 x 0.432 um by 283 rows). At that size detailed
placement lost 73 ps against the repaired global placement:

.. code-block:: text

   8_repair        worst slack max 35.70
   9_detail_place  worst slack max -37.89
   FAx1 (SN) 140 ps into 4.0 fF, product stage, operand_q to product_sum_q

Legalization lengthened the weak full adders' wires. The detailed placement
stage now repairs setup once more and legalizes the result, and estimates use
the kit's extraction rules.

.. list-table::
   :header-rows: 1

   * - Run
     - Size (um)
     - WNS (ps)
     - Utilization
   * - tile-3
     - 72.144 x 84.24
     - +13.5
     - 52%
   * - tile-4
     - 65.232 x 76.41
     - -37.9
     - 64%
   * - tile-5
     - 65.232 x 76.41
     - +26.4
     - 64%
   * - tile-6
     - 65.232 x 76.41
     - +27.9
     - 64%

Run tile-6 spreads the accumulator and drain bands over every other row, so
the datapath fills the tile's height instead of its south two thirds. A trial
global route on M2 to M5 ends without overflow (26.6% of the tracks in use,
0.2% of the tile above 100% at the requantizer). Timing is on ideal clocks and
placement estimates; hold is not repaired before the clock tree.
