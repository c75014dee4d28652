Release 1.3 power
=================

Release 1.2 under a sustained layer
-----------------------------------

The workload run gives release 1.2 43.9 mW (rel-1.2), but it averages the
whole run of ``test=workload``, whose layer takes about 2,300 of its 13,393
cycles. The rest is reset and configuration through the register port, so
that figure says little about the engine at work. We therefore measure
power on one long layer at the sustained rate and set the goal of release
1.3 from release 1.2's figure there.

The layer testbench (``tb/gce_layer_tb.sv``) configures one 16 x 8 x 6
layer (768 voxels, 48 batches) with random weights, inputs, shuffle table
and channel parameters, and runs it with every ready held high. It checks
every read request, weight beat and result write against the testbench
package's model, bit-exact, and fails unless the steady state takes exactly
27 cycles per output voxel per lane. The steady state runs from the first
result write of batch 1 to that of batch 47, 46 batches of 216 cycles,
during which the sequencer issues a token every cycle. The testbench prints
the window's ends as ``layer_start_ns`` and ``layer_end_ns``, which the
layer configurations (``signoff/gce_tile_layer.toml``,
``signoff/gce_top_layer.toml``) take as the power window. On the RTL it
runs in 1.1 s in Verilator at 0.666 ns, and sign-off's design and bench
checks pass on the top's layer configuration (14 and 5 items).

The testbench was seen to fail on two copies of the RTL with a fault: a
sequencer that leaves a bubble after the first slot of every tap, and a
requantizer that truncates positive products instead of rounding them.

.. code-block:: text

   ERROR at 15946.704 ns, clk edge 23944: the steady state takes 30.375 cycles per output voxel per lane, not 27
   BENCH FAIL: layer with 1 errors

   ERROR at 8258.733 ns, clk edge 12401: voxel 14 (14,0,0) at daaed: ch0 got 31 expected 32; ch10 got 5 expected 6; ...
   BENCH FAIL: layer stopped after 20 errors

Run layer-1.2 took release 1.2's build (commit 1b1c0cf, the layouts of
rel-1.2) with release 1.3's testbench, layer designs, configurations and
scripts copied into a copy of its working tree, and the clock of the two
layer designs set to release 1.2's 0.709 ns. From that copy's root, with
``OUT`` an empty folder:

.. code-block:: text

   signoff run signoff/gce_tile_layer.toml --only power -j 4 --out $OUT/gce_tile_layer
   python3 scripts/tile_power_toml.py $OUT/gce_tile_layer/report.json signoff/gce_top_layer.tiles.toml
   signoff run signoff/gce_top_layer.toml --only power -j 4 --out $OUT/gce_top_layer
   make power-breakdown POWER_TILE=$OUT/gce_tile_layer POWER_TOP=$OUT/gce_top_layer \
     POWER_OUT=$OUT/breakdown POWER_RUN=layer-1.2

.. code-block:: text

   signoff 1.6d: gce_tile_layer (block, asap7); logs in ...
   PASS  power        3 of 3 items passed, 325 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 8405.55 to 15450.2 ns of the run's 15578.1
   figures: power_mw=10.452
   SIGNOFF PARTIAL gce_tile_layer (not signed off): 1 passed; not run: ...

   signoff 1.6d: gce_top_layer (block, asap7); logs in ...
   PASS  power        4 of 4 items passed, 376 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 8405.55 to 15450.2 ns of the run's 15578.1
           note: the power of gce_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=198.03
   SIGNOFF PARTIAL gce_top_layer (not signed off): 1 passed; not run: ...

   POWER BREAKDOWN PASS: gce_tile 10.452 mW own
   POWER BREAKDOWN PASS: gce_top 72.604 mW own

.. list-table:: Release 1.2 at TT, 0.709 ns
   :header-rows: 1

   * - 
     - Workload (rel-1.2)
     - Sustained layer (layer-1.2)
   * - block with its twelve tiles
     - 43.897 mW
     - 198.026 mW
   * - top's own cells
     - 19.482 mW
     - 72.604 mW
   * - one tile
     - 2.035 mW
     - 10.452 mW
   * - power window
     - the whole run, 9,495.6 ns (13,393 cycles)
     - 8,405.550 to 15,450.174 ns, 7,044.6 ns (9,936 cycles)

Under the layer each tile draws five times its workload figure, and the
crossbar holds 56.4 of the top's 72.6 mW. Its input and column bus
registers load on 83% of the cycles (about the share of cycles that carry
a return) and their outputs toggle 0.41 times a cycle, since the layer's data
are random.

The goal of release 1.3 under the layer is 1.12 times layer-1.2's block
figure, at most 221.8 mW (``signoff/gce_top_layer.toml``). Of the factor,
1.064 is the faster clock (0.709 / 0.666 ns), and the rest leaves about 5%
for what closure at 0.666 ns adds.

``make layer-power`` and ``make idle-power`` were then run in the same copy
with the configurations as they stand here, and ``BUILD`` set to a folder
of its own:

.. code-block:: text

   make layer-power
   figures: power_mw=10.452
   SIGNOFF PARTIAL gce_tile_layer (not signed off): 1 passed; not run: ...
   gce_tile_layer power 10.4518 mW -> signoff/gce_top_layer.tiles.toml
   PASS  power        4 of 4 items passed, 392 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: power_mw=198.03
   SIGNOFF PARTIAL gce_top_layer (not signed off): 2 passed; not run: ...

   make idle-power
   figures: power_mw=0.5957
   SIGNOFF PARTIAL gce_tile_idle (not signed off): 1 passed; not run: ...
   gce_tile_idle power 0.5957 mW -> signoff/gce_top_idle.tiles.toml
   PASS  power        4 of 4 items passed, 346 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: power_mw=13.333
   SIGNOFF PARTIAL gce_top_idle (not signed off): 2 passed; not run: ...

The idle and layer configurations now hold the kit, the corners, the
routed DEF, the functional mode's SDC, the tile's LEF and Liberty at the
top, the power window and the top's goal, and include no locked limits. The
power check takes the ports' drivers and loads from the SDC and needs no
bump sources, which only the drop check reads. A tile configuration with
the kit, the design and the DEF alone gave the same idle power and the same
port constraints. The idle figures equal rel-1.2's (0.5957 and 13.333 mW),
which came from configurations that included the locked limits, and the
layer figures equal layer-1.2's, whose configurations still repeated the
ports' drivers and loads. The goals check now judges the power goal
alone and passes, where it ended in error before on the locked goals that
have no figure in a power run. With the layer goal lowered to 190 mW in the
copy, ``make layer-power`` failed as it must:

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
           fail power_mw: 198.03 (at most 190)
   SIGNOFF FAIL gce_top_layer (not signed off): 1 passed; failed: goals
   make: *** [power.mk:47: layer-power] Error 1

The configurations at 0.666 ns were only read by ``signoff validate``,
since release 1.3's layouts were not built yet. The tile includes
(``signoff/gce_top_idle.tiles.toml``, ``signoff/gce_top_layer.tiles.toml``)
hold release 1.2's tile figures at 0.709 ns until ``make idle-power`` and
``make layer-power`` run on release 1.3's layouts. Glitch power is left out,
as in every run of the power check.

Tile under the layer (layer-1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Power by group
~~~~~~~~~~~~~~

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

===================  =====  ===========  ============  ======  ==========
group                cells  internal mW  switching mW  mW      % of level
===================  =====  ===========  ============  ======  ==========
clock network        381    0.486        0.860         1.346   12.9
registers            4911   4.338        0.611         4.948   47.3
combinational        13195  1.321        2.802         4.123   39.4
leakage (all cells)  18487                             0.035   0.3
total                18487  6.144        4.272         10.452  100.0
===================  =====  ===========  ============  ======  ==========

Power by unit
~~~~~~~~~~~~~

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 18487 cells, 4976 carry their unit in their name; of the others, 316 clock cells are shared out by the register and block clock pins below them, 13167 cells by the registers and clock-gate enables that their output cone reaches, 23 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 0 cells on paths between ports and block pins by those blocks and 5 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                  cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``g_lane[*].u_lane``  13813  4148       36       4112   1.119     4.471         3.714             0.029       9.333  89.3
``u_requantizer``     3318   303        14       289    0.112     0.312         0.239             0.004       0.667  6.4
``u_weight``          887    256        0        256    0.028     0.116         0.158             0.001       0.304  2.9
``u_params``          412    189        5        184    0.068     0.009         0.002             0.001       0.080  0.8
``(gce_tile)``        52     15         15       0      0.019     0.040         0.009             0.000       0.068  0.7
``(none)``            5      0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Top under the layer (layer-1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Power by group
~~~~~~~~~~~~~~

The clock network holds the buffers, inverters and clock gates between the clock roots and the clock pins of registers and blocks. Leakage is taken out of every group into a row of its own.

=======================  ======  ===========  ============  ======  ==========
group                    cells   internal mW  switching mW  mW      % of level
=======================  ======  ===========  ============  ======  ==========
clock network            1591    3.940        6.372         10.312  14.2
registers                15089   23.636       3.667         27.303  37.6
combinational            92023   14.023       20.644        34.668  47.7
macros (own power only)  12      0.000        0.000         0.000   0.0
leakage (all cells)      108715                             0.322   0.4
total                    108715  41.599       30.683        72.604  100.0
=======================  ======  ===========  ============  ======  ==========

Block total
~~~~~~~~~~~

Each hardened block counts with the total of its own sign-off run.

====================  =======  =======
part                  mW each  mW
====================  =======  =======
gce_top own cells              72.604
12 x gce_tile         10.452   125.421
block total                    198.026
report.json power_mw           198.026
====================  =======  =======

Power by unit
~~~~~~~~~~~~~

A unit is the first part of the instance name that names a submodule, with indices collapsed. Of the 108715 cells, 15290 carry their unit in their name; of the others, 1402 clock cells are shared out by the register and block clock pins below them, 84146 cells by the registers and clock-gate enables that their output cone reaches, 6954 cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, 910 cells on paths between ports and block pins by those blocks and 13 cells by none of these. A cell shared by several units is split by the count of those registers. The register columns count flip-flops; a register is gated when a clock gate sits between it and the clock root. Power columns are internal plus switching, leakage apart.

=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
unit                   cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW      % of level
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
``u_xbar``             72972  7874       194      7680   8.229     22.114        25.872            0.198       56.414  77.7
``u_weight_prefetch``  16416  3405       77       3328   0.553     2.200         7.607             0.055       10.413  14.3
``u_collector``        7361   1502       282      1220   0.367     0.852         0.865             0.019       2.103   2.9
``u_addr_gen``         5167   1348       580      768    0.563     1.071         0.181             0.009       1.825   2.5
``u_req_queue``        805    214        214      0      0.162     0.512         0.105             0.002       0.781   1.1
``u_ctrl_regs``        3332   538        155      383    0.121     0.280         0.021             0.024       0.446   0.6
``u_reg_port_core``    722    74         74       0      0.080     0.140         0.005             0.005       0.230   0.3
``tile[*].u_tile``     939    0          0        0      0.171     0.000         0.000             0.006       0.177   0.2
``u_sequencer``        279    53         53       0      0.037     0.108         0.012             0.000       0.158   0.2
``u_reg_port_cfg``     680    77         77       0      0.028     0.020         0.000             0.003       0.051   0.1
``u_core_reset``       24     2          2        0      0.002     0.004         0.000             0.001       0.006   0.0
``u_cfg_reset``        4      2          2        0      0.001     0.001         0.000             0.000       0.001   0.0
``(none)``             13     0          0        0      0.000     0.000         0.000             0.000       0.000   0.0
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========

Release 1.3 at 0.666 ns (run rel-1.3)
-------------------------------------

The release run (``make signoff`` with the release bars, record "Release
1.3: the 1.5 GHz grade") measured all three runs on release 1.3's layouts,
each of the top's tiles at the tile's own figure of the same run, and
sign-off's goals check judged each goal:

.. list-table:: Power at TT, sign-off
   :header-rows: 1

   * - 
     - Release 1.2 (709 ps)
     - Release 1.3 (666 ps)
     - Goal
   * - workload, block with its tiles
     - 43.90 mW (rel-1.2)
     - 44.96 mW
     - at most 98 mW: pass
   * - workload, top's own cells; one tile
     - 19.48; 2.035 mW
     - 19.70; 2.105 mW
     - 
   * - sustained layer, block with its tiles
     - 198.03 mW (layer-1.2)
     - 208.92 mW
     - at most 221.8 mW: pass
   * - sustained layer, top's own cells; one tile
     - 72.60; 10.452 mW
     - 74.72; 11.184 mW
     - 
   * - idle, block with its tiles
     - 13.33 mW (rel-1.2)
     - 14.51 mW
     - at most 25 mW: pass
   * - idle, top's own cells; one tile
     - 6.18; 0.596 mW
     - 6.72; 0.649 mW
     - 

Under the layer the block rose by 5.5%, less than the clock's 6.4%: the
top's clock network rose from 10.31 to 11.63 mW (the faster clock and the
SLVT tree), its registers from 27.30 to 30.27 mW, and its combinational
cells fell from 34.67 to 32.45 mW with 13,167 fewer hold buffers; each tile
rose from 10.45 to 11.18 mW. ``make power-breakdown`` on the layer runs
(``POWER_RUN=rel-1.3``):

.. list-table:: Top under the layer, by group (rel-1.3)
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock network
     - 1,661
     - 11.632
   * - registers
     - 15,089
     - 30.271
   * - combinational
     - 77,927
     - 32.446
   * - leakage (all cells)
     - 94,689
     - 0.368
   * - total
     - 94,689
     - 74.718

.. list-table:: Top under the layer, by unit (rel-1.3)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers (gated)
     - mW
   * - ``u_xbar``
     - 66,538
     - 7,874 (7,680)
     - 58.069
   * - ``u_weight_prefetch``
     - 11,457
     - 3,405 (3,328)
     - 10.750
   * - ``u_addr_gen``
     - 4,438
     - 1,348 (768)
     - 1.995
   * - ``u_collector``
     - 5,970
     - 1,502 (1,220)
     - 1.935
   * - others
     - 
     - 
     - 1.969

.. list-table:: Tile under the layer, by group (rel-1.3)
   :header-rows: 1

   * - Group
     - Cells
     - mW
   * - clock network
     - 373
     - 1.388
   * - registers
     - 4,911
     - 5.211
   * - combinational
     - 12,187
     - 4.543
   * - leakage (all cells)
     - 17,471
     - 0.042
   * - total
     - 17,471
     - 11.184
