"""Hand-computed cases for the reference model."""

import random

import pytest

from gce_model import (BUSY, CHANNELS, DONE, DROPPED, MAX_VOXELS, REG_BIAS, REG_CONFIG, REG_CTRL, REG_ID,
                       REG_IN_BASE, REG_OUT_BASE, REG_SCALE, REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z, REG_SHIFT,
                       REG_SHUFFLE, REG_STATUS, REMAINING_ADDRESS, REMAINING_BITS, Layer, Registers, TAPS, TILES,
                       pack_voxel, requantize, source_byte, tap_offset, unpack_voxel)


def zero_weights():
    return [[[[0] * 4 for _ in range(4)] for _ in range(TILES)] for _ in range(TAPS)]


# Requantizer
@pytest.mark.parametrize("acc, scale, shift, relu, expected", [
    (-3, 1, 1, False, -2),          # -1.5 rounds away from zero
    (3, 1, 1, False, 2),            # 1.5
    (5, 1, 1, False, 3),            # 2.5
    (-5, 1, 1, False, -3),
    (1, 1, 1, False, 1),            # 0.5
    (-1, 1, 1, False, -1),
    (1, 1, 2, False, 0),            # 0.25
    (-1, 1, 2, False, 0),
    (6, 1, 2, False, 2),            # 1.5
    (-6, 1, 2, False, -2),
    (7, 1, 2, False, 2),            # 1.75
    (-9, 1, 2, False, -2),          # -2.25
    (100, 1, 0, False, 100),
    (127, 1, 0, False, 127),
    (128, 1, 0, False, 127),
    (-128, 1, 0, False, -128),
    (-129, 1, 0, False, -128),
    (1000, 3, 0, False, 127),
    (-1000, 3, 0, False, -128),
    (-1000, 3, 0, True, 0),
    (1000, 3, 0, True, 127),
    (-1, 1, 0, True, 0),
    (55, 1, 0, True, 55),
    (524287, 0, 0, False, 0),       # scale 0
    (-524288, 0, 31, False, 0),
    (100, 65535, 16, False, 100),   # 99.998
    (-100, 65535, 16, False, -100),
    (524287, 65535, 31, False, 16),  # 15.99993
    (-524288, 65535, 31, False, -16),
    (32768, 32768, 31, False, 1),   # exactly one half
    (-32768, 32768, 31, False, -1),
    (32767, 32768, 31, False, 0),   # just under one half
    (-32767, 32768, 31, False, 0),
    (2293759, 65535, 31, False, 70),  # largest accumulator: 70.0002
    (-2279936, 65535, 31, False, -70),
    (-524288, 65535, 28, False, -128),
    (-524288, 65535, 29, False, -64),
    (-524288, 65535, 27, False, -128),
    (3, 3, 0, False, 9),
])
def test_requantize(acc, scale, shift, relu, expected):
    assert requantize(acc, scale, shift, relu) == expected


def test_requantize_rejects_out_of_range():
    with pytest.raises(ValueError):
        requantize(1, 1 << 16, 0, False)
    with pytest.raises(ValueError):
        requantize(1, 1, 32, False)


# Tap order and bank rotation
def test_tap_order():
    assert tap_offset(0) == (-1, -1, -1)
    assert tap_offset(13) == (0, 0, 0)
    assert tap_offset(14) == (1, 0, 0)
    assert tap_offset(15) == (-1, 1, 0)
    assert tap_offset(16) == (0, 1, 0)
    assert tap_offset(26) == (1, 1, 1)


def test_bank_rotation_example():
    # dx = +1 from output column 3 reads input column 4; channel 5 is group 1, which sits in bank 5
    assert source_byte(5, 3 + 1) == 21
    assert source_byte(5, 3) == 17


def test_pack_round_trip():
    values = [random.Random(1).randrange(-128, 128) for _ in range(CHANNELS)]
    for column in (0, 1, 11, 12, 13):
        word = pack_voxel(values, column)
        assert unpack_voxel(word, column) == values
    # Channel 47 at column 1 wraps to bank 0
    assert pack_voxel([0] * 47 + [-1], 1) == 0xFF << 24


def test_bank_order_by_column():
    channels = list(range(CHANNELS))
    word = pack_voxel(channels, 2)
    # Bank 0 holds group 10 at column 2
    assert [word >> (8 * byte) & 0xFF for byte in range(4)] == [40, 41, 42, 43]


# Layers
def test_single_voxel_bias_only():
    layer = Layer(1, 1, 1, bias=[c - 24 for c in range(CHANNELS)], weights=zero_weights(),
                  inputs=[[1] * CHANNELS])
    assert layer.result_channels(0) == [c - 24 for c in range(CHANNELS)]
    assert layer.requests() == [(0, 13, 0, {0: 0})]


def test_padding_and_shuffle():
    # One centre tap weight: operand 2 of tile 1 to channel 5, shuffle routes input channel 40 there
    weights = zero_weights()
    weights[13][1][1][2] = 3
    shuffle = list(range(CHANNELS))
    shuffle[6] = 40
    inputs = [[0] * CHANNELS for _ in range(4)]
    for v in range(4):
        inputs[v][40] = v + 1
    layer = Layer(2, 2, 1, shuffle=shuffle, bias=[7] * CHANNELS, weights=weights, inputs=inputs)
    assert [layer.result_channels(v)[5] for v in range(4)] == [10, 13, 16, 19]
    # Tap 14 (dx = +1) of voxel 1 is padding, of voxel 0 reads voxel 1
    weights[13][1][1][2] = 0
    weights[14][1][1][2] = 1
    assert [layer.result_channels(v)[5] for v in range(4)] == [9, 7, 11, 7]


def test_addresses_wrap():
    layer = Layer(3, 1, 1, in_base=0xFFFFE, out_base=0xFFFFF, weights=zero_weights(),
                  inputs=[[0] * CHANNELS] * 3)
    assert [layer.input_address(v) for v in range(3)] == [0xFFFFE, 0xFFFFF, 0]
    assert sorted(layer.results()) == [0, 1, 0xFFFFF]


def test_schedule_and_batches():
    layer = Layer(17, 1, 1, weights=zero_weights(), inputs=[[0] * CHANNELS] * 17)
    assert layer.batches == 2
    assert layer.batch_of(15) == 0 and layer.batch_of(16) == 1
    requests = layer.requests()
    # Tap 0 has dy = -1, so nothing before tap 12 reads in a one-row layer
    assert requests[0][:3] == (0, 12, 0)
    # Slot 0 of tap 12 in batch 0: lane 0 output 0 reads x = -1 (padding), lane 1 output 8 reads x = 7
    assert requests[0][3] == {1: 7}
    # Batch 1 holds voxel 16 alone, in lane 0 slot 0
    assert all(reads.keys() == {0} for batch, _, _, reads in requests if batch == 1)
    assert [tap for batch, tap, _, _ in requests if batch == 1] == [12, 13]


def test_weight_beat_layout():
    weights = zero_weights()
    weights[0][3][2][1] = -2      # tile 3 is beat 1, upper half, byte 4 * 2 + 1
    weights[1][0][0][0] = 5
    layer = Layer(1, 1, 1, weights=weights, inputs=[[0] * CHANNELS])
    beats = layer.batch_beats()
    assert len(beats) == 162
    assert beats[1] == 0xFE << (8 * (16 + 9))
    assert beats[6] == 5
    assert layer.weight_stream() == beats


def test_extreme_accumulator():
    weights = [[[[-128] * 4 for _ in range(4)] for _ in range(TILES)] for _ in range(TAPS)]
    layer = Layer(3, 3, 3, bias=[524287] * CHANNELS, weights=weights, inputs=[[-128] * CHANNELS] * 27,
                  scale=[65535] * CHANNELS, shift=[31] * CHANNELS)
    centre = layer.index(1, 1, 1)
    assert layer.accumulators(centre, layer.input_words())[0] == 2293759
    assert layer.result_channels(centre)[0] == 70


# Result writes still to come
@pytest.mark.parametrize("shape, writes, expected", [
    ((7, 4, 3), 0, 84),
    ((7, 4, 3), 19, 65),
    ((7, 4, 3), 82, 2),
    ((7, 4, 3), 84, 0),
    ((4, 3, 2), 0, 24),
    ((6, 3, 2), 10, 26),
    ((1, 1, 1), 0, 1),
    ((615, 155, 11), 0, 0xFFFFF),
    ((512, 512, 4), 0, 1 << 20),    # the largest volume
    ((0, 9, 9), 0, 0),
    ((9, 0, 9), 0, 0),
    ((9, 9, 0), 0, 0),
    ((1023, 1023, 2), 0, 0),         # over 2^20 voxels, so no layer runs
])
def test_remaining(shape, writes, expected):
    assert Layer(*shape).remaining(writes) == expected


def test_remaining_starts():
    assert Layer(512, 512, 4).starts
    assert not Layer(1023, 1023, 1023).starts
    assert not Layer(1023, 0, 1).starts
    assert Layer(512, 512, 4).voxels == MAX_VOXELS


def test_remaining_rejects_impossible_writes():
    with pytest.raises(ValueError):
        Layer(2, 2, 2).remaining(9)
    with pytest.raises(ValueError):
        Layer(2, 2, 2).remaining(-1)
    with pytest.raises(ValueError):
        Layer(0, 2, 2).remaining(1)


def test_remaining_bench_counts_cover_every_bit():
    # The two largest layers of the bench's run set every count bit between them, and a read of 0 clears them all
    counts = [Layer(615, 155, 11).remaining(0), Layer(512, 512, 4).remaining(0)]
    assert counts[0] | counts[1] == (1 << REMAINING_BITS) - 1
    assert all(count < 1 << REMAINING_BITS for count in counts)


# Dropped writes
ID_VALUE = 0x47434502


def held_layer(registers=None):
    """A one-voxel layer that runs, its result not yet written."""
    registers = registers or Registers()
    assert registers.write(REG_CTRL, 1)
    assert registers.status == BUSY
    return registers


def dropped_layer():
    """Idle after a layer that dropped one write: DONE and DROPPED."""
    registers = held_layer()
    assert not registers.write(REMAINING_ADDRESS, 0)
    registers.result_written()
    registers.finish()
    assert registers.status == DONE | DROPPED
    return registers


def test_reset_values():
    registers = Registers()
    assert registers.status == 0
    assert registers.read(REG_ID) == ID_VALUE
    assert [registers.read(address) for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z)] == [1, 1, 1]
    assert registers.read(REG_SHUFFLE + 4 * 47) == 47


def test_idle_writes_leave_dropped_clear():
    registers = Registers()
    for address, value in IDLE_WRITES:
        assert registers.write(address, value)
    assert registers.status == 0
    assert registers.read(REG_ID) == ID_VALUE


# The writes while BUSY of the bench's dropped run, in its order; True where the write follows START at once
BUSY_WRITES = [
    (REG_CONFIG, 1, False), (REG_SHAPE_X, 3, False), (REG_SHAPE_Y, 7, False), (REG_SHAPE_Z, 0, False),
    (REG_IN_BASE, 0xEDCBA, True), (REG_OUT_BASE, 0x12345, False), (REG_CTRL, 1, True), (REG_CTRL, 1, False),
    (REG_CTRL, 0xFFFFFFFE, False), (REG_ID, 0, False), (REG_STATUS, 0, False), (REMAINING_ADDRESS, 0xFFFFFFFF, False),
    (REG_SHUFFLE + 12, 0x3C, False), (REG_BIAS + 20, 0xFFFFF, True), (REG_SCALE + 20, 0xFFFF, False),
    (REG_SHIFT + 20, 0x1F, False), (0x0028, 0xFFFFFFFF, False), (0x00FC, 0xFFFFFFFF, False),
    (0x000A, 0xFFFFFFFF, False), (0x0500, 0xFFFFFFFF, False), (0x8100, 0xFFFFFFFF, True),
    (0xFFFC, 0xFFFFFFFF, False),
]
IDLE_WRITES = [(REG_CTRL, 0xFFFFFFFE), (REG_STATUS, 0xFFFFFFFF), (REG_ID, 0), (REMAINING_ADDRESS, 0xFFFFFFFF),
               (0x8100, 0xFFFFFFFF), (REG_SHUFFLE + 4, 1)]
NO_LAYER_SHAPES = [(0, 1, 1), (1, 0, 1), (1, 1, 0), (1023, 1023, 2)]


@pytest.mark.parametrize("address, value, _", BUSY_WRITES)
def test_write_while_busy_sets_dropped(address, value, _):
    registers = Registers()
    registers.write(REG_BIAS + 20, 0x00077)
    before = {where: registers.read(where) for where in range(0, 0x500, 4)}
    held_layer(registers)
    assert not registers.write(address, value)
    assert registers.status == BUSY | DROPPED
    assert {where: registers.read(where) for where in range(0, 0x500, 4)} == {**before, REG_STATUS: BUSY | DROPPED,
                                                                             REMAINING_ADDRESS: 1}
    assert registers.parameters[REG_BIAS][5] == 0x00077
    registers.result_written()
    registers.finish()
    assert registers.status == DONE | DROPPED
    assert registers.write(REG_CTRL, 1)
    assert registers.status == BUSY


def test_start_while_busy_leaves_the_layer():
    registers = Registers()
    registers.write(REG_SHAPE_X, 4)
    held_layer(registers)
    registers.result_written()
    assert not registers.write(REG_CTRL, 1)
    assert registers.status == BUSY | DROPPED
    assert registers.read(REMAINING_ADDRESS) == 3


def test_idle_accesses_keep_dropped():
    registers = dropped_layer()
    registers.read(REG_STATUS)
    for address, value in [(REG_CTRL, 0), (REG_STATUS, 0), (REG_CONFIG, 0), (0x0028, 0)]:
        assert registers.write(address, value)
        assert registers.status == DONE | DROPPED


@pytest.mark.parametrize("shape", NO_LAYER_SHAPES)
def test_start_without_layer_clears_dropped(shape):
    registers = dropped_layer()
    for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), shape):
        assert registers.write(address, size)
    assert registers.status == DONE | DROPPED
    assert registers.write(REG_CTRL, 1)
    assert registers.status == DONE
    assert registers.write(REG_IN_BASE, 0xABCDE)
    assert registers.read(REG_IN_BASE) == 0xABCDE
    assert registers.status == DONE


def test_largest_volume_runs():
    registers = Registers()
    for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), (512, 512, 4)):
        registers.write(address, size)
    held_layer(registers)
    assert registers.read(REMAINING_ADDRESS) == MAX_VOXELS


def test_write_in_the_finishing_cycle_is_dropped():
    registers = held_layer()
    registers.result_written()
    assert not registers.write(REG_SHAPE_X, 0x155)
    registers.finish()
    assert registers.status == DONE | DROPPED
    assert registers.read(REG_SHAPE_X) == 1


def test_write_a_cycle_after_the_finish_is_taken():
    registers = held_layer()
    registers.result_written()
    registers.finish()
    assert registers.write(REG_SHAPE_X, 0x155)
    assert registers.status == DONE
    assert registers.read(REG_SHAPE_X) == 0x155


def test_status_read_at_the_finish():
    registers = held_layer()
    assert not registers.write(REMAINING_ADDRESS, 0)
    registers.result_written()
    assert registers.read(REG_STATUS) == BUSY | DROPPED
    registers.finish()
    assert registers.read(REG_STATUS) == DONE | DROPPED


def test_core_reset_clears_dropped():
    registers = held_layer()
    registers.write(REG_SHAPE_X, 2)
    assert registers.status == BUSY | DROPPED
    registers.reset()
    assert registers.status == 0
    assert registers.write(REG_SHAPE_X, 2)
    assert registers.status == 0
    assert registers.read(REG_SHAPE_X) == 2


def test_reset_keeps_channel_parameters():
    registers = Registers()
    registers.write(REG_SCALE + 8, 0x1234)
    registers.reset()
    assert registers.parameters[REG_SCALE][2] == 0x1234


def test_status_neighbours_while_dropped():
    # The bench's neighbours of STATUS after rst_n, read with DROPPED set
    registers = held_layer()
    registers.write(REMAINING_ADDRESS, 0)
    expected = {REG_ID: ID_VALUE, REG_SHAPE_Z: 1, REG_SHUFFLE + 8: 2}
    for bit in range(16):
        address = REG_STATUS ^ 1 << bit
        assert registers.read(address) == expected.get(address, 0)
    assert registers.read(REG_STATUS) == BUSY | DROPPED


def test_configure_runs_the_layer():
    layer = Layer(3, 2, 2, relu=True, in_base=0x12345, out_base=0xFFFFF)
    registers = Registers()
    assert all(registers.configure(layer))
    assert registers.write(REG_CTRL, 1)
    assert registers.read(REMAINING_ADDRESS) == layer.remaining(0)
    assert registers.read(REG_OUT_BASE) == 0xFFFFF
    assert not any(registers.configure(Layer(1, 1, 1)))
    assert registers.read(REG_SHAPE_X) == 3
    assert registers.status == BUSY | DROPPED


def test_bench_dropped_run():
    """The STATUS values that the bench's dropped run expects, up to its accesses at the end of a layer."""
    registers = Registers()
    for address, value in IDLE_WRITES:
        registers.write(address, value)
    assert registers.status == 0
    for address, value, right_after_start in BUSY_WRITES:
        assert registers.write(REG_CTRL, 1)
        if not right_after_start:
            assert registers.status == BUSY
        assert not registers.write(address, value)
        assert registers.status == BUSY | DROPPED
        registers.result_written()
        registers.finish()
        assert registers.status == DONE | DROPPED
    for address, value in [(REG_CTRL, 0), (REG_STATUS, 0), (REG_CONFIG, 0), (0x0028, 0)]:
        registers.write(address, value)
        assert registers.status == DONE | DROPPED
    for shape in NO_LAYER_SHAPES:
        for address in (REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z):
            registers.write(address, 1)
        registers.write(REG_CTRL, 1)
        assert registers.status == BUSY
        registers.write(REMAINING_ADDRESS, 0)
        registers.result_written()
        registers.finish()
        for address, size in zip((REG_SHAPE_X, REG_SHAPE_Y, REG_SHAPE_Z), shape):
            registers.write(address, size)
        assert registers.status == DONE | DROPPED
        registers.write(REG_CTRL, 1)
        assert registers.write(REG_IN_BASE, 0x11111)
        assert registers.status == DONE
