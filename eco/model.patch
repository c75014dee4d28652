--- a/model/gce_model.py
+++ b/model/gce_model.py
@@ -1,4 +1,4 @@
-"""Bit-exact reference model of one Manduria-GCE layer."""
+"""Bit-exact reference model of one Manduria-GCE layer, and the register map that runs it."""
 
 from dataclasses import dataclass, field
 
@@ -18,6 +18,27 @@
 REMAINING_ADDRESS = 0x0024
 REMAINING_BITS = 21
 
+# Register map
+REG_ID = 0x0000
+REG_CTRL = 0x0004
+REG_STATUS = 0x0008
+REG_CONFIG = 0x000C
+REG_SHAPE_X = 0x0010
+REG_SHAPE_Y = 0x0014
+REG_SHAPE_Z = 0x0018
+REG_IN_BASE = 0x001C
+REG_OUT_BASE = 0x0020
+REG_SHUFFLE = 0x0100
+REG_BIAS = 0x0200
+REG_SCALE = 0x0300
+REG_SHIFT = 0x0400
+BUSY = 1
+DONE = 2
+DROPPED = 4
+SETTING_BITS = {REG_CONFIG: 1, REG_SHAPE_X: 10, REG_SHAPE_Y: 10, REG_SHAPE_Z: 10, REG_IN_BASE: 20, REG_OUT_BASE: 20}
+SETTING_RESET = {REG_CONFIG: 0, REG_SHAPE_X: 1, REG_SHAPE_Y: 1, REG_SHAPE_Z: 1, REG_IN_BASE: 0, REG_OUT_BASE: 0}
+PARAMETER_BITS = {REG_BIAS: BIAS_BITS, REG_SCALE: 16, REG_SHIFT: 5}
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -220,3 +241,104 @@
         writes += [(0x0300 + 4 * c, self.scale[c]) for c in range(CHANNELS)]
         writes += [(0x0400 + 4 * c, self.shift[c]) for c in range(CHANNELS)]
         return writes
+
+
+class Registers:
+    """The register map as the core domain performs accesses, one at a time.
+
+    finish() stands for the edge after the layer's last result write, where BUSY falls. An access made after
+    result_written() of the last result and before finish() is one performed in the cycle that ends at that edge,
+    so it still sees BUSY.
+    """
+
+    def __init__(self, lanes=LANES):
+        self.lanes = lanes
+        # No reset value: None until written
+        self.parameters = {page: [None] * CHANNELS for page in PARAMETER_BITS}
+        self.reset()
+
+    def reset(self):
+        """rst_n: every register with a reset value returns to it, and a running layer is abandoned."""
+        self.settings = dict(SETTING_RESET)
+        self.shuffle = list(range(CHANNELS))
+        self.busy = False
+        self.done = False
+        self.dropped = False
+        self.writes_left = 0
+
+    @property
+    def status(self):
+        return BUSY * self.busy | DONE * self.done | DROPPED * self.dropped
+
+    @property
+    def shape(self):
+        return tuple(self.settings[address] for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z))
+
+    @staticmethod
+    def entry(address, page):
+        """Channel or operand of an address in a 48-entry page, or None."""
+        if address & 3 or address >> 8 != page >> 8 or (address & 0xFF) >> 2 >= CHANNELS:
+            return None
+        return (address & 0xFF) >> 2
+
+    def read(self, address):
+        if address == REG_ID:
+            return 0x474345 << 8 | self.lanes
+        if address == REG_STATUS:
+            return self.status
+        if address == REMAINING_ADDRESS:
+            return self.writes_left
+        if address in self.settings:
+            return self.settings[address]
+        if self.entry(address, REG_SHUFFLE) is not None:
+            return self.shuffle[self.entry(address, REG_SHUFFLE)]
+        return 0
+
+    def write(self, address, value):
+        """Performs a write; returns False for one dropped because BUSY reads 1, which sets DROPPED."""
+        if self.busy:
+            self.dropped = True
+            return False
+        if address == REG_CTRL:
+            if value & 1:
+                self.start()
+        elif address in self.settings:
+            self.settings[address] = value & ((1 << SETTING_BITS[address]) - 1)
+        elif self.entry(address, REG_SHUFFLE) is not None:
+            self.shuffle[self.entry(address, REG_SHUFFLE)] = value & 0x3F
+        else:
+            for page, bits in PARAMETER_BITS.items():
+                if self.entry(address, page) is not None:
+                    self.parameters[page][self.entry(address, page)] = value & ((1 << bits) - 1)
+        return True
+
+    def start(self):
+        """A START taken while idle clears DONE and DROPPED. A zero dimension or a volume over 2^20 voxels finishes
+        at once with DONE set."""
+        width, height, depth = self.shape
+        voxels = width * height * depth
+        self.dropped = False
+        if 0 < voxels <= MAX_VOXELS:
+            self.busy = True
+            self.done = False
+            self.writes_left = voxels
+        else:
+            self.busy = False
+            self.done = True
+            self.writes_left = 0
+
+    def result_written(self):
+        if not self.busy or self.writes_left == 0:
+            raise ValueError("a result write with no result to come")
+        self.writes_left -= 1
+
+    def finish(self):
+        """The edge after the layer's last result write: BUSY falls and DONE rises."""
+        if not self.busy or self.writes_left:
+            raise ValueError("the layer has results to come")
+        self.busy = False
+        self.done = True
+
+    def configure(self, layer):
+        """Writes of the layer's settings, each taken or dropped as it would be."""
+        return [self.write(address, value) for address, value in layer.register_writes()]
--- a/model/test_gce_model.py
+++ b/model/test_gce_model.py
@@ -4,8 +4,10 @@
 
 import pytest
 
-from gce_model import (CHANNELS, MAX_VOXELS, REMAINING_BITS, Layer, TAPS, TILES, pack_voxel, requantize,
-                       source_byte, tap_offset, unpack_voxel)
+from gce_model import (BUSY, CHANNELS, DONE, DROPPED, MAX_VOXELS, REG_BIAS, REG_CONFIG, REG_CTRL, REG_ID,
+                       REG_IN_BASE, REG_OUT_BASE, REG_SCALE, REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z, REG_SHIFT,
+                       REG_SHUFFLE, REG_STATUS, REMAINING_ADDRESS, REMAINING_BITS, Layer, Registers, TAPS, TILES,
+                       pack_voxel, requantize, source_byte, tap_offset, unpack_voxel)
 
 
 def zero_weights():
@@ -205,3 +207,215 @@
     counts = [Layer(615, 155, 11).remaining(0), Layer(512, 512, 4).remaining(0)]
     assert counts[0] | counts[1] == (1 << REMAINING_BITS) - 1
     assert all(count < 1 << REMAINING_BITS for count in counts)
+
+
+# Dropped writes
+ID_VALUE = 0x47434502
+
+
+def held_layer(registers=None):
+    """A one-voxel layer that runs, its result not yet written."""
+    registers = registers or Registers()
+    assert registers.write(REG_CTRL, 1)
+    assert registers.status == BUSY
+    return registers
+
+
+def dropped_layer():
+    """Idle after a layer that dropped one write: DONE and DROPPED."""
+    registers = held_layer()
+    assert not registers.write(REMAINING_ADDRESS, 0)
+    registers.result_written()
+    registers.finish()
+    assert registers.status == DONE | DROPPED
+    return registers
+
+
+def test_reset_values():
+    registers = Registers()
+    assert registers.status == 0
+    assert registers.read(REG_ID) == ID_VALUE
+    assert [registers.read(address) for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z)] == [1, 1, 1]
+    assert registers.read(REG_SHUFFLE + 4 * 47) == 47
+
+
+def test_idle_writes_leave_dropped_clear():
+    registers = Registers()
+    for address, value in IDLE_WRITES:
+        assert registers.write(address, value)
+    assert registers.status == 0
+    assert registers.read(REG_ID) == ID_VALUE
+
+
+# The writes while BUSY of the bench's dropped run, in its order; True where the write follows START at once
+BUSY_WRITES = [
+    (REG_CONFIG, 1, False), (REG_SHAPE_X, 3, False), (REG_SHAPE_Y, 7, False), (REG_SHAPE_Z, 0, False),
+    (REG_IN_BASE, 0xEDCBA, True), (REG_OUT_BASE, 0x12345, False), (REG_CTRL, 1, True), (REG_CTRL, 1, False),
+    (REG_CTRL, 0xFFFFFFFE, False), (REG_ID, 0, False), (REG_STATUS, 0, False), (REMAINING_ADDRESS, 0xFFFFFFFF, False),
+    (REG_SHUFFLE + 12, 0x3C, False), (REG_BIAS + 20, 0xFFFFF, True), (REG_SCALE + 20, 0xFFFF, False),
+    (REG_SHIFT + 20, 0x1F, False), (0x0028, 0xFFFFFFFF, False), (0x00FC, 0xFFFFFFFF, False),
+    (0x000A, 0xFFFFFFFF, False), (0x0500, 0xFFFFFFFF, False), (0x8100, 0xFFFFFFFF, True),
+    (0xFFFC, 0xFFFFFFFF, False),
+]
+IDLE_WRITES = [(REG_CTRL, 0xFFFFFFFE), (REG_STATUS, 0xFFFFFFFF), (REG_ID, 0), (REMAINING_ADDRESS, 0xFFFFFFFF),
+               (0x8100, 0xFFFFFFFF), (REG_SHUFFLE + 4, 1)]
+NO_LAYER_SHAPES = [(0, 1, 1), (1, 0, 1), (1, 1, 0), (1023, 1023, 2)]
+
+
+@pytest.mark.parametrize("address, value, _", BUSY_WRITES)
+def test_write_while_busy_sets_dropped(address, value, _):
+    registers = Registers()
+    registers.write(REG_BIAS + 20, 0x00077)
+    before = {where: registers.read(where) for where in range(0, 0x500, 4)}
+    held_layer(registers)
+    assert not registers.write(address, value)
+    assert registers.status == BUSY | DROPPED
+    assert {where: registers.read(where) for where in range(0, 0x500, 4)} == {**before, REG_STATUS: BUSY | DROPPED,
+                                                                             REMAINING_ADDRESS: 1}
+    assert registers.parameters[REG_BIAS][5] == 0x00077
+    registers.result_written()
+    registers.finish()
+    assert registers.status == DONE | DROPPED
+    assert registers.write(REG_CTRL, 1)
+    assert registers.status == BUSY
+
+
+def test_start_while_busy_leaves_the_layer():
+    registers = Registers()
+    registers.write(REG_SHAPE_X, 4)
+    held_layer(registers)
+    registers.result_written()
+    assert not registers.write(REG_CTRL, 1)
+    assert registers.status == BUSY | DROPPED
+    assert registers.read(REMAINING_ADDRESS) == 3
+
+
+def test_idle_accesses_keep_dropped():
+    registers = dropped_layer()
+    registers.read(REG_STATUS)
+    for address, value in [(REG_CTRL, 0), (REG_STATUS, 0), (REG_CONFIG, 0), (0x0028, 0)]:
+        assert registers.write(address, value)
+        assert registers.status == DONE | DROPPED
+
+
+@pytest.mark.parametrize("shape", NO_LAYER_SHAPES)
+def test_start_without_layer_clears_dropped(shape):
+    registers = dropped_layer()
+    for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), shape):
+        assert registers.write(address, size)
+    assert registers.status == DONE | DROPPED
+    assert registers.write(REG_CTRL, 1)
+    assert registers.status == DONE
+    assert registers.write(REG_IN_BASE, 0xABCDE)
+    assert registers.read(REG_IN_BASE) == 0xABCDE
+    assert registers.status == DONE
+
+
+def test_largest_volume_runs():
+    registers = Registers()
+    for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), (512, 512, 4)):
+        registers.write(address, size)
+    held_layer(registers)
+    assert registers.read(REMAINING_ADDRESS) == MAX_VOXELS
+
+
+def test_write_in_the_finishing_cycle_is_dropped():
+    registers = held_layer()
+    registers.result_written()
+    assert not registers.write(REG_SHAPE_X, 0x155)
+    registers.finish()
+    assert registers.status == DONE | DROPPED
+    assert registers.read(REG_SHAPE_X) == 1
+
+
+def test_write_a_cycle_after_the_finish_is_taken():
+    registers = held_layer()
+    registers.result_written()
+    registers.finish()
+    assert registers.write(REG_SHAPE_X, 0x155)
+    assert registers.status == DONE
+    assert registers.read(REG_SHAPE_X) == 0x155
+
+
+def test_status_read_at_the_finish():
+    registers = held_layer()
+    assert not registers.write(REMAINING_ADDRESS, 0)
+    registers.result_written()
+    assert registers.read(REG_STATUS) == BUSY | DROPPED
+    registers.finish()
+    assert registers.read(REG_STATUS) == DONE | DROPPED
+
+
+def test_core_reset_clears_dropped():
+    registers = held_layer()
+    registers.write(REG_SHAPE_X, 2)
+    assert registers.status == BUSY | DROPPED
+    registers.reset()
+    assert registers.status == 0
+    assert registers.write(REG_SHAPE_X, 2)
+    assert registers.status == 0
+    assert registers.read(REG_SHAPE_X) == 2
+
+
+def test_reset_keeps_channel_parameters():
+    registers = Registers()
+    registers.write(REG_SCALE + 8, 0x1234)
+    registers.reset()
+    assert registers.parameters[REG_SCALE][2] == 0x1234
+
+
+def test_status_neighbours_while_dropped():
+    # The bench's neighbours of STATUS after rst_n, read with DROPPED set
+    registers = held_layer()
+    registers.write(REMAINING_ADDRESS, 0)
+    expected = {REG_ID: ID_VALUE, REG_SHAPE_Z: 1, REG_SHUFFLE + 8: 2}
+    for bit in range(16):
+        address = REG_STATUS ^ 1 << bit
+        assert registers.read(address) == expected.get(address, 0)
+    assert registers.read(REG_STATUS) == BUSY | DROPPED
+
+
+def test_configure_runs_the_layer():
+    layer = Layer(3, 2, 2, relu=True, in_base=0x12345, out_base=0xFFFFF)
+    registers = Registers()
+    assert all(registers.configure(layer))
+    assert registers.write(REG_CTRL, 1)
+    assert registers.read(REMAINING_ADDRESS) == layer.remaining(0)
+    assert registers.read(REG_OUT_BASE) == 0xFFFFF
+    assert not any(registers.configure(Layer(1, 1, 1)))
+    assert registers.read(REG_SHAPE_X) == 3
+    assert registers.status == BUSY | DROPPED
+
+
+def test_bench_dropped_run():
+    """The STATUS values that the bench's dropped run expects, up to its accesses at the end of a layer."""
+    registers = Registers()
+    for address, value in IDLE_WRITES:
+        registers.write(address, value)
+    assert registers.status == 0
+    for address, value, right_after_start in BUSY_WRITES:
+        assert registers.write(REG_CTRL, 1)
+        if not right_after_start:
+            assert registers.status == BUSY
+        assert not registers.write(address, value)
+        assert registers.status == BUSY | DROPPED
+        registers.result_written()
+        registers.finish()
+        assert registers.status == DONE | DROPPED
+    for address, value in [(REG_CTRL, 0), (REG_STATUS, 0), (REG_CONFIG, 0), (0x0028, 0)]:
+        registers.write(address, value)
+        assert registers.status == DONE | DROPPED
+    for shape in NO_LAYER_SHAPES:
+        for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z):
+            registers.write(address, 1)
+        registers.write(REG_CTRL, 1)
+        assert registers.status == BUSY
+        registers.write(REMAINING_ADDRESS, 0)
+        registers.result_written()
+        registers.finish()
+        for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), shape):
+            registers.write(address, size)
+        assert registers.status == DONE | DROPPED
+        registers.write(REG_CTRL, 1)
+        assert registers.write(REG_IN_BASE, 0x11111)
+        assert registers.status == DONE
