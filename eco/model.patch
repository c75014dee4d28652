--- a/model/gce_model.py
+++ b/model/gce_model.py
@@ -14,6 +14,9 @@
 ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
 BIAS_BITS = 20
 ACC_BITS = 24
+MAX_VOXELS = 1 << 20
+REMAINING_ADDRESS = 0x0024
+REMAINING_BITS = 21
 
 
 def signed(value, bits):
@@ -114,6 +117,19 @@
     def batch_of(self, index):
         return index // (SLOTS * self.lanes)
 
+    # Result writes still to come
+    @property
+    def starts(self):
+        """Whether START runs the layer: a zero dimension or a volume over 2^20 voxels finishes at once."""
+        return 0 < self.voxels <= MAX_VOXELS
+
+    def remaining(self, writes):
+        """REMAINING after this many result writes of the layer, 0 where the start runs no layer."""
+        limit = self.voxels if self.starts else 0
+        if not 0 <= writes <= limit:
+            raise ValueError(f"{writes} writes in a layer that makes {limit}")
+        return limit - writes
+
     # Buffer contents
     def input_words(self):
         """{address: 384-bit word} of the input volume in bank order."""
--- a/model/test_gce_model.py
+++ b/model/test_gce_model.py
@@ -4,8 +4,8 @@
 
 import pytest
 
-from gce_model import (CHANNELS, Layer, TAPS, TILES, pack_voxel, requantize, source_byte, tap_offset,
-                       unpack_voxel)
+from gce_model import (CHANNELS, MAX_VOXELS, REMAINING_BITS, Layer, TAPS, TILES, pack_voxel, requantize,
+                       source_byte, tap_offset, unpack_voxel)
 
 
 def zero_weights():
@@ -162,3 +162,46 @@
     centre = layer.index(1, 1, 1)
     assert layer.accumulators(centre, layer.input_words())[0] == 2293759
     assert layer.result_channels(centre)[0] == 70
+
+
+# Result writes still to come
+@pytest.mark.parametrize("shape, writes, expected", [
+    ((7, 4, 3), 0, 84),
+    ((7, 4, 3), 19, 65),
+    ((7, 4, 3), 82, 2),
+    ((7, 4, 3), 84, 0),
+    ((4, 3, 2), 0, 24),
+    ((6, 3, 2), 10, 26),
+    ((1, 1, 1), 0, 1),
+    ((615, 155, 11), 0, 0xFFFFF),
+    ((512, 512, 4), 0, 1 << 20),    # the largest volume
+    ((0, 9, 9), 0, 0),
+    ((9, 0, 9), 0, 0),
+    ((9, 9, 0), 0, 0),
+    ((1023, 1023, 2), 0, 0),         # over 2^20 voxels, so no layer runs
+])
+def test_remaining(shape, writes, expected):
+    assert Layer(*shape).remaining(writes) == expected
+
+
+def test_remaining_starts():
+    assert Layer(512, 512, 4).starts
+    assert not Layer(1023, 1023, 1023).starts
+    assert not Layer(1023, 0, 1).starts
+    assert Layer(512, 512, 4).voxels == MAX_VOXELS
+
+
+def test_remaining_rejects_impossible_writes():
+    with pytest.raises(ValueError):
+        Layer(2, 2, 2).remaining(9)
+    with pytest.raises(ValueError):
+        Layer(2, 2, 2).remaining(-1)
+    with pytest.raises(ValueError):
+        Layer(0, 2, 2).remaining(1)
+
+
+def test_remaining_bench_counts_cover_every_bit():
+    # The two largest layers of the bench's run set every count bit between them, and a read of 0 clears them all
+    counts = [Layer(615, 155, 11).remaining(0), Layer(512, 512, 4).remaining(0)]
+    assert counts[0] | counts[1] == (1 << REMAINING_BITS) - 1
+    assert all(count < 1 << REMAINING_BITS for count in counts)
