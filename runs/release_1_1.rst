Release 1.1
===========

Run rel-1.1 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
on a clean clone of commit 78a50f9, with the locked reference beside it. It
rebuilt the tile and release 1.0's top from the RTL to GDS, patched release
1.1's top from release 1.0's routed database (record "Release 1.1 ECO"),
built the hand-off of all three, ran the sign-off command with the release
bars on the tile, release 1.0's top and release 1.1's top, and ran the
project's own checks on both tops. It took 1 hour 40 minutes and at most
19.5 GB.

.. code-block:: text

   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make checks: 20 passed, 0 failed

Release 1.0 rebuilt exactly
---------------------------

The DEFs that the run built are those of the runs on record:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF (SHA-256, first 16 digits)
     - Same as
   * - ``gce_tile``
     - 4671fb5b1424e0ff
     - rel-1 and tile-14
   * - ``gce_top`` (release 1.0)
     - f7439081dfcd644d
     - rel-1 and top-15
   * - ``gce_top`` (release 1.1)
     - 070d67cc7e2290e7
     - eco-2

Release 1.1's top
-----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 88 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    8 of 8 items passed, 138 s
   PASS  rtl          6 of 6 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  placement    4 of 4 items passed, 269 s
   PASS  frozen       7 of 7 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  grid         7 of 7 items passed, 554 s
   PASS  macros       7 of 7 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 739 s
   PASS  parasitics   3 of 3 items passed, 740 s
   PASS  slack        36 of 36 items passed, 742 s
   PASS  corners      11 of 11 items passed, 742 s
   PASS  power        4 of 4 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 940 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1280 s
   PASS  exceptions   3 of 3 items passed, 1795 s
   PASS  clocks       16 of 16 items passed, 1795 s
   PASS  constrained  19 of 19 items passed, 1795 s
   PASS  sdc          21 of 21 items passed, 1796 s
   PASS  drc          3 of 3 items passed, 1850 s
   PASS  routing      6 of 6 items passed, 2109 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

The frozen check holds ports, pins, pin order, outline, clock tree and
placement to release 1.0's routed top, with the eight removed gates as the
only exceptions. Its figures and the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-1.1
     - Goal
   * - ``cells_added``
     - 196
     - at most 422
   * - ``cells_removed``
     - 8
     - at most 392
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 
   * - ``nets_rerouted``
     - 1,378
     - at most 4,210

.. list-table:: The three configurations in rel-1.1
   :header-rows: 1

   * - Figure
     - ``gce_tile``
     - ``gce_top`` 1.0
     - ``gce_top`` 1.1
   * - Setup at SS
     - +22.0 ps
     - +22.7 ps
     - +17.6 ps
   * - Hold at FF
     - +8.7 ps
     - +7.8 ps
     - +7.8 ps
   * - Worst slew
     - 
     - 309.1 ps (``rebuffer798/A``)
     - 309.1 ps (``rebuffer798/A``)
   * - Static drop
     - 0.17%
     - 1.80%
     - 1.80%
   * - Power at TT, workload
     - 5.2 mW
     - 109.1 mW
     - 109.1 mW
   * - Placed cells
     - 18,240
     - 104,524
     - 104,712
   * - Mutants at the release bars
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Uncovered branches
     - none
     - 2 (over 2^20 voxels, register port default)
     - 1 (register port default)

Own checks
----------

``make checks`` ran the checks of release 1.0 and the new ones on release
1.1's top: scan shift (60 chains), four-state reset on the patched RTL and
its synthesis, flat timing (setup +13.2 ps at SS, hold +8.5 ps at FF),
latency (4 stages), hand-off read-back at SS, TT and FF, slice (1,632
registers on site), SLVT on the routed database (16.0%), equivalence with
the patched RTL, and the 92 mutants of the new read path (all caught).
``make check-faults THREADS=4 CHECK_THREADS=4`` on the same build after
the run fed every check its bad input, and each failed as it must: 20 of
20, among them an SDC that names the SS library (fails at FF), a broken
scan chain in the ECO's top, a NAND turned AND in the ECO's netlist, and
the patched bench without its ``remaining`` run (mutants of the count
survive).

Not in this run
---------------

The later commits change documents, the run records and the ECO's picture
(``make eco-image``), which no check reads. ``.ci/run`` on a clean clone of
the final commit, with an empty HOME and 8 threads, passed 36 steps and
failed none in about 37 minutes.
