Power breakdown of release 1.1
==============================

Release 1.1 draws 109.1 mW at TT on the sign-off workload (``test=workload``,
mode func, clk at 0.709 ns): 46.2 mW in the top's own cells and 5.245 mW in
each of the twelve tiles. The tables below split that power by group, unit,
threshold voltage and register group, from the instance power, activity and
routed netlist of run rel-1.1's sign-off. Every figure in this record is of
run rel-1.1. The tables were generated from run rel-1.1's sign-off folders,
with ``REL`` standing for that run's checkout and ``OUT`` for a scratch
folder, by

.. code-block:: text

   make power-breakdown POWER_TILE=$REL/build/signoff/gce_tile \
     POWER_TOP=$REL/build/signoff/gce_top_eco POWER_RUN=rel-1.1 POWER_OUT=$OUT

which runs ``scripts/power_breakdown.py`` on the tile, then on release 1.1's
top with the tile's folder for its twelve macros. Both runs ended with
``POWER BREAKDOWN PASS`` (gce_tile 5.245 mW own, gce_top 46.195 mW own). The
tables are copied from its output, except that the notes under each table are
left out and the top's activity table keeps only the groups discussed here.
The tile's power is that of instance ``dut.tile[0].u_tile`` under the top's
workload, and each of the twelve copies counts with it.

How the tables are made
-----------------------

The script reads ``power/instances.tsv`` (internal, switching and leakage
power of every leaf instance, as the sign-off command computed it with the
TT libraries, the TT SPEF and the workload's activity), ``report.json``,
``activity/activity.tcl``, the library list of ``power/power.tcl`` and the
routed netlist ``layout/final.v``. The netlist and the instance table hold
the same 18,240 cells in the tile and 104,724 in the top (fillers and taps,
which draw nothing, are only in the table).

* The clock network is found by walking up from every clock pin of a
  register, a clock gate or a tile macro through buffers, inverters and
  clock gates. A register is gated when a clock gate sits on that walk.
* A cell's unit is taken from its name where the name has a hierarchy
  (``u_xbar``, ``g_lane[*].u_lane``). Cells with generated names are shared
  out by connectivity. A clock buffer goes to the units of the clock pins
  below it, and any other cell to the units of the registers and clock-gate
  enables that its output cone reaches, split by their count. A cell whose
  cone reaches no register (a buffer between an output register and a tile
  pin, for example) goes to the registers that feed it, and a cell between
  ports and tile pins (the tiles' scan inputs) goes to the tiles.
* Activity entries give a pin's transitions per second and the fraction of
  time that it is high. The clk entry reads 2.82087e9, which is exactly 2
  transitions per 0.709-ns cycle, so toggles per cycle are the entry times
  0.709 ns. The registers' outputs are QN pins, so a stored bit's duty is one
  minus that of QN. Clock edges per cycle are read at each register's CLK
  pin, 1.000 for an ungated register.

The script fails, with ``POWER BREAKDOWN FAIL`` and exit status 1, on a
missing file, an unparsed line of the netlist, table or activity file, a
netlist cell without a power row, and totals that differ from report.json by
more than 0.5%. ``make power-breakdown-fault POWER_TILE=$REL/build/signoff/gce_tile
POWER_OUT=$OUT`` runs it on a copy of the tile's folder whose instance table
was cut after 30,000 lines, and it fails as it must:

.. code-block:: text

   POWER BREAKDOWN FAIL: $OUT/fault/gce_tile/power/instances.tsv: 18240 netlist instances have no power row (first _17996_)

It also failed, each time with its own message, on an instance table cut in
the middle of a line, a missing activity file, an activity line with a
figure that is not a number, and an instance table with one product
register's internal power made 20 times larger (internal power 0.9% over
report.json's).

Where the power goes
--------------------

.. list-table:: Block power by group in mW, run rel-1.1 (internal plus switching power, with leakage in a row of its own)
   :header-rows: 1

   * - Group
     - One tile
     - 12 tiles
     - Top's own cells
     - Block
     - % of block
   * - Clock network
     - 1.423
     - 17.082
     - 10.472
     - 27.554
     - 25.2
   * - Registers
     - 3.226
     - 38.715
     - 28.869
     - 67.584
     - 61.9
   * - Combinational
     - 0.553
     - 6.637
     - 6.479
     - 13.116
     - 12.0
   * - Leakage
     - 0.042
     - 0.506
     - 0.374
     - 0.880
     - 0.8
   * - Total
     - 5.245
     - 62.940
     - 46.195
     - 109.135
     - 100.0

The registers and the clock tree that drives them take 87% of the block's
power, and the logic between the registers takes 12%. The top's own power
sits in the crossbar (25.0 mW, 54% of the top's own) and the weight
prefetch (11.3 mW, 25%). In the tile, the MAC lanes take 3.86 mW of 5.245
and the requantizer 0.80 mW.

The workload run is mostly set-up. Of its 13,392 clk cycles, tokens are valid
in 16.1% (``u_xbar.tok3_valid``, duty 0.161), return beats arrive in 11.6%
(``act_ret_valid``), the tiles' weight banks load in 2.0% (``wgt_load``) and
their drain reads run in 4.7% (``drain_valid``). The layer is 13 x 4 x 3
voxels in 10 batches, and its last result leaves at edge 13,293. Most of the
rest of the run is set-up through the 200-MHz register port, whose request
is high 60.8% of the time (``reg_req``, 231 accesses in the run). The figures are therefore an average in which idle
clocking weighs more than it would in a long layer.

Registers that load every cycle
-------------------------------

An ungated flip-flop costs about 1.7 to 2.1 µW in this run whatever its data
do, because its internal power holds the power of its clock pin. The bias
registers (``u_params.g_channel[*].bias_q``, 0.0000 toggles per cycle) take
1.74 µW each and the product registers (0.047 toggles per cycle) 1.92 µW,
while a gated accumulator bit takes 0.10 µW at 0.019 clock edges per cycle.
No register of the top is gated (0 of 15,083), and in the tile only the
accumulators, drain entries and weight banks are (3,328 of 4,911). All but 45
of the top's 15,083 registers sit in groups whose bits change on fewer than
one in ten of their clock edges. The load conditions below are those of
release 1.1's RTL (commit 78a50f9 with its ECO patch, which touches none of
these registers).

.. list-table:: Largest register groups that are clocked every cycle, run rel-1.1
   :header-rows: 1

   * - Register group
     - Registers
     - µW
     - Load condition in the RTL
     - Toggles per cycle
   * - ``u_xbar.column[*].u_column.bank[*]...bus_q``
     - 4,608
     - 9,662.0
     - Every cycle from ``bus`` (``gce_xbar_column.sv``). ``bus`` is the
       input register, which loads only with ``act_ret_valid``, so it
       changes only in the cycle after a return beat (11.6% of cycles).
     - 0.0585
   * - ``u_weight_prefetch.entry[*].data_q``
     - 3,072
     - 5,660.8
     - Load enable (a recirculating mux) when the entry is at the write
       pointer and the FIFO is not full, whether or not a beat is offered.
       The run accepts 1,620 beats in 13,392 cycles (12.1%).
     - 0.0398
   * - ``u_xbar...operand[*].bank_select_q``
     - 1,152
     - 2,145.3
     - Every cycle from the token's column and the shuffle table. It
       changes only when the token's column or the table does.
     - 0.0251
   * - ``u_xbar...operand[*].data_q``
     - 768
     - 1,460.1
     - Every cycle from the one-of-48 select. The tiles use it only with a
       valid token of its lane (16.1% of cycles).
     - 0.0517
   * - ``u_xbar.bank[*].lane[*].octet[*].data_q``
     - 768
     - 1,459.6
     - Load enable ``act_ret_valid`` (11.6% of cycles), clocked every cycle.
     - 0.0585
   * - ``u_collector.entry[*].word[*].octet[*].byte_q``
     - 768
     - 1,349.2
     - Load enable on a result strobe for its entry and byte, clocked every
       cycle.
     - 0.0029
   * - ``u_addr_gen.entry_address_q``
     - 640
     - 1,126.1
     - Load enable on the table fill step for its entry.
     - 0.0001
   * - ``u_xbar...operand[*].byte_select_q``
     - 384
     - 783.7
     - Every cycle from the shuffle table, which changes only on a register
       write.
     - 0.0001
   * - ``u_collector.res_data``
     - 384
     - 683.6
     - Load enable ``!res_valid || res_ready``, true in almost every cycle.
       The value changes only when a queue entry is popped.
     - 0.0109
   * - ``u_weight_prefetch.distribution_data_q``
     - 256
     - 540.1
     - Load enable whenever the FIFO holds a beat.
     - 0.0601
   * - ``u_ctrl_regs.shuffle_table``
     - 288
     - 532.3
     - Load enable on a register write.
     - 0.0001
   * - ``g_lane[*].u_lane...product_sum_q`` and ``product_carry_q`` (tile)
     - 832
     - 1,579.9 per tile
     - Every cycle from the operand register and the weight bank. They
       change only when the operands or the bank do, which follows the
       tokens (16.1% of cycles).
     - 0.0468 and 0.0286
   * - ``g_lane[*].u_lane.g_channel[*].sum_q`` (tile)
     - 144
     - 284.0 per tile
     - Every cycle from the product registers.
     - 0.0519
   * - ``u_params.g_channel[*].bias_q``, ``scale_q``, ``shift_q`` (tile)
     - 164
     - 286.4 per tile
     - Load enable on a parameter write (``param_valid``, 0.09% of
       cycles), clocked every cycle.
     - 0.0000
   * - ``u_requantizer`` stages (tile)
     - 303
     - 547.7 per tile
     - Every cycle. A stage holds a valid value only after a drain read
       (4.7% of cycles).
     - 0.0007 to 0.0235

The top's eleven groups above take 25.4 mW, 23% of the block, and the tile's
groups take 2.70 mW a tile, 32.4 mW for the twelve, 30% of the block. In
both levels the clock buffers that drive these registers come on top: the
crossbar's share of the top's clock tree is 5.43 mW and the weight
prefetch's 2.25 mW.

Clock tree
----------

The clock network takes 27.6 mW, 25.2% of the block. In the top it is 412
buffers and inverters (10.472 mW, 22.7% of the top's own power, of which
7.302 mW is switching on the clock nets), and 0.207 mW of it drives the
twelve tiles' clk pins. In the tile it is 191 buffers and 34 clock gates
(1.423 mW, 27.1% of the tile). report.json's ``clock_power_mw`` (10.474 and
1.428 mW) is this network's total with its leakage, and
``sequential_power_mw`` and ``combinational_power_mw`` are the totals of the
registers and of the rest, both with leakage. They agree with the sums over
the instance table to 0.0001%.

Leakage and threshold voltage
-----------------------------

Leakage is 0.880 mW, 0.8% of the block. No RVT cell is used. SLVT cells are
16.0% of the top's cells and 11.2% of the tile's, against the limit of 28%.
They leak seven to thirteen times as much as LVT cells (15.9 against 1.2 nW
per cell in the top, 9.5 against 1.4 nW in the tile), so they hold 71% of the top's
leakage (265.8 of 373.9 µW) and 46% of the tile's (19.6 of 42.2 µW). Leakage
is too small a share for the Vt mix to matter to the total.

Not covered
-----------

* The activity comes from a simulation without cell delays, so glitch power
  is left out, as report.json notes. Only TT was analysed.
* One tile instance (``dut.tile[0].u_tile``) stands for all twelve. The
  tiles take different operands and weights, so their data activity can
  differ.
* The workload is mostly register set-up (see above). No run of a long layer
  was analysed, so the share of the datapath's switching in a sustained
  layer is not measured here.
* Unit shares of generated cells rest on the connectivity rules above. They
  were spot-checked on three cells of each rule, and not otherwise
  verified. A tie cell and the unloaded hold buffers on its output reach
  neither a register nor a tile pin (13 cells in the top, 5 in the tile)
  and are listed as ``(none)``.

Tile, gce_tile
--------------

Tile power by group, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ===========  ============  =====  ==========
group                cells  internal mW  switching mW  mW     % of level
===================  =====  ===========  ============  =====  ==========
clock network        225    0.482        0.942         1.423  27.1
registers            4911   3.148        0.078         3.226  61.5
combinational        13104  0.172        0.381         0.553  10.5
leakage (all cells)  18240                             0.042  0.8
total                18240  3.802        1.401         5.245  100.0
===================  =====  ===========  ============  =====  ==========

Tile totals against report.json, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========  ==============  ============
figure                     report.json  this breakdown  difference %
=========================  ===========  ==============  ============
internal_power_mw          3.8022       3.8022          +0.0000
switching_power_mw         1.4007       1.4007          +0.0000
leakage_power_mw           0.0422       0.0422          +0.0000
power_mw - macro_power_mw  5.2450       5.2450          +0.0000
clock_power_mw             1.4277       1.4277          +0.0000
sequential_power_mw        3.2410       3.2410          +0.0000
combinational_power_mw     0.5763       0.5763          +0.0000
registers                  4911         4911            +0.0000
cell_area_um2              3113.8943    3113.9127       +0.0006
=========================  ===========  ==============  ============

Tile power by unit, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
unit                  cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW     % of level
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========
``g_lane[*].u_lane``  13504  4148       1076     3072   1.024     2.302         0.492             0.037       3.855  73.5
``u_requantizer``     3237   303        303      0      0.220     0.547         0.033             0.003       0.803  15.3
``u_params``          564    189        189      0      0.134     0.329         0.001             0.001       0.464  8.8
``u_weight``          883    256        0        256    0.035     0.019         0.026             0.001       0.081  1.6
``(gce_tile)``        47     15         15       0      0.011     0.030         0.001             0.000       0.042  0.8
``(none)``            5      0          0        0      0.000     0.000         0.000             0.000       0.000  0.0
====================  =====  =========  =======  =====  ========  ============  ================  ==========  =====  ==========

Tile power by threshold voltage, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  =====  ==========  ========  =====  ==========  ===================
Vt    cells  % of cells  area µm²  mW     leakage µW  leakage nW per cell
====  =====  ==========  ========  =====  ==========  ===================
LVT   16189  88.8        2890.7    4.959  22.6        1.4
SLVT  2051   11.2        223.2     0.286  19.6        9.5
====  =====  ==========  ========  =====  ==========  ===================

Tile register groups by power, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================================  =========  =====  ===============  ==========  =====  =====================  ==============
register group                                                     registers  µW     µW per register  % of level  gated  clock edges per cycle  synthesis type
=================================================================  =========  =====  ===============  ==========  =====  =====================  ==============
``g_lane[*].u_lane.g_channel[*].g_product[*].product_sum_q[*]``    480        921.6  1.92             17.6        no     1.000                  DFF
``g_lane[*].u_lane.g_channel[*].g_product[*].product_carry_q[*]``  352        658.3  1.87             12.6        no     1.000                  DFF
``g_lane[*].u_lane.g_channel[*].sum_q[*]``                         144        284.0  1.97             5.4         no     1.000                  DFF
``g_lane[*].u_lane.g_channel[*].g_slot[*].accumulator_q[*]``       1536       147.7  0.10             2.8         yes    0.019                  DFF
``u_params.g_channel[*].bias_q[*]``                                80         139.4  1.74             2.7         no     1.000                  DFFE
``g_lane[*].u_lane.g_channel[*].operand_q[*]``                     64         123.9  1.94             2.4         no     1.000                  DFF
``u_params.g_channel[*].scale_q[*]``                               64         112.5  1.76             2.1         no     1.000                  DFFE
``g_lane[*].u_lane.g_channel[*].g_slot[*].drain_q[*]``             1536       85.9   0.06             1.6         yes    0.001                  DFF
``u_requantizer.round_value_q[*]``                                 40         72.2   1.81             1.4         no     1.000                  DFF
``u_requantizer.coarse_value_q[*]``                                40         71.9   1.80             1.4         no     1.000                  DFF
``u_requantizer.multiply_sum1_q[*]``                               39         70.0   1.79             1.3         no     1.000                  DFF
``u_requantizer.multiply_sum0_q[*]``                               38         68.8   1.81             1.3         no     1.000                  DFF
``g_lane[*].u_lane.sum_read_q[*]``                                 16         53.1   3.32             1.0         no     1.000                  SDFF
``u_requantizer.multiply_carry1_q[*]``                             29         51.8   1.79             1.0         no     1.000                  DFF
``u_requantizer.multiply_carry0_q[*]``                             28         50.6   1.81             1.0         no     1.000                  DFF
``u_requantizer.select_value_q[*]``                                24         44.8   1.87             0.9         no     1.000                  DFF
``u_params.g_channel[*].shift_q[*]``                               20         34.5   1.72             0.7         no     1.000                  DFFE
``u_params.write_data_q[*]``                                       20         34.1   1.71             0.7         no     1.000                  DFF
``g_lane[*].u_lane.sum_slot_q[*]``                                 16         30.2   1.89             0.6         no     1.000                  SDFF
``u_requantizer.select_scale_q[*]``                                16         29.3   1.83             0.6         no     1.000                  DFF
``u_weight.g_bank[*].weight_q[*]``                                 256        20.1   0.08             0.4         yes    0.010                  DFF
``u_requantizer.res_data[*]``                                      8          14.4   1.80             0.3         no     1.000                  DFF
``u_requantizer.fine_low_q[*]``                                    8          14.4   1.80             0.3         no     1.000                  DFF
``u_requantizer.round_shift_q[*]``                                 5          9.1    1.81             0.2         no     1.000                  DFF
``u_requantizer.select_shift_q[*]``                                5          9.1    1.81             0.2         no     1.000                  DFF
=================================================================  =========  =====  ===============  ==========  =====  =====================  ==============

Tile activity of register outputs by unit, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =================================================================  =========  =====================  =================  ======================  ======================  =====  =====
unit                  register group                                                     registers  clock edges per cycle  toggles per cycle  most toggles per cycle  toggles per clock edge  duty   gated
====================  =================================================================  =========  =====================  =================  ======================  ======================  =====  =====
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].g_slot[*].accumulator_q[*]``       1536       0.019                  0.0044             0.0078                  0.234                   0.091  yes
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].g_slot[*].drain_q[*]``             1536       0.001                  0.0003             0.0007                  0.465                   0.084  yes
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].g_product[*].product_sum_q[*]``    480        1.000                  0.0468             0.0590                  0.047                   0.409  no
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].g_product[*].product_carry_q[*]``  352        1.000                  0.0286             0.0535                  0.029                   0.103  no
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].sum_q[*]``                         144        1.000                  0.0519             0.0588                  0.052                   0.048  no
``g_lane[*].u_lane``  ``g_lane[*].u_lane.g_channel[*].operand_q[*]``                     64         1.000                  0.0523             0.0626                  0.052                   0.048  no
``g_lane[*].u_lane``  ``g_lane[*].u_lane.sum_read_q[*]``                                 16         1.000                  0.0379             0.0388                  0.038                   0.019  no
``g_lane[*].u_lane``  ``g_lane[*].u_lane.sum_slot_q[*]``                                 16         1.000                  0.0393             0.0403                  0.039                   0.020  no
``u_params``          ``u_params.g_channel[*].bias_q[*]``                                80         1.000                  0.0000             0.0001                  0.000                   0.314  no
``u_params``          ``u_params.g_channel[*].scale_q[*]``                               64         1.000                  0.0000             0.0001                  0.000                   0.180  no
``u_params``          ``u_params.g_channel[*].shift_q[*]``                               20         1.000                  0.0000             0.0001                  0.000                   0.380  no
``u_params``          ``u_params.write_data_q[*]``                                       20         1.000                  0.0068             0.0102                  0.007                   0.298  no
``u_requantizer``     ``u_requantizer.coarse_value_q[*]``                                40         1.000                  0.0232             0.0247                  0.023                   0.112  no
``u_requantizer``     ``u_requantizer.round_value_q[*]``                                 40         1.000                  0.0235             0.0261                  0.023                   0.103  no
``u_requantizer``     ``u_requantizer.multiply_sum1_q[*]``                               39         1.000                  0.0137             0.0242                  0.014                   0.092  no
``u_requantizer``     ``u_requantizer.multiply_sum0_q[*]``                               38         1.000                  0.0207             0.0267                  0.021                   0.311  no
``u_requantizer``     ``u_requantizer.multiply_carry1_q[*]``                             29         1.000                  0.0007             0.0037                  0.001                   0.002  no
``u_requantizer``     ``u_requantizer.multiply_carry0_q[*]``                             28         1.000                  0.0158             0.0237                  0.016                   0.081  no
``u_requantizer``     ``u_requantizer.select_value_q[*]``                                24         1.000                  0.0236             0.0251                  0.024                   0.089  no
``u_requantizer``     ``u_requantizer.select_scale_q[*]``                                16         1.000                  0.0146             0.0467                  0.015                   0.241  no
``u_requantizer``     ``u_requantizer.fine_low_q[*]``                                    8          1.000                  0.0240             0.0247                  0.024                   0.088  no
``u_requantizer``     ``u_requantizer.res_data[*]``                                      8          1.000                  0.0235             0.0251                  0.024                   0.087  no
``u_weight``          ``u_weight.g_bank[*].weight_q[*]``                                 256        0.010                  0.0050             0.0075                  0.495                   0.089  yes
====================  =================================================================  =========  =====================  =================  ======================  ======================  =====  =====

Top, gce_top (release 1.1)
--------------------------

Top power by group, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ======  ===========  ============  ======  ==========
group                    cells   internal mW  switching mW  mW      % of level
=======================  ======  ===========  ============  ======  ==========
clock network            412     3.171        7.302         10.472  22.7
registers                15083   28.207       0.663         28.869  62.5
combinational            89217   2.460        4.019         6.479   14.0
macros (own power only)  12      0.000        0.000         0.000   0.0
leakage (all cells)      104724                             0.374   0.8
total                    104724  33.838       11.983        46.195  100.0
=======================  ======  ===========  ============  ======  ==========

Top totals against report.json, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===========  ==============  ============
figure                     report.json  this breakdown  difference %
=========================  ===========  ==============  ============
internal_power_mw          33.8377      33.8377         +0.0000
switching_power_mw         11.9834      11.9834         +0.0000
leakage_power_mw           0.3739       0.3739          +0.0000
power_mw - macro_power_mw  46.1949      46.1949         +0.0000
clock_power_mw             10.4738      10.4738         +0.0000
sequential_power_mw        28.9271      28.9271         +0.0000
combinational_power_mw     6.7941       6.7941          +0.0000
registers                  15083        15083           +0.0000
cell_area_um2              13400.5801   13400.5801      +0.0000
=========================  ===========  ==============  ============

Block total, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~

====================  =======  =======
part                  mW each  mW
====================  =======  =======
gce_top own cells              46.195
12 x gce_tile         5.245    62.940
block total                    109.135
report.json power_mw           109.135
====================  =======  =======

Top power by unit, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
unit                   cells  registers  ungated  gated  clock mW  registers mW  combinational mW  leakage mW  mW      % of level
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========
``u_xbar``             68968  7868       7868     0      5.434     15.828        3.538             0.236       25.036  54.2
``u_weight_prefetch``  16206  3405       3405     0      2.253     6.331         2.696             0.070       11.349  24.6
``u_collector``        7451   1502       1502     0      1.025     2.662         0.138             0.026       3.851   8.3
``u_addr_gen``         5330   1348       1348     0      0.890     2.377         0.028             0.009       3.304   7.2
``u_ctrl_regs``        3093   538        538      0      0.392     0.994         0.030             0.016       1.432   3.1
``u_req_queue``        850    214        214      0      0.141     0.401         0.018             0.002       0.561   1.2
``u_reg_port_core``    823    74         74       0      0.053     0.153         0.008             0.005       0.219   0.5
``tile[*].u_tile``     980    0          0        0      0.207     0.000         0.000             0.006       0.213   0.5
``u_sequencer``        268    53         53       0      0.037     0.096         0.002             0.000       0.136   0.3
``u_reg_port_cfg``     716    77         77       0      0.039     0.024         0.022             0.002       0.087   0.2
``u_core_reset``       22     2          2        0      0.001     0.004         0.000             0.000       0.006   0.0
``u_cfg_reset``        4      2          2        0      0.001     0.001         0.000             0.000       0.001   0.0
``(none)``             13     0          0        0      0.000     0.000         0.000             0.000       0.000   0.0
=====================  =====  =========  =======  =====  ========  ============  ================  ==========  ======  ==========

Top power by threshold voltage, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  =====  ==========  ========  ======  ==========  ===================
Vt      cells  % of cells  area µm²  mW      leakage µW  leakage nW per cell
======  =====  ==========  ========  ======  ==========  ===================
LVT     87960  84.0        11699.3   43.140  108.1       1.2
SLVT    16752  16.0        1701.3    3.054   265.8       15.9
blocks  12                 37367.0   0.000   0.0         0.0
======  =====  ==========  ========  ======  ==========  ===================

Top register groups by power, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================================================  =========  ======  ===============  ==========  =====  =====================  ==============
register group                                                            registers  µW      µW per register  % of level  gated  clock edges per cycle  synthesis type
========================================================================  =========  ======  ===============  ==========  =====  =====================  ==============
``u_xbar.column[*].u_column.bank[*].lane[*].octet[*].bus_q[*]``           4608       9662.0  2.10             20.9        no     1.000                  DFF
``u_weight_prefetch.entry[*].data_q[*]``                                  3072       5660.8  1.84             12.3        no     1.000                  DFFE
``u_xbar.column[*].u_column.row[*].lane[*].operand[*].bank_select_q[*]``  1152       2145.3  1.86             4.6         no     1.000                  DFF
``u_xbar.column[*].u_column.row[*].lane[*].operand[*].data_q[*]``         768        1460.1  1.90             3.2         no     1.000                  DFF
``u_xbar.bank[*].lane[*].octet[*].data_q[*]``                             768        1459.6  1.90             3.2         no     1.000                  DFFE
``u_collector.entry[*].word[*].octet[*].byte_q[*]``                       768        1349.2  1.76             2.9         no     1.000                  DFFE
``u_addr_gen.entry_address_q[*]``                                         640        1126.1  1.76             2.4         no     1.000                  DFFE
``u_xbar.column[*].u_column.row[*].lane[*].operand[*].byte_select_q[*]``  384        783.7   2.04             1.7         no     1.000                  DFF
``u_collector.res_data[*]``                                               384        683.6   1.78             1.5         no     1.000                  DFFE
``u_weight_prefetch.distribution_data_q[*]``                              256        540.1   2.11             1.2         no     1.000                  DFFE
``u_ctrl_regs.shuffle_table[*]``                                          288        532.3   1.85             1.2         no     1.000                  DFFE
``u_addr_gen.entry_faces_q[*]``                                           192        339.2   1.77             0.7         no     1.000                  DFFE
``u_addr_gen.entry_column_q[*]``                                          128        224.0   1.75             0.5         no     1.000                  DFFE
``u_collector.result_byte_q[*][*]``                                       96         177.1   1.85             0.4         no     1.000                  DFF
``u_collector.record_column_q[*][*]``                                     64         112.4   1.76             0.2         no     1.000                  DFFE
``u_req_queue.tag_flags_q[*]``                                            50         91.4    1.83             0.2         no     1.000                  DFF
``u_req_queue.tag_column_q[*]``                                           40         83.7    2.09             0.2         no     1.000                  DFF
``u_reg_port_core.xfer_rdata[*]``                                         32         80.0    2.50             0.2         no     1.000                  DFFE
``u_req_queue.skid_address_q[*]``                                         40         73.0    1.82             0.2         no     1.000                  DFFE
``u_addr_gen.select_address_q[*]``                                        40         72.9    1.82             0.2         no     1.000                  DFFE
``u_addr_gen.candidate_address[*]``                                       40         72.8    1.82             0.2         no     1.000                  DFFE
``u_req_queue.act_req_addr[*]``                                           40         72.2    1.80             0.2         no     1.000                  DFFE
``u_xbar.column[*].u_column.row[*].slot_out_q[*]``                        36         71.2    1.98             0.2         no     1.000                  DFF
``u_collector.entry[*].addr_q[*]``                                        40         70.6    1.76             0.2         no     1.000                  DFFE
``u_addr_gen.entry_valid_q[*]``                                           32         54.7    1.71             0.1         no     1.000                  DFFE
========================================================================  =========  ======  ===============  ==========  =====  =====================  ==============

Top activity of register outputs by unit, run rel-1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ========================================================================  =========  =====================  =================  ======================  ======================  =====  =====
unit                   register group                                                            registers  clock edges per cycle  toggles per cycle  most toggles per cycle  toggles per clock edge  duty   gated
=====================  ========================================================================  =========  =====================  =================  ======================  ======================  =====  =====
``u_addr_gen``         ``u_addr_gen.entry_address_q[*]``                                         640        1.000                  0.0001             0.0004                  0.000                   0.054  no
``u_addr_gen``         ``u_addr_gen.entry_faces_q[*]``                                           192        1.000                  0.0002             0.0004                  0.000                   0.039  no
``u_addr_gen``         ``u_addr_gen.entry_column_q[*]``                                          128        1.000                  0.0003             0.0004                  0.000                   0.068  no
``u_addr_gen``         ``u_addr_gen.candidate_address[*]``                                       40         1.000                  0.0171             0.1434                  0.017                   0.053  no
``u_addr_gen``         ``u_addr_gen.select_address_q[*]``                                        40         1.000                  0.0181             0.1613                  0.018                   0.053  no
``u_addr_gen``         ``u_addr_gen.entry_valid_q[*]``                                           32         1.000                  0.0001             0.0001                  0.000                   0.150  no
``u_collector``        ``u_collector.entry[*].word[*].octet[*].byte_q[*]``                       768        1.000                  0.0029             0.0038                  0.003                   0.075  no
``u_collector``        ``u_collector.res_data[*]``                                               384        1.000                  0.0109             0.0134                  0.011                   0.074  no
``u_collector``        ``u_collector.result_byte_q[*][*]``                                       96         1.000                  0.0242             0.0311                  0.024                   0.074  no
``u_collector``        ``u_collector.entry[*].addr_q[*]``                                        40         1.000                  0.0007             0.0057                  0.001                   0.047  no
``u_ctrl_regs``        ``u_ctrl_regs.shuffle_table[*]``                                          288        1.000                  0.0001             0.0001                  0.000                   0.462  no
``u_req_queue``        ``u_req_queue.act_req_addr[*]``                                           40         1.000                  0.0171             0.1434                  0.017                   0.053  no
``u_req_queue``        ``u_req_queue.tag_column_q[*]``                                           40         1.000                  0.0710             0.1410                  0.071                   0.071  no
``u_weight_prefetch``  ``u_weight_prefetch.entry[*].data_q[*]``                                  3072       1.000                  0.0398             0.4332                  0.040                   0.123  no
``u_weight_prefetch``  ``u_weight_prefetch.distribution_data_q[*]``                              256        1.000                  0.0601             0.0703                  0.060                   0.088  no
``u_weight_prefetch``  ``u_weight_prefetch.write_pointer_q[*]``                                  12         1.000                  0.0202             0.0202                  0.020                   0.083  no
``u_xbar``             ``u_xbar.column[*].u_column.bank[*].lane[*].octet[*].bus_q[*]``           4608       1.000                  0.0585             0.0703                  0.058                   0.085  no
``u_xbar``             ``u_xbar.column[*].u_column.row[*].lane[*].operand[*].bank_select_q[*]``  1152       1.000                  0.0251             0.0285                  0.025                   0.083  no
``u_xbar``             ``u_xbar.bank[*].lane[*].octet[*].data_q[*]``                             768        1.000                  0.0585             0.0703                  0.058                   0.085  no
``u_xbar``             ``u_xbar.column[*].u_column.row[*].lane[*].operand[*].data_q[*]``         768        1.000                  0.0517             0.0679                  0.052                   0.048  no
``u_xbar``             ``u_xbar.column[*].u_column.row[*].lane[*].operand[*].byte_select_q[*]``  384        1.000                  0.0001             0.0002                  0.000                   0.250  no
``u_xbar``             ``u_xbar.column[*].u_column.row[*].slot_out_q[*]``                        36         1.000                  0.0940             0.1612                  0.094                   0.094  no
``u_xbar``             ``u_xbar.column[*].u_column.row[*].valid_q[*]``                           24         1.000                  0.0021             0.0040                  0.002                   0.157  no
=====================  ========================================================================  =========  =====================  =================  ======================  ======================  =====  =====
