Release 1.2 power recovery
==========================

Release 1.1 drew 109.1 mW at TT on the workload and 89.9 mW idle (record
"Power breakdown of release 1.1", and the idle runs below). Release 1.2
sets two goals in the project's configurations before any change: at most
98 mW on the workload (``signoff/gce_top.toml``) and at most 25 mW idle
(``signoff/gce_top_idle.toml``). It meets both at the first change against
the breakdown's causes, and its release run (rel-1.2) signs both levels
off anew with the release bars.

.. list-table:: Power at TT, sign-off
   :header-rows: 1

   * - 
     - Release 1.1 (rel-1.1)
     - Release 1.2 (rel-1.2)
   * - block, workload
     - 109.1 mW
     - 43.9 mW
   * - top's own cells, workload
     - 46.2 mW
     - 19.5 mW
   * - one tile, workload
     - 5.245 mW
     - 2.03 mW
   * - block, idle
     - 89.9 mW
     - 13.3 mW
   * - top's own cells, idle
     - 38.4 mW
     - 6.2 mW
   * - one tile, idle
     - 4.289 mW
     - 0.60 mW

Release 1.1's idle figures come from the idle configurations run with
``--only power`` on rel-1.1's layouts (the tile's run first, whose power
each of the top's twelve tiles takes, as ``make idle-power`` does).

Changes and their savings
-------------------------

**Clock gates** (commit be27c32; plan, section "Release 1.2: power
recovery"). Every data register that loads only on an enable is clocked
through its own gate: 189 gates in the top, 31 more in the tile. Runs
tile-g1 and top-g1, sign-off's power check alone: the tile fell from 5.245
to 2.496 mW on the workload and from 4.289 to 0.996 mW idle, the top's own
cells from 46.2 to 22.7 mW on the workload, 52.7 mW for the block. The top's
idle power was not measured on this layout. What remained: in the tile the
clock tree (0.82 mW, 276 BUFx12) was now the largest group; in the top 1,463
BUFx12 drew 6.3 mW, and 19,616 hold buffers 2.0 mW. The tile's
utilization rose to 71.38%, out of the floorplan band of 69.5 to 70.5%:
20 um2 more clock buffers, 21 um2 of clock gates that sizing had taken to
DC cells (0.70 um2 each against 0.26 to 0.32 for the plain ones), and
34 um2 more hold buffers. Setup stayed met (sign-off +31.7 ps in the tile,
+11.4 ps in the top), hold +7.7 and +6.5 ps, and the top's worst slew fell
from 309.1 to 135.4 ps.

**Clock tree cells** (commit 0f89d54). Behind a gate a branch drives a few
dozen registers, where a BUFx12 only costs area and power, so the trees take
BUFx4f and BUFx6f beside BUFx12, and the gates keep their plain ICG cells.
Three trials on tile-g1's netlist: BUFx4f, BUFx6f and BUFx12 (tile-v1,
70.53%, setup +24.7 ps in the flow), with BUFx3 as well (tile-v2, 70.44%,
+15.0 ps), and the first with plain ICGs (tile-v3, 69.66%, +18.1 ps, hold
+9.4 ps). tile-v3 was taken: 316 clock buffers, 2.035 mW on the workload and
0.596 mW idle. The top with the same cells (top-v3, identical to top-g2) has
1,392 clock buffers and 16,774 hold buffers, and draws 19.5 mW on the
workload and 6.2 mW idle (rel-1.2, the same layout).

Not made: Vt and size recovery (leakage is 0.93 mW of the block at TT),
operand isolation in the crossbar, and an idle gate on whole units: with the
goals met, none had a cause left that the breakdown puts above a few
percent.

The idle power that remains (tables below): in the top the clock network up
to the gates and the registers that no gate holds (the tokens, state
machines, counters and the register port), and in each tile its trunk and
its ungated token registers. No register output toggles idle.

Release run rel-1.2
-------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit b5c15b6, taken on to 1b1c0cf (which only renews the top's
recorded figures in ``runs/signoff.csv``) before the top's sign-off reached
its record check. The run took 1 h 34 min and rebuilt both levels, the
views and the hand-off; its DEFs equal those of tile-g2 and top-g2
(tile ``6eaba6e316d444c4...``, top ``765c2b58bc806544...``).

.. code-block:: text

   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   gce_tile_idle: power 0.5957 mW
   gce_top_idle: power 13.333 mW; goals: power_mw 13.333 (at most 25) pass,
     bench_cycles_per_voxel and die_area_um2 without a figure in an idle run
   IDLE GOAL PASS: power_mw 13.333 (at most 25)
   make checks: 14 passed, 0 failed (scan, reset, flat, latency, floorplan, hand-off, slices, SLVT, equivalence, REMAINING mutants, clock gates, result pins)

.. list-table:: Figures of rel-1.2 (sign-off)
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup at SS, hold at FF
     - +27.5 ps, +9.2 ps
     - +16.9 ps, +7.7 ps
   * - power at TT on the workload
     - 2.035 mW
     - 43.897 mW with the tiles (19.482 own), goal 98 mW
   * - power at TT idle
     - 0.596 mW
     - 13.333 mW with the tiles (6.184 own), goal 25 mW
   * - static drop
     - 0.14%
     - 0.91%
   * - worst slew (limit 320 ps)
     - 201.3 ps
     - 107.9 ps
   * - utilization
     - 69.66%
     - 73.05%
   * - placed cells
     - 18,487
     - 108,703
   * - coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.5%
   * - mutants, all and control (release bars: the design's bench alone)
     - 96.7%, 100%
     - 100%, 95%

``make check-faults`` on the same layouts (the main checkout's tile-g2 and
top-g2): 14 of 14 faults fail their checks. A CI run of ``.ci/run`` on a
clean clone of 1b1c0cf with an empty HOME and THREADS=4, beside the release
run: 26 passed, 0 failed, 45 min.


Releases 1.1 and 1.0 rebuilt
----------------------------

``make release-1.1`` (run rebuild-1.1, THREADS=8) took commit 78a50f9 into
``build/release-1.1/src`` and built the tile, release 1.0's top and release
1.1's ECO top there, with their views and hand-off, in 12 minutes. ``make
release-1.1-check`` compared the DEFs with those of rel-1.1:

.. code-block:: text

   4671fb5b1424e0ff6c32011f7ecf7ba9064bdbb95b0e2f8198bb541c6dde2474  build/gce_tile/final.def
   f7439081dfcd644d71786d2e83fbd1ab53b0d3a9641502971085fa4c9c5c5996  build/gce_top/final.def
   070d67cc7e2290e73a17ae8ad8546c69e004452c6b0b8437c42def8b9c2d34eb  build/gce_top_eco/final.def
   RELEASE 1.1 DEFS EQUAL

``make release-1.0`` (run rebuild-1.0, THREADS=8) built commit d9e6673 the
same way in 7 minutes, and ``make release-1.0-check`` found the tile's and
the top's DEFs equal to rel-1's (``4671fb5b...`` and ``f7439081...``, the
same files as release 1.1's tile and release 1.0's top). A check that the
comparison can fail: with one digit of the reference changed, ``make
release-1.0-check`` printed ``RELEASE 1.0 DEFS DIFFER`` and failed.

How the tables are made
-----------------------

The tables below are copied from the output of ``make power-breakdown``
(``scripts/power_breakdown.py``), run on the sign-off folders: for release
1.2 on rel-1.2's ``build/signoff/gce_tile`` and ``gce_top`` (workload) and
``gce_tile_idle`` and ``gce_top_idle`` (idle), for release 1.1 idle on the
idle runs of rel-1.1's layouts. For example:

.. code-block:: text

   make power-breakdown POWER_TILE=build/signoff/gce_tile_idle \
     POWER_TOP=build/signoff/gce_top_idle POWER_RUN=rel-1.2-idle POWER_OUT=$OUT

Each run ended with ``POWER BREAKDOWN PASS``, the sums equal to the sign-off
report's figures. Release 1.1's workload tables are in the record "Power
breakdown of release 1.1". Power columns are internal plus switching power,
with leakage in a column or row of its own; a register is gated when a
clock gate sits between it and the clock root.


Tile on the workload (rel-1.2)
------------------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

===================  =====  ===========  ============  =====  ==========
group                cells  internal mW  switching mW  mW     % of level
===================  =====  ===========  ============  =====  ==========
clock network        381    0.241        0.315         0.555  27.3
registers            4911   0.800        0.079         0.879  43.2
combinational        13195  0.175        0.381         0.555  27.3
leakage (all cells)  18487                             0.045  2.2
total                18487  1.215        0.774         2.035  100.0
===================  =====  ===========  ============  =====  ==========

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 18487 cells, 4976 carry their unit in their name; of the others, 316 clock cells are shared out by the register and block clock pins below them, 13167 cells by the registers and clock-gate enables that their output cone reaches, 23 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 0 cells on paths between ports and block pins by those blocks and 5 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                  cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``g_lane[*].u_lane``  13813  4148       36       4112   0.393     0.754         0.495             0.038       1.680  82.6
``u_requantizer``     3318   303        14       289    0.058     0.068         0.033             0.005       0.164  8.0
``u_params``          412    189        5        184    0.068     0.009         0.001             0.001       0.078  3.8
``u_weight``          887    256        0        256    0.017     0.019         0.025             0.001       0.063  3.1
``(gce_tile)``        52     15         15       0      0.019     0.029         0.001             0.000       0.050  2.4
``(none)``            5      0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Power by threshold voltage
^^^^^^^^^^^^^^^^^^^^^^^^^^

The flavour is the cell name's suffix (_L, _R, _SL). Areas are those of the libraries, a block's being the cell area in its timing model; blocks count with their own power of 0 here.

====  =====  ==========  ========  =====  ==========  ===================
Vt    cells  % of cells  area µm²  mW     leakage µW  leakage nW per cell
====  =====  ==========  ========  =====  ==========  ===================
LVT   15915  86.1        2831.4    1.713  22.4        1.4
SLVT  2572   13.9        270.6     0.322  22.5        8.7
====  =====  ==========  ========  =====  ==========  ===================

Top on the workload (rel-1.2)
-----------------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

=======================  ======  ===========  ============  ======  ==========
group                    cells   internal mW  switching mW  mW      % of level
=======================  ======  ===========  ============  ======  ==========
clock network            1591    1.512        2.416         3.928   20.2
registers                15089   7.368        0.524         7.892   40.5
combinational            92023   3.102        4.169         7.271   37.3
macros (own power only)  12      0.000        0.000         0.000   0.0
leakage (all cells)      108715                             0.391   2.0
total                    108715  11.982       7.109         19.482  100.0
=======================  ======  ===========  ============  ======  ==========

Block total
^^^^^^^^^^^

Each hardened block counts with the total of its own sign-off run.

====================  =======  ======
part                  mW each  mW
====================  =======  ======
gce_top own cells              19.482
12 x gce_tile         2.035    24.415
block total                    43.897
report.json power_mw           43.897
====================  =======  ======

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 108715 cells, 15290 carry their unit in their name; of the others, 1402 clock cells are shared out by the register and block clock pins below them, 84146 cells by the registers and clock-gate enables that their output cone reaches, 6954 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 910 cells on paths between ports and block pins by those blocks and 13 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
unit                   cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW      % of level
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
``u_xbar``             72972  7874       194      7680   2.210     3.897         4.661             0.242       11.012  56.5
``u_weight_prefetch``  16416  3405       77       3328   0.232     1.460         2.373             0.079       4.144   21.3
``u_addr_gen``         5167   1348       580      768    0.561     1.028         0.029             0.010       1.628   8.4
``u_collector``        7361   1502       282      1220   0.317     0.556         0.137             0.026       1.037   5.3
``u_req_queue``        805    214        214      0      0.162     0.401         0.016             0.002       0.581   3.0
``u_ctrl_regs``        3332   538        155      383    0.126     0.291         0.026             0.018       0.461   2.4
``u_reg_port_core``    722    74         74       0      0.080     0.137         0.007             0.005       0.227   1.2
``tile[*].u_tile``     939    0          0        0      0.171     0.000         0.000             0.006       0.177   0.9
``u_sequencer``        279    53         53       0      0.037     0.096         0.002             0.001       0.135   0.7
``u_reg_port_cfg``     680    77         77       0      0.028     0.023         0.019             0.002       0.072   0.4
``u_core_reset``       24     2          2        0      0.002     0.004         0.000             0.001       0.006   0.0
``u_cfg_reset``        4      2          2        0      0.001     0.001         0.000             0.000       0.001   0.0
``(none)``             13     0          0        0      0.000     0.000         0.000             0.000       0.000   0.0
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========

Power by threshold voltage
^^^^^^^^^^^^^^^^^^^^^^^^^^

The flavour is the cell name's suffix (_L, _R, _SL). Areas are those of the libraries, a block's being the cell area in its timing model; blocks count with their own power of 0 here.

======  =====  ==========  ========  ======  ==========  ===================
Vt      cells  % of cells  area µm²  mW      leakage µW  leakage nW per cell
======  =====  ==========  ========  ======  ==========  ===================
LVT     93134  85.7        12248.4   17.211  125.6       1.3
SLVT    15569  14.3        1611.3    2.271   265.5       17.1
blocks  12                 37224.1   0.000   0.0         0.0
======  =====  ==========  ========  ======  ==========  ===================

Tile idle (rel-1.2)
-------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

===================  =====  ===========  ============  =====  ==========
group                cells  internal mW  switching mW  mW     % of level
===================  =====  ===========  ============  =====  ==========
clock network        381    0.193        0.213         0.405  68.0
registers            4911   0.141        0.000         0.141  23.7
combinational        13195  0.000        0.000         0.000  0.0
leakage (all cells)  18487                             0.049  8.3
total                18487  0.334        0.213         0.596  100.0
===================  =====  ===========  ============  =====  ==========

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 18487 cells, 4976 carry their unit in their name; of the others, 316 clock cells are shared out by the register and block clock pins below them, 13167 cells by the registers and clock-gate enables that their output cone reaches, 23 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 0 cells on paths between ports and block pins by those blocks and 5 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                  cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``g_lane[*].u_lane``  13813  4148       36       4112   0.255     0.080         0.000             0.042       0.377  63.3
``u_requantizer``     3318   303        14       289    0.048     0.025         0.000             0.005       0.078  13.1
``u_params``          412    189        5        184    0.068     0.009         0.000             0.001       0.078  13.0
``(gce_tile)``        52     15         15       0      0.019     0.028         0.000             0.000       0.047  7.8
``u_weight``          887    256        0        256    0.015     0.000         0.000             0.001       0.017  2.8
``(none)``            5      0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Top idle (rel-1.2)
------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

=======================  ======  ===========  ============  =====  ==========
group                    cells   internal mW  switching mW  mW     % of level
=======================  ======  ===========  ============  =====  ==========
clock network            1591    1.076        1.729         2.805  45.3
registers                15089   2.950        0.000         2.950  47.7
combinational            92023   0.000        0.000         0.000  0.0
macros (own power only)  12      0.000        0.000         0.000  0.0
leakage (all cells)      108715                             0.430  6.9
total                    108715  4.026        1.729         6.184  100.0
=======================  ======  ===========  ============  =====  ==========

Block total
^^^^^^^^^^^

Each hardened block counts with the total of its own sign-off run.

====================  =======  ======
part                  mW each  mW
====================  =======  ======
gce_top own cells              6.184
12 x gce_tile         0.596    7.148
block total                    13.333
report.json power_mw           13.333
====================  =======  ======

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 108715 cells, 15290 carry their unit in their name; of the others, 1402 clock cells are shared out by the register and block clock pins below them, 84146 cells by the registers and clock-gate enables that their output cone reaches, 6954 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 910 cells on paths between ports and block pins by those blocks and 13 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

=====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                   cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``u_xbar``             72972  7874       194      7680   1.165     0.347         0.000             0.259       1.770  28.6
``u_addr_gen``         5167   1348       580      768    0.561     1.034         0.000             0.011       1.605  26.0
``u_collector``        7361   1502       282      1220   0.308     0.507         0.000             0.028       0.843  13.6
``u_req_queue``        805    214        214      0      0.162     0.387         0.000             0.002       0.550  8.9
``u_ctrl_regs``        3332   538        155      383    0.121     0.280         0.000             0.024       0.425  6.9
``u_weight_prefetch``  16416  3405       77       3328   0.170     0.137         0.000             0.091       0.398  6.4
``u_reg_port_core``    722    74         74       0      0.080     0.140         0.000             0.005       0.225  3.6
``tile[*].u_tile``     939    0          0        0      0.171     0.000         0.000             0.006       0.177  2.9
``u_sequencer``        279    53         53       0      0.037     0.094         0.000             0.001       0.132  2.1
``u_reg_port_cfg``     680    77         77       0      0.028     0.020         0.000             0.003       0.051  0.8
``u_core_reset``       24     2          2        0      0.002     0.004         0.000             0.001       0.006  0.1
``u_cfg_reset``        4      2          2        0      0.001     0.001         0.000             0.000       0.001  0.0
``(none)``             13     0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Tile idle (release 1.1, run rel-1.1's layout)
---------------------------------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

===================  =====  ===========  ============  =====  ==========
group                cells  internal mW  switching mW  mW     % of level
===================  =====  ===========  ============  =====  ==========
clock network        225    0.467        0.926         1.393  32.5
registers            4911   2.850        0.000         2.850  66.5
combinational        13104  0.000        0.000         0.000  0.0
leakage (all cells)  18240                             0.045  1.1
total                18240  3.318        0.926         4.289  100.0
===================  =====  ===========  ============  =====  ==========

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 18240 cells, 4945 carry their unit in their name; of the others, 191 clock cells are shared out by the register and block clock pins below them, 13077 cells by the registers and clock-gate enables that their output cone reaches, 22 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 0 cells on paths between ports and block pins by those blocks and 5 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                  cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``g_lane[*].u_lane``  13504  4148       1076     3072   0.996     1.944         0.000             0.040       2.980  69.5
``u_requantizer``     3237   303        303      0      0.220     0.541         0.000             0.004       0.765  17.8
``u_params``          564    189        189      0      0.134     0.337         0.000             0.001       0.472  11.0
``(gce_tile)``        47     15         15       0      0.011     0.028         0.000             0.000       0.039  0.9
``u_weight``          883    256        0        256    0.032     0.000         0.000             0.001       0.033  0.8
``(none)``            5      0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Top idle (release 1.1, run rel-1.1's layout)
--------------------------------------------

Power by group
^^^^^^^^^^^^^^

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

=======================  ======  ===========  ============  ======  ==========
group                    cells   internal mW  switching mW  mW      % of level
=======================  ======  ===========  ============  ======  ==========
clock network            412     3.171        7.302         10.472  27.2
registers                15083   27.545       0.000         27.545  71.7
combinational            89217   0.000        0.000         0.000   0.0
macros (own power only)  12      0.000        0.000         0.000   0.0
leakage (all cells)      104724                             0.413   1.1
total                    104724  30.716       7.302         38.431  100.0
=======================  ======  ===========  ============  ======  ==========

Block total
^^^^^^^^^^^

Each hardened block counts with the total of its own sign-off run.

====================  =======  ======
part                  mW each  mW
====================  =======  ======
gce_top own cells              38.431
12 x gce_tile         4.289    51.463
block total                    89.894
report.json power_mw           89.894
====================  =======  ======

Power by unit
^^^^^^^^^^^^^

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 104724 cells, 15095 carry their unit in their name; of the others, 412 clock cells are shared out by the register and block clock pins below them, 80928 cells by the registers and clock-gate enables that their output cone reaches, 7321 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 955 cells on paths between ports and block pins by those blocks and 13 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
unit                   cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW      % of level
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
``u_xbar``             68968  7868       7868     0      5.434     14.637        0.000             0.254       20.325  52.9
``u_weight_prefetch``  16206  3405       3405     0      2.253     6.133         0.000             0.083       8.469   22.0
``u_collector``        7451   1502       1502     0      1.025     2.692         0.000             0.029       3.746   9.7
``u_addr_gen``         5330   1348       1348     0      0.890     2.409         0.000             0.009       3.308   8.6
``u_ctrl_regs``        3093   538        538      0      0.392     1.009         0.000             0.022       1.423   3.7
``u_req_queue``        850    214        214      0      0.141     0.388         0.000             0.002       0.531   1.4
``u_reg_port_core``    823    74         74       0      0.053     0.156         0.000             0.006       0.215   0.6
``tile[*].u_tile``     980    0          0        0      0.207     0.000         0.000             0.006       0.213   0.6
``u_sequencer``        268    53         53       0      0.037     0.095         0.000             0.000       0.132   0.3
``u_reg_port_cfg``     716    77         77       0      0.039     0.021         0.000             0.002       0.062   0.2
``u_core_reset``       22     2          2        0      0.001     0.004         0.000             0.000       0.006   0.0
``u_cfg_reset``        4      2          2        0      0.001     0.001         0.000             0.000       0.001   0.0
``(none)``             13     0          0        0      0.000     0.000         0.000             0.000       0.000   0.0
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
