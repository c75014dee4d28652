Top: routing over the tiles, shift-mode hold and the supply grid
================================================================

The top places the routed tile's abstract twelve times and times it by the
tile's own SS, TT and FF views, each written in a session of its own from an
SDC without a driving cell. The tree builder takes the tiles' clock pin
latency from those views (about 170 ps at SS), so the top's registers come
out near the tiles' internal ones: the tree reaches the tile pins at 235 to
250 ps and the top's registers at 270 to 455 ps. The tiles' abstracts block
M1 to M5, so the back row's buses run over the front row on M7 with M6 for
jogs and drop to the pins in the channel between the rows.

Shift-mode hold
---------------

The first sign-off of slack on the routed top (top-5) met setup but missed
hold in the shift mode:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail hold/shift/FF: -0.008729 ns (at least 0), scan_in[1] to
              u_xbar.bank[0].lane[0].octet[0].data_q[0]$_DFFE_PP_/SI

The flow read only the functional constraints, in which scan_en is 0 and the
scan ports are false paths, so no scan path was ever repaired. From the
clock tree on, every stage now loads the shift mode as a second timing mode
with its own SS and FF scenes. The next detailed route left one chain hop in
the crossbar's column registers at -3.2 ps at FF, where 31 ps of clock skew
lies between two branches. The ECO round on the filled database (repair on
extracted wires, placement of the new cells only and a reroute of the nets
that they touch) took it to +10.4 ps, and sign-off then passed slack with
setup +0.2 ps and hold +10.2 ps.

Supply grid
-----------

With the bumps as sources, the flow's own drop estimate at SS, on the top's
own current, was 8% on the first grid: the strip's rails reached M8 only
through M5 straps every 10.8 um, and the mesh had 1.6 um straps every
25 um. The strip's M5 straps now stand every 2.7 um and the mesh straps are
2 um wide (the rules' widest) and twice as dense, which also puts twice as
many stacked vias onto the tiles' M5 straps.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop at SS (mV)
     - Average drop (mV)
   * - M5 every 10.8 um, mesh 1.6 um every 25 um
     - 50.9
     - 11.1
   * - mesh 2.0 um every 12.5 um
     - 24.4
     - 3.8
   * - and M5 every 2.7 um in the strip
     - 6.7
     - 0.9

Global routing had 3,794 tracks over the derated capacity after the denser
grid (438 before), all with free tracks left, and detailed routing stayed
clean. The sign-off's drop check reads the bump points that
``scripts/bump_sources.tcl`` writes from the routed top into
``signoff/gce_top.power.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ps)
     - Flow hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - top-5
     - +11.3
     - +8.2
     - +13.7
     - -8.7 (shift)
   * - top-6
     - +2.4
     - +10.4
     - +0.2
     - +10.2
   * - top-7
     - +10.7
     - +11.7
     -
     -

.. image:: images/gce_top_routed.png
