Release 2.0: DROPPED in the RTL, and the top in three rows of four
==================================================================

Release 2.0 is one RTL, release 1.4.1's function, laid out in two outlines
from one set of scripts: the top in two rows of six (``gce_top``) as
before, and in three rows of four (``gce_top_3x4``) for a die whose buffer
partition is narrower. The tile is release 1.4's. This record gives the
runs of the fold, the derivation and review of the new outline, its first
layouts and the sign-off of both tops (plan, section "Release 2.0: three
rows of four").

DROPPED in the RTL
------------------

The patches of release 1.4.1 became the sources: rtl/ and tb/ equal the
patched copy byte for byte, and the model, ``design.json``, the interface
specification, the plan and the review table took their patches. ``eco/``
keeps only its README. Release 1.4.1 itself is built from its commit
(section "Rebuild of release 1.4.1" of the record "Release 1.4.1: the
DROPPED ECO": ``RELEASE 1.4.1 DEFS EQUAL``). The 69 mutants of the
``DROPPED`` logic are caught on the folded sources (``make
check-dropped-mutants``, 485 s), and with the bench's dropped run left out
31 survive (the check's fault).

The tile is not rebuilt from new inputs. Its stages ran again after the
shared scripts changed, and its DEF stayed release 1.4's
(``2e23e5f9...``), and so did its hand-off views.

The top in two rows of six
^^^^^^^^^^^^^^^^^^^^^^^^^^

Top-w1 built the folded RTL with release 1.4's scripts and settings and one
change: the repairs behind the clock tree read the constraints again once
the wires are estimated or extracted (setting ``constraints_on_wires``).
Read before the wires, the port budgets counted from a register picked on
a tree without wires, which moved a port path by up to 8 ps in release
1.4.1's ECO round.

.. code-block:: text

   top-w1 final.rpt
   worst slack max func SS 13.89 u_xbar.column[4].u_column.row[0].lane[0].operand[3].data_q[3]$_DFF_P_/D
   worst slack min func FF 7.27 u_ctrl_regs.param_data[4]$_DFF_P_/SI

A sign-off run on top-w1 (stopped after 26 minutes, once the fault was
known) failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 748 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: act_ret_valid

Timing-driven global placement had put a repeater on ``act_ret_valid``'s
net, and a setup repair in the repair stage took the port buffer out, so
the pin drove two clock gates and the repeater. Release 1.4 escaped it by
the luck of its netlist. Top-w2 holds the net from each port to its buffer
from the repair stage on (setting ``hold_port_buffers``, 1,671 nets), and
the pin now drives one buffer. The tile leaves both settings unset, since
it stays release 1.4's.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, flow
     - Hold, flow
     - Router violations
     - Hold buffers
   * - top-s12 (release 1.4)
     - +18.36 ps
     - +6.86 ps
     - 0
     - 3,383
   * - top-w1
     - +13.89 ps
     - +7.27 ps
     - 0
     - 3,752
   * - top-w2
     - +29.26 ps
     - +7.27 ps
     - 0
     - 4,807

The top's abstract and ``pins.txt`` of top-w2 are byte for byte release
1.4's, and so are the tile's hand-off views.

The outline of three rows of four
---------------------------------

Derivation and review
^^^^^^^^^^^^^^^^^^^^^

The plan's section was derived before the first layout, from release 1.4's
routed top and scratch wires timed in OpenSTA (``scripts/outline_*.tcl``).
It set the strip at 353 rows (95.31 um), the tallest that keeps the die
within 98,500 um2 (98,481 um2), three rows over the 350 that the top's
cells need at the present strip's density. It found two things to change
before the first layout: the input band 24 rows deep, since the return pins
come 0.144 um apart and their registers pack into 20 rows, and the
collector's result byte registers over their tile's pins, since by a fit of
today's slacks the result legs from the far row's west tiles would miss by
about 46 ps. A review of the section, before the first layout, found six
cases (review table, rows 34 to 39), of which the weight span's tracks over
a row-1 tile and the middle cut's M2 count changed figures in the plan.

First layout
^^^^^^^^^^^^

Run top3x4-1 is the first layout of the outline, with the plan's settings
and nothing tuned. It placed 1,728 slice registers (the 96 result byte
registers among them) and 60 spare clusters (1,560 cells, worst register
31.1 um from one) and routed without a violation in 6 min 17 s at 8
threads:

.. code-block:: text

   outline 294.624 334.260 um, 3 rows of 4 tiles from 6.912 95.310 on a pitch of 72.576 82.620 um
   back-row drivers: 1636 made stronger, 0 buffered, 292 kept
   worst slack max func SS 28.70 u_weight_prefetch.entry[9].data_q[43]$_DFF_P_/D
   worst slack min func FF 7.31 u_weight_prefetch.distribution_data_q[227]$_DFF_P_/SI
   HOLD BUFFERS PASS: 3524 in build/gce_top_3x4/final.v, goal at most 6000 (97341 cells)

Congestion at global route (the flow's global route stage, after its
repairs; usage of the adjusted capacity):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1074980        195057           18.15%             1 /  0 / 42
   M3             1446647        327699           22.65%             0 /  0 /  0
   M4             1071702        341101           31.83%             2 /  0 / 145
   M5              957213        176724           18.46%             0 /  0 /  0
   M6             1756304        318854           18.15%             2 /  0 / 119
   M7             1802973        416351           23.09%             0 /  1 / 86
   Total          8109819       1775786           21.90%             5 /  1 / 392

The 392 tracks over capacity lie on 387 gcell edges that all have free
tracks, and detailed routing ended with none. M7 over rows 1 and 2, where
the plan counted at most 71% of the adjusted tracks over a tile, stays at
23% on the whole layer. The picture (``runs/images/gce_top_3x4_routed.png``)
shows the buses of rows 2 and 3 over rows 1 and 2 on M7 and the strip
along the south edge; row 3 carries no top wire.

Sign-off in the checkout
------------------------

The release run of release 2.0 has not been made. Sign-off without the
release bars, in the checkout, on the layouts above:

.. code-block:: text

   so-tile-1   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   so-top-w2   SIGNOFF PASS gce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   so-3x4-1    SIGNOFF FAIL gce_top_3x4 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
               fail gce_tile: no run of its own has judged this GDS; see 'signoff help levels'
   so-tile-2   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   so-3x4-2    SIGNOFF PASS gce_top_3x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

So-3x4-1 failed the levels check because the tile's stages had run again
after the shared scripts changed, and make wrote the tile's GDS again from
the same DEF with a new timestamp inside, which no run of the tile had
judged. Its power (20.98 mW) left out the tiles for the same reason. The
GDS is now written without timestamps (two writes of the tile's GDS give
the same sum), and after the tile's run on it (so-tile-2) the same layout
passed, with each tile counted at 2.247 mW (47.95 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Two rows of six (so-top-w2)
     - Three rows of four (so-3x4-2)
   * - setup at SS, hold
     - +30.7 ps, +7.1 ps
     - +28.9 ps, +7.2 ps
   * - power at TT on the workload, with the tiles
     - 47.52 mW
     - 47.95 mW
   * - idle, sustained layer (goals 25 and 221.8 mW)
     - 16.98 mW, 211.7 mW
     - 16.66 mW, 214.7 mW
   * - static drop, VDD
     - 1.06%
     - 0.94%
   * - worst slew
     - 117.5 ps
     - 153.5 ps
   * - die area
     - 96,654 um2
     - 98,481 um2
   * - coverage, mutants
     - 99.8/99.5%, 100/100%
     - 99.8/99.5%, 100/100%

``make checks`` on the same layouts passed 23 of 24. The hand-off check of
the new outline failed on its own script, which compared the Liberty
cell's name with the level's instead of the module's; mended, it passed,
and its fault (an abstract without ``act_ret_data[5]``) fails as it must.
The new faults of the second outline were each seen to fail the check:
a rotated tile, a moved return pin and tiles 2 and 5 swapped (floorplan),
a scan enable tied low in chain 1 (scan shift), a delayed operand
register (latency), a shortened clock (flat timing), a moved slice
register and an all-SLVT copy.

Not run: the release bars, ``make records`` on a clean checkout, the
faults of the two-rows-of-six checks on the new layouts (the floorplan's
were run on top-w1 and failed as they must; the other scripts changed only
in how they find the arrangement), and ``make check-faults`` as a whole.
All of these ran later: the release bars as rel-2.0-tile, rel-2.0-top and
rel-2.0-3x4, ``make records`` as records-2.0, and every fault, those of the
two-rows-of-six checks included, as faults-2.0 (section "Every own check
on its bad input").

Hand-off views: scan arcs and the slice script
----------------------------------------------

Two items of the hand-off failed as an integrator would use them. The
views stage wrote each model from the functional constraints with the
driving cells and the case analysis on ``scan_en`` taken out, but the
top's functional constraints also hold ``set_false_path -from [get_ports
scan_in*]`` (true there, since no scan flop takes its scan input in that
mode), and the model writer builds an input's setup and hold arcs from the
arrivals that it seeds at that input. So the SS, TT and FF models of both
outlines gave ``scan_in[0]`` to ``scan_in[59]`` a capacitance and no
timing. The ``scan_out`` arcs survived, since a ``-to`` exception stops no
arrival. The tile's constraints hold no such false path, and its models
were sound. The second item was the slice script, which read ``LANES``
from the RTL package, and the new outline's settings, which read the
settings of two rows of six by their path in the repository, so neither
ran from the hand-off folder.

The views stage now also drops the false paths on the scan ports, the
slice script counts the lanes from the tile's ``op_valid`` bits in the
database, and the new outline's settings read the others from their own
folder. The hand-off check requires setup and hold on every ``scan_in``
and a clock-to-output arc on every ``scan_out``, against the clock of its
chain (``cfg_clk`` for chain 0 of the top, ``clk`` for the rest), in each
model, and runs the handed-off slice script in its folder on the routed
database against the repository's. The new check was run on the views of
the layouts below, written once by the old stage and once by the new:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``gce_tile``
     - scan arcs on all 8 scan ports at each corner; slice script:
       ``couldn't open "rtl/gce_pkg.sv"``
     - ``HANDOFF PASS``, 4,112 sites equal
   * - ``gce_top``
     - ``scan_in[0]`` to ``[59]`` without setup and hold at SS, TT and FF
       (360 faults); slice script: ``couldn't open "rtl/gce_pkg.sv"``
     - ``HANDOFF PASS``, 1,632 sites equal
   * - ``gce_top_3x4``
     - the same 360 faults; slice script: ``couldn't read file
       "flow/gce_top.settings.tcl"``
     - ``HANDOFF PASS``, 1,728 sites equal

Only the tops' models changed. The tile's models, every abstract, netlist,
GDS, SDC and pin list of the hand-off stayed byte for byte, and the
layouts are those of top-w2 and top3x4-1 (flow figures +29.26/+7.27 ps and
+28.70/+7.31 ps again; the tile's DEF ``2e23e5f9...``). Besides
``scan_in``, the top's models leave ``rst_n`` and ``cfg_rst_n`` with a
setup arc alone (their hold is false in both modes) and
``reg_wdata[31:20]``, which no register takes, without an arc; the
integration notes say so. The new faults each fail the check: an SS model
without the setup arc of ``scan_in[1]``, settings whose input band starts
ten rows higher (sites differ), and the new outline's folder without the
settings of two rows of six.

Sign-off was run again on these layouts, in the checkout without the
release bars, with the idle and sustained-layer power and ``make checks``:

.. code-block:: text

   so-tile-3   SIGNOFF PASS gce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   so-top-w3   SIGNOFF PASS gce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   so-3x4-3    SIGNOFF PASS gce_top_3x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   idle        gce_top 16.98 mW, gce_top_3x4 16.66 mW (goals PASS)
   layer       gce_top 211.7 mW, gce_top_3x4 214.7 mW (goals PASS)
   make checks 24 passed, 0 failed

Setup, hold and power repeat so-tile-2, so-top-w2 and so-3x4-2 (+17.7 and
+10.1 ps, 2.247 mW; +30.7 and +7.1 ps, 47.52 mW; +28.9 and +7.2 ps,
47.95 mW). The new outline's drop reads 0.95% at VDD and 0.79% at VSS
with the tiles' power; the table above gives 0.94%, the figure of
so-3x4-1, whose power left out the tiles. The record runs wrote the same
figures into ``runs/signoff.csv``. These layouts were built at seven
threads; the tile's DEF is ``2e23e5f9...``, the top's ``a39738e8...`` and
the new outline's ``d7891a90...``. A dry run of CI on a clean clone of
28a06fe built them at eight threads to the same DEFs, and its hand-off
equals this one byte for byte (39 steps passed, 2,065 s).

With the release bars, on the clean clone of 28a06fe that the CI dry run
had built, the sign-off command compared these runs' recorded figures:

.. code-block:: text

   rel-2.0-tile  SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   rel-2.0-top   SIGNOFF PASS gce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   rel-2.0-3x4   SIGNOFF PASS gce_top_3x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make records THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of c4229ae (run
records-2.0, 141 minutes) built the same three DEFs and their hand-off,
ran each level's recorded checks and the tile's whole sign-off, and
rewrote ``runs/signoff.csv`` byte for byte as committed:

.. code-block:: text

   SIGNOFF PARTIAL gce_tile (not signed off): 8 passed; not applicable: record; not run: ...
   SIGNOFF PASS gce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL gce_top (not signed off): 8 passed; not applicable: record; not run: ...
   SIGNOFF PARTIAL gce_top_3x4 (not signed off): 8 passed; not applicable: record; not run: ...
   RECORDS DONE: runs/signoff.csv holds the figures of build/signoff/records

(PARTIAL is the sign-off command's word for a run limited by ``--only``.)
Both halves of the release target have now run on clean clones:
``make records`` as records-2.0 and the release bars as rel-2.0-tile,
rel-2.0-top and rel-2.0-3x4. Not run: the two as one run, with ``make
signoff SIGNOFF_FLAGS=--release`` going on to the idle and layer power and
the own checks, which ran in the checkout.

Every own check on its bad input
--------------------------------

``make check-faults CHECK_THREADS=8`` ran in the checkout at 858e714 on the
same layouts (DEFs ``2e23e5f9...``, ``a39738e8...``, ``d7891a90...``),
after ``make top top3x4 handoff`` had found them up to date, in 66 minutes
(run faults-2.0). Each of the 24 checks of ``make checks`` was fed its bad
input and failed as it must; a line of each, cut short:

.. code-block:: text

   PASS check-scan-fault          SCAN SHIFT FAIL: 1 of 4 chains
   PASS check-reset-fault         RESET CHECK FAIL: 443 unknown or high control outputs
   PASS check-flat-fault          FLAT TIMING FAIL (func SS): negative slack
   PASS check-latency-fault       LATENCY FAIL: 1 operand register bits over 5 stages or not reached
   PASS check-floorplan-fault     FLOORPLAN FAIL: gce_top, 1 faults; ... gce_top, 2 faults; ... gce_tile, 1 faults
   PASS check-handoff-fault       HANDOFF FAIL: LEF lacks port act_ret_data[5] of the netlist; ...
   PASS tile-slice-check-fault    SLICE CHECK FAIL: 1 of 4112 registers unplaced or off their sites
   PASS top-slice-check-fault     SLICE CHECK FAIL: 1 of 1632 registers unplaced or off their sites
   PASS tile-vt-check-final-fault VT SHARE FAIL: SLVT 17758 of 17758 cells, 100.0% (limit 28%)
   PASS top-vt-check-final-fault  VT SHARE FAIL: SLVT 99840 of 99840 cells, 100.0% (limit 28%)
   PASS check-eq-fault            EQUIV FAIL (gce_tile): eqcheck exit 1 (0 equivalent, 1 not, 2 no answer)
   PASS check-remaining-mutants-fault REMAINING MUTANTS FAIL
   PASS check-dropped-mutants-fault DROPPED MUTANTS FAIL
   PASS check-gating-fault        GATING FAULTS PASS: the checks catch 33 of 33 faults
   PASS check-result-pins-fault   RESULT PINS FAULT PASS: the assertions fail in 12 runs, the plain bench passes on the fault
   PASS check-hold-buffers-fault  HOLD BUFFERS FAIL: 1555 in ..., goal at most 1554 (18909 cells)
   PASS check-spares-fault        SPARES FAIL: gce_tile, 2 failures; SPARES FAIL: 3153 registers lie further than 20 um from a cluster; ...
   PASS check-scan-3x4-fault      SCAN SHIFT FAIL: 1 of 60 chains
   PASS check-flat-3x4-fault      FLAT TIMING FAIL (func SS): negative slack
   PASS check-latency-3x4-fault   LATENCY FAIL: 1 operand register bits over 5 stages or not reached
   PASS check-floorplan-3x4-fault FLOORPLAN FAIL: gce_top_3x4, 1 faults; ... 2 faults; ... 4 faults
   PASS check-handoff-3x4-fault   HANDOFF FAIL: ...; slice script in the hand-off folder: couldn't read file "./gce_top.settings.tcl"
   PASS top3x4-slice-check-fault  SLICE CHECK FAIL: 1 of 1728 registers unplaced or off their sites
   PASS top3x4-vt-check-final-fault VT SHARE FAIL: SLVT 97341 of 97341 cells, 100.0% (limit 28%)
   24 passed, 0 failed
