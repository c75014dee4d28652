--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -253,6 +253,9 @@
      - RO
      - 0
      - [0] ``BUSY``: a layer runs. [1] ``DONE``: the last layer has finished. ``START`` clears ``DONE``.
+       [2] ``DROPPED``: a write has been ignored because ``BUSY`` was set,
+       since the last ``START`` or reset (release 1.4.1; release 1.4 and
+       earlier read 0 here). See "Dropped writes".
    * - 0x000C
      - ``CONFIG``
      - RW
@@ -323,11 +326,14 @@
 ^^^^^^^^^^^^^^^^^^
 
 * A write to any register but ``CTRL`` while ``BUSY`` is set is acknowledged
-  and has no effect. The layer that runs keeps the settings that it started
-  with.
-* A write of ``START`` while ``BUSY`` is set is acknowledged and has no effect.
+  and has no effect other than setting ``DROPPED``. The layer that runs
+  keeps the settings that it started with.
+* A write to ``CTRL`` while ``BUSY`` is set, with ``START`` at 1 or at 0, is
+  acknowledged and has no effect other than setting ``DROPPED``.
+* A write in the cycle where a layer finishes is dropped, because ``BUSY``
+  still reads 1 in that cycle (section "Dropped writes").
 * A read of ``STATUS`` in the cycle where a layer finishes returns either the
-  old or the new value, never a mix of the two bits.
+  old or the new value, never a mix of its three bits.
 * The register port and the datapath share no resource that one can take from
   the other: a register access never stalls a layer, and a layer never delays
   an access.
@@ -335,10 +341,10 @@
 Layer start and finish
 ^^^^^^^^^^^^^^^^^^^^^^
 
-``START`` sets ``BUSY`` and clears ``DONE``. The engine then raises
-``wgt_ready`` and begins to read. When the last result of the layer has been
-written (its transfer on ``res_`` has happened), ``BUSY`` falls and ``DONE``
-rises together.
+``START`` sets ``BUSY`` and clears ``DONE`` and ``DROPPED``. The engine
+then raises ``wgt_ready`` and begins to read. When the last result of the
+layer has been written (its transfer on ``res_`` has happened), ``BUSY``
+falls and ``DONE`` rises together.
 
 Remaining writes
 ^^^^^^^^^^^^^^^^
@@ -381,9 +387,81 @@
   (section "Resets") returns undefined data, in practice the previous read's.
   For ``REMAINING`` that can be a non-zero count of a layer that ``rst_n``
   has abandoned, so software reads again after either reset.
-* A write to ``REMAINING`` is acknowledged and has no effect, also while
-  ``BUSY`` is set. A ``START`` while ``BUSY`` is set has no effect, so it
-  neither reloads nor stops the count.
+* A write to ``REMAINING`` is acknowledged and leaves the count as it is,
+  also while ``BUSY`` is set. A ``START`` while ``BUSY`` is set is dropped,
+  so it neither reloads nor stops the count.
+
+Dropped writes
+^^^^^^^^^^^^^^
+
+``DROPPED`` (release 1.4.1) tells software that a write made while
+``BUSY`` was set has been ignored. A processor that writes the next layer's
+settings without first polling ``BUSY`` can check it after the layer, and
+repeat those writes. It is held in the core domain beside ``BUSY`` and
+``DONE``.
+
+The core domain performs each access in one ``clk`` cycle, and a write takes
+effect at the edge that ends that cycle. ``BUSY`` below is the value that a
+read of ``STATUS`` performed in that same cycle would return. A read and a
+write take the same path through the register port, so a request that
+rises at the same ``cfg_clk`` edge relative to ``clk`` is performed after
+the same number of ``clk`` edges, whichever it is.
+
+* A write performed in a cycle in which ``BUSY`` reads 1 is dropped. It
+  changes no register but ``DROPPED``, which is 1 from the edge that ends
+  the cycle. Every address counts, including ``CTRL`` with ``START`` at 1
+  or 0, the read-only registers, ``BIAS``, ``SCALE``, ``SHIFT`` and
+  addresses that the register map does not name.
+* A ``START`` performed in a cycle in which ``BUSY`` reads 0 is taken, and
+  ``DROPPED`` is 0 from the edge that ends the cycle. This holds also for a
+  start that finishes at once (W, H or D equal to 0, or a volume over
+  2^20 voxels).
+* ``rst_n`` clears ``DROPPED`` at the edge where the core domain enters
+  reset. Its reset value is 0.
+* Nothing else changes it. Reads leave it as it is, and so does a write
+  performed while ``BUSY`` reads 0 that is not a ``START``, for example a
+  ``CTRL`` write with ``START`` = 0 while the engine is idle.
+
+The edge cases follow from these rules:
+
+* ``BUSY`` rises at the edge that ends the ``START`` write's cycle, and
+  ``DROPPED`` falls at that same edge. No other access can be performed in
+  that cycle, since the core domain performs one access at a time. The next
+  access can be performed no sooner than 45 cycles later (section
+  "Remaining writes"). If ``BUSY`` still reads 1 then, a write is dropped.
+* ``BUSY`` falls and ``DONE`` rises at the edge after the layer's last
+  transfer on ``res_``. A write performed in the cycle that ends at that
+  edge still sees ``BUSY`` at 1, so it is dropped and sets ``DROPPED``. The
+  same write performed one cycle later is taken. After such a dropped
+  write, ``STATUS`` reads 0x6 (``DONE`` and ``DROPPED``) until the next
+  ``START``.
+* A ``START`` while ``BUSY`` is set is dropped like any other write. It sets
+  ``DROPPED`` rather than clearing it, and the running layer goes on.
+* A start with W, H or D equal to 0 clears ``DROPPED`` and sets ``DONE``
+  at the same edge, and ``BUSY`` never rises. ``STATUS`` then reads 0x2.
+* ``rst_n`` alone in mid-layer abandons the layer, and ``DROPPED`` reads 0
+  from the edge where the core domain enters reset. An access that the
+  reset cut short and that is acknowledged without effect (section
+  "Resets") is not performed, so it does not set ``DROPPED``. ``BUSY`` is 0
+  after the reset in any case, so no write is dropped until the next
+  ``START`` has been taken.
+* ``cfg_rst_n`` alone does not reach the core domain, so ``DROPPED`` keeps
+  its value and the layer runs on. A write that the core domain had already
+  taken is performed, and sets ``DROPPED`` if ``BUSY`` reads 1. A write
+  that it had not taken, and a request that is acknowledged without effect
+  after the release, are not performed and leave ``DROPPED`` as it was.
+* A read of ``STATUS`` takes all three bits from the same ``clk`` cycle,
+  the one in which the core domain performs the read, and holds them while
+  the acknowledge crosses to ``cfg_clk``. A read performed in the cycle
+  that ends at the edge where ``BUSY`` falls returns ``BUSY`` = 1 and
+  ``DONE`` = 0, and one performed a cycle later returns ``BUSY`` = 0 and
+  ``DONE`` = 1, never a mix of the two. ``DROPPED`` changes only at the
+  edge of a write or at reset, so the value read includes every write
+  performed before the read.
+* A write to ``STATUS`` has no effect on its bits, whatever its data. While
+  ``BUSY`` reads 1 it is dropped like any other write and sets ``DROPPED``.
+  Writing 0 never clears ``DROPPED``, which only a taken ``START`` and
+  ``rst_n`` do.
 
 Resets
 ------
