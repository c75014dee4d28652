Release 1.0
===========

Run rel-1 is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
on a clean clone of commit d9e6673. It rebuilt both levels from the RTL to
GDS with their hand-off views, ran the sign-off command with the release
bars on the tile and then the top, and ran the project's own checks. It
took 66 minutes. The layouts came out identical to runs tile-14 and top-15
(same DEF). ``make handoff`` on the same build then had nothing left to do.
The clone had no locked reference beside it, so the lock check was not
applicable there; ``signoff lock`` in the working checkout passed, and CI
runs it on every landing.

Tile
----

.. code-block:: text

   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 24 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  crossings    2 of 2 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 61 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        30 of 30 items passed, 64 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 80 s
   PASS  routing      6 of 6 items passed, 156 s
   PASS  rtl          5 of 5 items passed, 366 s
   PASS  bench        14 of 14 items passed, 435 s
   PASS  coverage     3 of 3 items passed, 452 s
   PASS  exceptions   3 of 3 items passed, 526 s
   PASS  constrained  19 of 19 items passed, 526 s
   PASS  clocks       10 of 10 items passed, 526 s
   PASS  sdc          20 of 20 items passed, 527 s
   PASS  equiv        5 of 5 items passed, 610 s
   PASS  drc          3 of 3 items passed, 637 s
   PASS  power        3 of 3 items passed, 694 s
   PASS  ir           2 of 2 items passed, 721 s
   PASS  gatesim      22 of 22 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 809 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gce_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top
---

.. code-block:: text

   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  bench        15 of 15 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  crossings    8 of 8 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  gatesim      22 of 22 items passed, 620 s
   PASS  placement    4 of 4 items passed, 781 s
   PASS  parasitics   3 of 3 items passed, 862 s
   PASS  electrical   13 of 13 items passed, 862 s
   PASS  slack        36 of 36 items passed, 866 s
   PASS  corners      11 of 11 items passed, 866 s
   PASS  grid         7 of 7 items passed, 891 s
   PASS  power        4 of 4 items passed, 901 s
   PASS  macros       7 of 7 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1557 s
   PASS  exceptions   3 of 3 items passed, 2006 s
   PASS  clocks       16 of 16 items passed, 2006 s
   PASS  constrained  19 of 19 items passed, 2006 s
   PASS  sdc          21 of 21 items passed, 2008 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  routing      6 of 6 items passed, 2516 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Main figures of the top: setup +22.7 ps (func, SS, ``act_ret_valid`` to a
return register), hold +7.8 ps (FF, a crossbar select to a control
register's scan input, func and shift alike), static drop 1.80% of VDD,
worst slew 309.1 ps of 320 (``rebuffer798/A``, a strip net that a hold
buffer drives), 109.1 mW at TT on the workload with the tiles, 104,524
placed cells of its own and 96,654 um2 of die. The mutants bar at a release
counts the design's own bench alone: the tile's is 96.7% (29 of 30, the
requantizer's ``res_valid`` reset surviving, against a bar of 85%), the
top's 100%.

Own checks
----------

.. code-block:: text

   SIGNOFF PASS gce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS check-scan               chains: 4, lengths 1227 1228, 0 synchronizer flops outside; SCAN CHAINS PASS: 4
   PASS check-reset              RESET CHECK PASS: act_req_valid, act_req_lane, wgt_ready, res_valid and reg_ack
   PASS check-flat               func SS setup: worst slack 14.5 ps, total negative 0.0 ps; func SS hold: worst s
   PASS check-latency            tile: 64 operand register bits; 768 operand register bits 4 stages from act_ret_
   PASS check-floorplan          chains: 4, lengths 1227 1228, 0 synchronizer flops outside; SCAN CHAINS PASS: 4
   PASS check-handoff            HANDOFF PASS: gce_top, 1685 ports
   PASS tile-slice-check         SLICE CHECK PASS: 4112 registers on their sites
   PASS top-slice-check          SLICE CHECK PASS: 1632 registers on their sites
   PASS tile-vt-check            VT SHARE PASS: SLVT 1366 of 16661 cells, 8.2% (limit 28%)
   PASS top-vt-check             VT SHARE PASS: SLVT 103 of 80631 cells, 0.1% (limit 28%)
   PASS check-eq                 EQUIV PASS (gce_tile): build/gce_tile/final.v equals the RTL; EQUIV PASS (gce_to
   11 passed, 0 failed

On the routed databases the SLVT share is 11.2% in the tile and 16.0% in
the top (``make tile-vt-check-final top-vt-check-final``); the check in the
list reads the placed databases.

Faults
------

``make check-faults`` on the same build fed each own check its bad input.
Ten checks failed on theirs as they must. The latency check's fault did
not get that far: its script stopped at ODB-0372, since the back row's
input nets are dont_touch since the driver step, and it disconnects a pin
of tile 11. The script now clears dont_touch on that net first, and on
rel-1's build the check then fails on the fault:

.. code-block:: text

   PASS check-scan-fault, check-reset-fault, check-flat-fault, check-floorplan-fault,
        check-handoff-fault, tile-slice-check-fault, top-slice-check-fault,
        tile-vt-check-fault, top-vt-check-fault, check-eq-fault
   FAIL check-latency-fault   [ERROR ODB-0372] Attempt to disconnect iterm tile\[11\].u_tile/op_data[0] of dont_touch net _020444_
   after the fix:
        tile[11].u_tile operand 0.0.0: 6 stages
        LATENCY FAIL: 1 operand register bits over 5 stages or not reached

CI
--

A dry run of ``.ci/run`` on a clean clone of d9e6673, with an empty HOME,
passed 23 steps, failed none, and took 27.5 minutes.
