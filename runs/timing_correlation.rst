Timing correlation with sign-off (release 1.3)
==============================================

On the routed top of release 1.3 (run rel-1.3, whose DEF equals top-r11's)
the flow read worst setup at SS three ways: +26.3 ps in the final stage's
report, +11.8 ps in the path class script (``scripts/path_classes.tcl`` with
the final SPEF), and +23.1 ps in sign-off's slack check. The tile read +20.6
ps against sign-off's +30.4 ps. Hold at FF agreed within 0.2 ps at both
levels. This record gives the causes, each measured by changing one factor
in a timing session of the router on the release's own databases, and the
fix to the final stage's report.

The worst setup path is the same in every reading: ``wgt_valid`` to
``u_weight_prefetch.wgt_ready``, with its 300 ps input budget counted from
the clock arrival at a reference register. Only the reference register and
the wires differ (SS, ps):

.. list-table::
   :header-rows: 1

   * - 
     - Path class script
     - Final report, before
     - Final report, after
     - Sign-off
   * - reference register
     - ``u_xbar.column[3]...bus_q[0]``
     - ``u_addr_gen...entry_address[4]``
     - ``u_req_queue.tag_flags_q[16]``
     - ``u_xbar.column[5]...bank_select_q[5]``
   * - its late clock arrival
     - 328.5
     - 314.0
     - 322.2
     - 321.5
   * - port to ``wgt_ready/D``
     - 261.0
     - 261.0
     - 261.0
     - 255.8
   * - capture clock arrival
     - 944.0
     - 944.0
     - 944.0
     - 943.2
   * - slack
     - +11.8
     - +26.3
     - +18.0
     - +23.1

Causes
------

The port budgets of both levels' SDC count from the register nearest the
mean clock arrival (``at_mean_arrival``), which is chosen when the SDC is
read. Each stage reads the SDC in ``open_stage``, right after the database
and before the timer has any wires, so the register is the one nearest the
mean of a tree without wires (176 ps at SS, against 301 ps on extracted
wires). The final stage's session holds SS and FF and picked a register that
arrives 8.6 ps before the routed mean at SS (4.7 ps at FF), so its input
setup read 8 ps high. The path class script holds SS alone and picked one
5.4 ps after the mean, so it read 6.5 ps low. Sign-off reads the SPEF before
the SDC, in a session of its own for each mode and corner.

The rest is extraction. Sign-off extracts the final DEF with OpenROAD's
extractor, while the flow's SPEF is the router's own extraction with the
same rules file. On the same layout the router's gives 8.2% more wire
capacitance on the top (185.2 pF against 171.2 pF) and 10.6% more on the
tile (20.17 pF against 18.24 pF), with 2% less resistance. The excess grows
with the length of the net, and the router's extraction of the DEF read back
gives the same 20.17 pF on the tile, so the layout is the same and only the
extractor differs. The router has no setting that reproduces OpenROAD's
figures. On the top, ``-cc_model`` 3, 10 and 20, ``-context_depth`` 2, 5 and
9, ``-coupling_threshold 0.1``, ``-max_res 50`` and the four older engines
of ``set_extraction_version`` give 182.9 to 185.2 pF. Only a reach of one
track or one layer of context comes lower (175.3 and 174.1 pF), and that is
a coarser model, not sign-off's. Sign-off's via resistances leave the tile's
capacitance as it was. On the worst paths the extra capacitance costs 5.0 ps
at the top and 9.8 ps in the tile (``u_requantizer.round_value_q[20]``),
spread over every stage of the path.

With sign-off's SPEF in the flow's session and the SDC read after it, the
flow gives sign-off's figures: top +23.10 ps and +6.86 ps (sign-off +23.05
and +6.86), tile +30.40 ps and +10.06 ps (+30.39 and +10.06).

Factors
-------

Each row changes one factor from the reading named in it. Worst setup at SS
and worst hold at FF, in ps, functional mode, on the rel-1.3 layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Factor
     - Flow
     - Factor aligned
   * - top
     - SDC read on extracted wires, final stage's SS and FF session
     - +26.31, +6.91
     - +18.04, +6.91
   * - top
     - the same, path class script (SS alone)
     - +11.76
     - +18.32
   * - top
     - sign-off's SPEF, SDC read before the wires
     - +26.31, +6.91
     - +29.79, +6.86
   * - top
     - sign-off's SPEF, SDC read on the wires
     - +18.04, +6.91
     - +23.10, +6.86
   * - top
     - SS alone in place of SS and FF, SDC on the wires
     - +18.04
     - +18.32 (with sign-off's SPEF +23.10 to +23.56)
   * - top
     - sign-off's libraries (RVT views added, clock gate arcs without
       their ``when`` conditions)
     - +18.04, +6.91
     - +18.04, +6.91
   * - top
     - derates of 5% set again (both read them from the SDC)
     - +18.04, +6.91
     - +18.04, +6.91
   * - top
     - clock wires of ``set_clock_wires`` left out
     - +26.31 (SDC first), +18.04 (SDC on the wires)
     - the same
   * - top
     - shift scenes left out
     - +18.04, +6.91
     - +18.04, +6.91
   * - tile
     - SDC read on extracted wires
     - +20.56, +10.20
     - +20.56, +10.20
   * - tile
     - sign-off's SPEF, SDC on the wires
     - +20.56, +10.20
     - +30.40, +10.06

Clock reconvergence pessimism removal is on in both timers (turned off, the
top reads -0.95 ps and -20.85 ps). Both take the tile's views from the same
files, and sign-off's SS, TT and FF parasitics are one file, as ASAP7 has
one set of rules. Neither level has recovery, removal or clock gating
checks, which sign-off turns on. The tile's timing view is the same byte for
byte when its session reads the SPEF before the SDC.

One difference of method stays, on paths to output ports. Sign-off's timer
takes the reference register's clock arrival on the data's side (late for
setup, early for hold, no pessimism removal), the router's on the capture
side with pessimism removal. The router therefore reads output paths 20 to
33 ps lower than sign-off (top ``act_req_*`` +103.9 against +137.0 ps at SS
and +33.1 against +52.9 ps at FF, both on sign-off's SPEF). No output path
is the worst in a mode that matters: it is only the worst setup of the
tile's shift mode (+2,771 ps against +2,794 ps).

Fix
---

The final stage writes its DEF, netlist, SPEF and both SDC files as before,
then reads both modes' constraints again on the extracted wires, and only
then reports. ``final.rpt`` now ends with the worst slack of each mode at
each corner. The path class script reads the functional constraints again
once its wires are in (extracted, global route or placement).

Run in a copy of the release's build tree on 4 threads, from
``build/gce_top/14_eco.odb`` and ``build/gce_tile/13_fill.odb``:

.. code-block:: text

   LEVEL=gce_top STAGE=final INPUT=build/gce_top/14_eco.odb \
     MACRO_LIBS=build/gce_tile/views/gce_tile_SS.lib \
     MACRO_LEFS=build/gce_tile/views/gce_tile.lef $(PNR_RUN) flow/final.tcl

``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.sdc`` and
``final_shift.sdc`` are byte for byte those of rel-1.3 at both levels (top
DEF b8379924..., SPEF 74e65132..., SDC e5f7b1a0...; tile DEF 9ab8a538...,
SPEF 28911a4a..., SDC 98b8b5eb...). The unchanged script, run the same way,
also gave rel-1.3's files and its ``final.rpt``. The new report:

.. code-block:: text

   worst slack max func SS 18.04 u_weight_prefetch.wgt_ready$_DFF_P_/D
   worst slack min func FF 6.91 u_weight_prefetch.distribution_data_q[126]$_DFF_P_/SI

Worst slack by mode and corner (ps), before and after, with sign-off's:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode, check
     - Before
     - After
     - Sign-off
   * - top
     - func, setup SS
     - +26.31
     - +18.04
     - +23.05
   * - top
     - func, hold FF
     - +6.91
     - +6.91
     - +6.86
   * - top
     - func, setup FF
     - +155.20
     - +150.74
     - +151.57
   * - top
     - func, hold SS
     - +21.27
     - +21.27
     - +20.97
   * - top
     - shift, setup SS
     - +487.98
     - +487.98
     - +488.55
   * - top
     - shift, hold FF
     - +6.91
     - +6.91
     - +6.86
   * - tile
     - func, setup SS
     - +20.56
     - +20.56
     - +30.39
   * - tile
     - func, hold FF
     - +10.20
     - +10.20
     - +10.06
   * - tile
     - func, setup FF
     - +158.31
     - +160.21
     - +162.38
   * - tile
     - shift, setup SS
     - +2,771.6
     - +2,771.5
     - +2,793.8
   * - tile
     - shift, hold FF
     - +10.20
     - +10.20
     - +10.06

Hold at FF agrees within 0.15 ps at both levels, as it did. Setup at SS
reads 5.0 ps (top) and 9.8 ps (tile) below sign-off, and all of that is the
extraction: the same report on sign-off's SPEF reads every functional figure
of both levels within 0.5 ps of sign-off's. The path class script now reads
the routed top's worst class at +18.3 ps (``wgt_valid`` to the credit
count), +23.6 ps on sign-off's SPEF, and the tile's at +20.6 ps as before.

The other stages
----------------

The stages that repair (the clock tree stage's second reading, global route,
the ECO round) read the SDC before the wires that they then time on, so
their port budgets count from a register chosen without those wires. The
offset is small on estimated wires and grows on extracted ones. Worst
port-path slack on the top, as each stage reads it and with the SDC read
again on the same wires (ps):

.. list-table::
   :header-rows: 1

   * - Wires
     - Ports, check
     - Stage's reading
     - SDC on the wires
     - Sign-off
   * - placement (``10_cts.odb``)
     - ``act_ret_*``, hold FF
     - +16.8
     - +13.7
     - 
   * - global route (``10_cts.odb``)
     - ``wgt_*``, hold FF
     - +10.4
     - +8.8
     - 
   * - extracted (rel-1.3)
     - ``wgt_*``, setup SS
     - +26.3
     - +18.0
     - +23.1
   * - extracted (rel-1.3)
     - ``act_ret_*``, hold FF
     - +14.6
     - +19.5
     - +19.7
   * - extracted (rel-1.3)
     - ``act_req_*``, hold FF
     - +48.0
     - +33.6
     - +52.9

At placement and global route no port group moves by more than 4.5 ps. The
ECO round, on extracted wires, reads input setup at SS about 8 ps high and
input hold at FF about 5 ps low. On rel-1.3's final layout every port group
is clear of the ECO's margins (setup 10 ps, hold 3 ps) in both readings, but
an ECO on a later layout could leave an input path 8 ps short of what it
reads, and pad input holds that already meet. Release 2.0 changes the
top's stages (runs top-w1 and after): the clock tree stage, global route and
the ECO round read the constraints again once their wires are estimated or
extracted, before they repair (setting ``constraints_on_wires``). The tile
stays release 1.4's layout, so its stages are unchanged. The hand-off
``final.sdc`` also keeps the register chosen without wires
(``u_addr_gen.table_entry[0].entry[10].entry_address[4]``), 8.6 ps before
the routed mean at SS.

Not done
--------

Neither level was rebuilt and sign-off was not run again: the sign-off
figures are rel-1.3's, and the reproduction of its top session in OpenROAD
(SDC and SPEF as sign-off reads them) gave the same +23.05 ps and +20.97 ps
at SS. The TT corner was not compared. The extraction gap stays, since the
final stage runs the router's extractor. Closing it would need sign-off's
extraction in the flow.
