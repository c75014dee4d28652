"""Bit-exact reference model of one Manduria-GCE layer, and the register map that runs it."""

from dataclasses import dataclass, field

LANES = 2
TILES = 12
CHANNELS = 48
GROUP = 4
SLOTS = 8
TAPS = 27
BEATS_PER_TAP = 6
BANKS = 12
ADDRESS_BITS = 20
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
BIAS_BITS = 20
ACC_BITS = 24
MAX_VOXELS = 1 << 20
REMAINING_ADDRESS = 0x0024
REMAINING_BITS = 21

# Register map
REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_CONFIG = 0x000C
REG_SHAPE_X = 0x0010
REG_SHAPE_Y = 0x0014
REG_SHAPE_Z = 0x0018
REG_IN_BASE = 0x001C
REG_OUT_BASE = 0x0020
REG_SHUFFLE = 0x0100
REG_BIAS = 0x0200
REG_SCALE = 0x0300
REG_SHIFT = 0x0400
BUSY = 1
DONE = 2
DROPPED = 4
SETTING_BITS = {REG_CONFIG: 1, REG_SHAPE_X: 10, REG_SHAPE_Y: 10, REG_SHAPE_Z: 10, REG_IN_BASE: 20, REG_OUT_BASE: 20}
SETTING_RESET = {REG_CONFIG: 0, REG_SHAPE_X: 1, REG_SHAPE_Y: 1, REG_SHAPE_Z: 1, REG_IN_BASE: 0, REG_OUT_BASE: 0}
PARAMETER_BITS = {REG_BIAS: BIAS_BITS, REG_SCALE: 16, REG_SHIFT: 5}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_offset(tap):
    """(dx, dy, dz) of tap k, with k = 9(dz + 1) + 3(dy + 1) + (dx + 1)."""
    return tap % 3 - 1, tap // 3 % 3 - 1, tap // 9 - 1


def requantize(acc, scale, shift, relu):
    """Scale, shift with rounding to nearest (ties away from zero), saturate to INT8, optional ReLU."""
    if not 0 <= scale < 1 << 16 or not 0 <= shift < 32:
        raise ValueError("scale or shift out of range")
    product = acc * scale
    if shift == 0:
        result = product
    else:
        magnitude = (abs(product) + (1 << (shift - 1))) >> shift
        result = -magnitude if product < 0 else magnitude
    result = min(max(result, -128), 127)
    return max(result, 0) if relu else result


# Bank order
def bank(group, column):
    return (group + column) % BANKS


def source_byte(channel, column):
    """Byte of a bank-order voxel at this column that holds the channel."""
    return GROUP * bank(channel // GROUP, column) + channel % GROUP


def pack_voxel(channels, column):
    word = 0
    for channel, value in enumerate(channels):
        word |= (value & 0xFF) << (8 * source_byte(channel, column))
    return word


def unpack_voxel(word, column):
    return [signed(word >> (8 * source_byte(channel, column)), 8) for channel in range(CHANNELS)]


@dataclass
class Layer:
    width: int
    height: int
    depth: int
    in_base: int = 0
    out_base: int = 0
    relu: bool = False
    shuffle: list = field(default_factory=lambda: list(range(CHANNELS)))
    bias: list = field(default_factory=lambda: [0] * CHANNELS)
    scale: list = field(default_factory=lambda: [1] * CHANNELS)
    shift: list = field(default_factory=lambda: [0] * CHANNELS)
    # weights[k][t][j][i]: tap k, tile t, output channel 4t + j, operand i
    weights: list = None
    # inputs[v]: 48 signed channel values of input voxel v
    inputs: list = None
    lanes: int = LANES

    # Shape
    @property
    def voxels(self):
        return self.width * self.height * self.depth

    @property
    def batches(self):
        return -(-self.voxels // (SLOTS * self.lanes))

    def coordinates(self, index):
        return (index % self.width, index // self.width % self.height, index // (self.width * self.height))

    def index(self, x, y, z):
        return x + self.width * (y + self.height * z)

    def inside(self, x, y, z):
        return 0 <= x < self.width and 0 <= y < self.height and 0 <= z < self.depth

    def input_voxel(self, index, tap):
        """Index of the input voxel that output voxel index reads at the tap, or None for padding."""
        x, y, z = self.coordinates(index)
        dx, dy, dz = tap_offset(tap)
        if not self.inside(x + dx, y + dy, z + dz):
            return None
        return self.index(x + dx, y + dy, z + dz)

    def input_address(self, index):
        return (self.in_base + index) & ADDRESS_MASK

    def output_address(self, index):
        return (self.out_base + index) & ADDRESS_MASK

    def batch_of(self, index):
        return index // (SLOTS * self.lanes)

    # Result writes still to come
    @property
    def starts(self):
        """Whether START runs the layer: a zero dimension or a volume over 2^20 voxels finishes at once."""
        return 0 < self.voxels <= MAX_VOXELS

    def remaining(self, writes):
        """REMAINING after this many result writes of the layer, 0 where the start runs no layer."""
        limit = self.voxels if self.starts else 0
        if not 0 <= writes <= limit:
            raise ValueError(f"{writes} writes in a layer that makes {limit}")
        return limit - writes

    # Buffer contents
    def input_words(self):
        """{address: 384-bit word} of the input volume in bank order."""
        return {self.input_address(v): pack_voxel(self.inputs[v], self.coordinates(v)[0]) for v in range(self.voxels)}

    # Weight stream
    def tap_beats(self, tap):
        beats = []
        for beat in range(BEATS_PER_TAP):
            word = 0
            for half in range(2):
                tile = 2 * beat + half
                for j in range(GROUP):
                    for i in range(GROUP):
                        byte = 16 * half + GROUP * j + i
                        word |= (self.weights[tap][tile][j][i] & 0xFF) << (8 * byte)
            beats.append(word)
        return beats

    def batch_beats(self):
        """The 162 beats of one batch; the stream repeats them for every batch."""
        return [beat for tap in range(TAPS) for beat in self.tap_beats(tap)]

    def weight_stream(self):
        return self.batch_beats() * self.batches

    # Read requests in schedule order
    def requests(self):
        """[(batch, tap, slot, {lane: address})] of the requests that the port shows."""
        shown = []
        for batch in range(self.batches):
            for tap in range(TAPS):
                for slot in range(SLOTS):
                    reads = {}
                    for lane in range(self.lanes):
                        voxel = SLOTS * (self.lanes * batch + lane) + slot
                        if voxel >= self.voxels:
                            continue
                        source = self.input_voxel(voxel, tap)
                        if source is not None:
                            reads[lane] = self.input_address(source)
                    if reads:
                        shown.append((batch, tap, slot, reads))
        return shown

    # Arithmetic
    def operands(self, index, tap, words):
        """48 operand bytes (operand i of tile t at 4t + i) that the crossbar delivers, zero for padding."""
        source = self.input_voxel(index, tap)
        if source is None:
            return [0] * CHANNELS
        word = words[self.input_address(source)]
        column = self.coordinates(source)[0]
        return [signed(word >> (8 * source_byte(self.shuffle[o], column)), 8) for o in range(CHANNELS)]

    def accumulators(self, index, words):
        acc = [signed(self.bias[c], BIAS_BITS) for c in range(CHANNELS)]
        for tap in range(TAPS):
            operand = self.operands(index, tap, words)
            for tile in range(TILES):
                for j in range(GROUP):
                    acc[GROUP * tile + j] += sum(self.weights[tap][tile][j][i] * operand[GROUP * tile + i]
                                                 for i in range(GROUP))
        for value in acc:
            if not -(1 << (ACC_BITS - 1)) <= value < 1 << (ACC_BITS - 1):
                raise OverflowError(f"accumulator {value} does not fit {ACC_BITS} bits")
        return acc

    def result_channels(self, index, words=None):
        words = words if words is not None else self.input_words()
        acc = self.accumulators(index, words)
        return [requantize(acc[c], self.scale[c], self.shift[c], self.relu) for c in range(CHANNELS)]

    def results(self):
        """{output address: 384-bit word in bank order} of every output voxel."""
        words = self.input_words()
        return {self.output_address(v): pack_voxel(self.result_channels(v, words), self.coordinates(v)[0])
                for v in range(self.voxels)}

    # Register image
    def register_writes(self):
        """[(address, value)] that configure the layer, START excluded."""
        writes = [(0x0010, self.width), (0x0014, self.height), (0x0018, self.depth),
                  (0x001C, self.in_base & ADDRESS_MASK), (0x0020, self.out_base & ADDRESS_MASK),
                  (0x000C, int(self.relu))]
        writes += [(0x0100 + 4 * o, self.shuffle[o]) for o in range(CHANNELS)]
        writes += [(0x0200 + 4 * c, self.bias[c] & ((1 << BIAS_BITS) - 1)) for c in range(CHANNELS)]
        writes += [(0x0300 + 4 * c, self.scale[c]) for c in range(CHANNELS)]
        writes += [(0x0400 + 4 * c, self.shift[c]) for c in range(CHANNELS)]
        return writes


class Registers:
    """The register map as the core domain performs accesses, one at a time.

    finish() stands for the edge after the layer's last result write, where BUSY falls. An access made after
    result_written() of the last result and before finish() is one performed in the cycle that ends at that edge,
    so it still sees BUSY.
    """

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        # No reset value: None until written
        self.parameters = {page: [None] * CHANNELS for page in PARAMETER_BITS}
        self.reset()

    def reset(self):
        """rst_n: every register with a reset value returns to it, and a running layer is abandoned."""
        self.settings = dict(SETTING_RESET)
        self.shuffle = list(range(CHANNELS))
        self.busy = False
        self.done = False
        self.dropped = False
        self.writes_left = 0

    @property
    def status(self):
        return BUSY * self.busy | DONE * self.done | DROPPED * self.dropped

    @property
    def shape(self):
        return tuple(self.settings[address] for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z))

    @staticmethod
    def entry(address, page):
        """Channel or operand of an address in a 48-entry page, or None."""
        if address & 3 or address >> 8 != page >> 8 or (address & 0xFF) >> 2 >= CHANNELS:
            return None
        return (address & 0xFF) >> 2

    def read(self, address):
        if address == REG_ID:
            return 0x474345 << 8 | self.lanes
        if address == REG_STATUS:
            return self.status
        if address == REMAINING_ADDRESS:
            return self.writes_left
        if address in self.settings:
            return self.settings[address]
        if self.entry(address, REG_SHUFFLE) is not None:
            return self.shuffle[self.entry(address, REG_SHUFFLE)]
        return 0

    def write(self, address, value):
        """Performs a write; returns False for one dropped because BUSY reads 1, which sets DROPPED."""
        if self.busy:
            self.dropped = True
            return False
        if address == REG_CTRL:
            if value & 1:
                self.start()
        elif address in self.settings:
            self.settings[address] = value & ((1 << SETTING_BITS[address]) - 1)
        elif self.entry(address, REG_SHUFFLE) is not None:
            self.shuffle[self.entry(address, REG_SHUFFLE)] = value & 0x3F
        else:
            for page, bits in PARAMETER_BITS.items():
                if self.entry(address, page) is not None:
                    self.parameters[page][self.entry(address, page)] = value & ((1 << bits) - 1)
        return True

    def start(self):
        """A START taken while idle clears DONE and DROPPED. A zero dimension or a volume over 2^20 voxels finishes
        at once with DONE set."""
        width, height, depth = self.shape
        voxels = width * height * depth
        self.dropped = False
        if 0 < voxels <= MAX_VOXELS:
            self.busy = True
            self.done = False
            self.writes_left = voxels
        else:
            self.busy = False
            self.done = True
            self.writes_left = 0

    def result_written(self):
        if not self.busy or self.writes_left == 0:
            raise ValueError("a result write with no result to come")
        self.writes_left -= 1

    def finish(self):
        """The edge after the layer's last result write: BUSY falls and DONE rises."""
        if not self.busy or self.writes_left:
            raise ValueError("the layer has results to come")
        self.busy = False
        self.done = True

    def configure(self, layer):
        """Writes of the layer's settings, each taken or dropped as it would be."""
        return [self.write(address, value) for address, value in layer.register_writes()]
