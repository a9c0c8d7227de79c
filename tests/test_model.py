# ----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import glt_model as model  # noqa: E402


def page_chunk_with_cells(cells):
    """Page beats holding the given {cell: tuple} and zeros elsewhere."""
    beats = [0] * model.BEATS
    for cell, value in cells.items():
        beat, bit = divmod(cell, 512)
        for page in range(4):
            if (value >> page) & 1:
                beats[16 * page + beat] |= 1 << bit
    return beats


# ----------------------------------------------------------------------------
# Gray map and its inverse
# ----------------------------------------------------------------------------

def test_gray_forward_word():
    # level L is stored as tuple L ^ (L >> 1), so fwd[tuple] = L
    assert model.gray_forward() == 0xAB98DCEF54672310


def test_gray_inverse_word():
    assert model.gray_inverse() == 0x89BAEFDC45762310


def test_gray_pair_inverts():
    forward = model.gray_forward()
    inverse = model.gray_inverse()
    for value in range(16):
        assert model.map_entry(inverse, model.map_entry(forward, value)) == value
    assert model.invert(forward) == inverse


def test_gray_neighbours_differ_in_one_page():
    inverse = model.gray_inverse()
    for level in range(15):
        change = model.map_entry(inverse, level) ^ model.map_entry(inverse, level + 1)
        assert bin(change).count("1") == 1


# ----------------------------------------------------------------------------
# Subset maps
# ----------------------------------------------------------------------------

def test_tlc_forward_repeats_over_page_3():
    word = model.subset_forward(3)
    assert word == 0x5467231054672310
    for value in range(8):
        assert model.map_entry(word, value) == model.map_entry(word, value + 8)


def test_mlc_and_pslc_forward_words():
    assert model.subset_forward(2) == 0x2310231023102310
    assert model.subset_forward(1) == 0x1010101010101010


def test_tlc_inverse_repeats_over_upper_levels():
    word = model.subset_inverse(3)
    assert word == 0x4576231045762310
    for level in range(8):
        assert model.map_entry(word, level) == model.map_entry(word, level + 8)


def test_tlc_round_trip_loses_page_3_only():
    rng = random.Random(3)
    pages = [rng.getrandbits(512) for _ in range(64)]
    levels = model.program_chunk(pages, model.subset_forward(3))
    back = model.read_chunk(levels, model.subset_inverse(3))
    assert back[:48] == pages[:48]
    assert back[48:] == [0] * 16


# ----------------------------------------------------------------------------
# Cells transposed and mapped by hand
# ----------------------------------------------------------------------------

def test_cells_program_by_hand():
    # cell 0: pages 0, 2, 3 set, tuple 0b1101 = 13, Gray level 9
    # cell 515: beat 1 bit 3 of every page, tuple 0b0110 = 6, level 4
    # cell 8191: beat 15 bit 511, tuple 0b1000 = 8, level 15
    pages = page_chunk_with_cells({0: 13, 515: 6, 8191: 8})
    assert pages[0] == 1
    assert pages[16] == 0
    assert pages[32] == 1
    assert pages[48] == 1
    assert pages[17] == 1 << 3
    assert pages[33] == 1 << 3
    assert pages[63] == 1 << 511
    levels = model.program_chunk(pages, model.gray_forward())
    # other cells hold tuple 0, level 0
    assert levels[0] == 9
    # cell 515 is beat 4, lane 3, bits 15:12
    assert levels[4] == 4 << 12
    # cell 8191 is beat 63, lane 127, bits 511:508
    assert levels[63] == 15 << 508
    for beat in set(range(64)) - {0, 4, 63}:
        assert levels[beat] == 0


def test_cells_read_by_hand():
    # level 9 at cell 130 (beat 1, lane 2) reads back as tuple 13
    nand = [0] * 64
    nand[1] = 9 << 8
    pages = model.read_chunk(nand, model.gray_inverse())
    # cell 130 is page-beat 0 bit 130 of pages 0, 2 and 3
    assert pages[0] == 1 << 130
    assert pages[16] == 0
    assert pages[32] == 1 << 130
    assert pages[48] == 1 << 130
    assert sum(1 for word in pages if word) == 3


def test_identity_map_is_a_pure_transpose():
    identity = model.map_word(list(range(16)))
    rng = random.Random(7)
    pages = [rng.getrandbits(512) for _ in range(64)]
    levels = model.program_chunk(pages, identity)
    for cell in (0, 1, 127, 128, 511, 512, 4095, 8191):
        beat, lane = divmod(cell, 128)
        level = (levels[beat] >> (4 * lane)) & 0xF
        page_beat, bit = divmod(cell, 512)
        expected = sum(((pages[16 * page + page_beat] >> bit) & 1) << page for page in range(4))
        assert level == expected
    assert model.read_chunk(levels, identity) == pages


def test_random_round_trip():
    rng = random.Random(11)
    entries = list(range(16))
    rng.shuffle(entries)
    forward = model.map_word(entries)
    pages = [rng.getrandbits(512) for _ in range(64)]
    assert model.read_chunk(model.program_chunk(pages, forward), model.invert(forward)) == pages


# ----------------------------------------------------------------------------
# Sideband word
# ----------------------------------------------------------------------------

def test_sideband_fields():
    user = model.make_user(0x55, 0xA, 0x13)
    assert user == 0x55 | (0xA << 7) | (0x13 << 11)
    assert model.user_set(user) == 0x55
    assert model.user_channel(user) == 0xA
    assert model.user_tag(user) == 0x13


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def feed(framer, count, last_at=None, user=0):
    events = []
    for beat in range(count):
        event = framer.push(beat, beat == last_at, user if beat == 0 else 0xFFFF)
        if event is not None:
            events.append(event)
    return events


def test_clean_chunk_delivers_first_user():
    events = feed(model.Framer(), 64, last_at=63, user=0x1234)
    assert len(events) == 1
    kind, beats, user = events[0]
    assert kind == "chunk"
    assert beats == list(range(64))
    assert user == 0x1234


def test_early_last_drops_chunk_and_realigns():
    framer = model.Framer()
    assert feed(framer, 60, last_at=59) == [("error",)]
    events = feed(framer, 64, last_at=63, user=7)
    assert [event[0] for event in events] == ["chunk"]
    assert events[0][2] == 7


def test_late_last_drops_chunk_and_tail():
    framer = model.Framer()
    # beat 63 without its flag, flag on beat 66
    assert feed(framer, 67, last_at=66) == [("error",)]
    events = feed(framer, 64, last_at=63, user=9)
    assert [event[0] for event in events] == ["chunk"]


def test_missing_last_also_discards_next_chunk():
    framer = model.Framer()
    assert feed(framer, 64, last_at=None) == [("error",)]
    # the next chunk's beats are discarded up to its own flag
    assert feed(framer, 64, last_at=63) == []
    assert [event[0] for event in feed(framer, 64, last_at=63)] == ["chunk"]


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def write_set(block, direction, map_set, word):
    block.write_register(model.ADDR_MAP_SEL, (direction << 7) | map_set)
    block.write_register(model.ADDR_MAP_DATA_LO, word & 0xFFFFFFFF)
    block.write_register(model.ADDR_MAP_DATA_HI, word >> 32)
    block.write_register(model.ADDR_MAP_CMD, 1)


def test_id_and_unmapped():
    block = model.Block()
    assert block.read_register(model.ADDR_ID) == 0x474C5480
    block.write_register(model.ADDR_ID, 0)
    assert block.read_register(model.ADDR_ID) == 0x474C5480
    block.write_register(0x0B, 0xFFFFFFFF)
    assert block.read_register(0x0B) == 0
    assert block.read_register(0xFF) == 0


def test_map_command_write_and_read_back():
    block = model.Block()
    write_set(block, model.READ, 5, 0x0123456789ABCDEF)
    block.write_register(model.ADDR_MAP_DATA_LO, 0)
    block.write_register(model.ADDR_MAP_DATA_HI, 0)
    block.write_register(model.ADDR_MAP_CMD, 2)
    assert block.read_register(model.ADDR_MAP_DATA_LO) == 0x89ABCDEF
    assert block.read_register(model.ADDR_MAP_DATA_HI) == 0x01234567
    assert block.read_register(model.ADDR_MAP_CMD) == 0
    assert block.stores[model.READ].valid[5]
    assert not block.stores[model.PROG].valid[5]


def test_map_command_both_bits_write_and_none_idle():
    block = model.Block()
    block.write_register(model.ADDR_MAP_SEL, 9)
    block.write_register(model.ADDR_MAP_DATA_LO, 0x11111111)
    block.write_register(model.ADDR_MAP_DATA_HI, 0x22222222)
    block.write_register(model.ADDR_MAP_CMD, 3)
    assert block.stores[model.PROG].read(9) == 0x2222222211111111
    block.write_register(model.ADDR_MAP_DATA_LO, 0)
    block.write_register(model.ADDR_MAP_CMD, 0)
    assert block.stores[model.PROG].read(9) == 0x2222222211111111
    assert block.read_register(model.ADDR_MAP_DATA_LO) == 0


def test_resets_keep_map_select_and_data():
    block = model.Block()
    write_set(block, model.PROG, 0x42, 0xFEDCBA9876543210)
    block.write_register(model.ADDR_CONTROL, 3)
    block.core_reset()
    block.register_reset()
    assert block.read_register(model.ADDR_MAP_SEL) == 0x42
    assert block.read_register(model.ADDR_MAP_DATA_HI) == 0xFEDCBA98
    assert block.read_register(model.ADDR_CONTROL) == 0
    # contents kept, valid bit cleared
    assert block.stores[model.PROG].read(0x42) == 0xFEDCBA9876543210
    assert not block.stores[model.PROG].valid[0x42]


def test_status_and_counters():
    block = model.Block()
    write_set(block, model.PROG, 1, model.gray_forward())
    block.write_register(model.ADDR_CONTROL, 3)
    user = model.make_user(1, 0, 0)
    for beat in range(10):
        block.program_beat(0, beat == 9, user)
    for beat in range(64):
        result = block.program_beat(0, beat == 63, user)
    assert result is not None
    assert block.read_register(model.ADDR_STATUS) == model.STATUS_PROG_FRAME_ERR
    assert block.read_register(model.ADDR_PROG_FRAME_ERRORS) == 1
    assert block.read_register(model.ADDR_PROG_CHUNKS) == 1
    block.write_register(model.ADDR_STATUS, 0xE)
    assert block.read_register(model.ADDR_STATUS) == model.STATUS_PROG_FRAME_ERR
    block.write_register(model.ADDR_STATUS, 0x1)
    assert block.read_register(model.ADDR_STATUS) == 0

    # an unwritten set is flagged and processed with the stored word
    user = model.make_user(2, 0, 0)
    block.stores[model.PROG].words[2] = model.gray_forward()
    for beat in range(64):
        result = block.program_beat(0, beat == 63, user)
    assert block.read_register(model.ADDR_STATUS) == model.STATUS_PROG_MAP_INVALID
    assert result[0] == [0] * 64


def test_counter_wraps():
    block = model.Block()
    block.frame_errors[model.READ] = 0xFFFFFFFF
    for beat in range(3):
        block.read_beat(0, beat == 2, 0)
    assert block.read_register(model.ADDR_READ_FRAME_ERRORS) == 0


# ----------------------------------------------------------------------------
# Stop on error (D1)
# ----------------------------------------------------------------------------

STOP = model.CONTROL_STOP_ON_ERR
BOTH = model.CONTROL_PROG_EN | model.CONTROL_READ_EN
FRAME_BIT = {model.PROG: model.STATUS_PROG_FRAME_ERR, model.READ: model.STATUS_READ_FRAME_ERR}
INVALID_BIT = {model.PROG: model.STATUS_PROG_MAP_INVALID, model.READ: model.STATUS_READ_MAP_INVALID}
ERROR_BITS = {model.PROG: model.STATUS_PROG_ERRORS, model.READ: model.STATUS_READ_ERRORS}


def stop_block(control=STOP | BOTH):
    block = model.Block(stop_on_error=True)
    block.write_register(model.ADDR_CONTROL, control)
    return block


def push(block, direction, count, last_at, user=0):
    beat = block.program_beat if direction == model.PROG else block.read_beat
    for index in range(count):
        beat(0, index == last_at, user)


def misframe(block, direction):
    # last flag on beat 2
    push(block, direction, 3, 2)


def invalid_chunk(block, direction):
    # set 5 is never written
    push(block, direction, 64, 63, model.make_user(5, 0, 0))


def control(block):
    return block.read_register(model.ADDR_CONTROL)


def status(block):
    return block.read_register(model.ADDR_STATUS)


@pytest.mark.parametrize("direction", [model.PROG, model.READ])
def test_frame_error_stops_its_direction(direction):
    block = stop_block()
    misframe(block, direction)
    assert status(block) == FRAME_BIT[direction]
    assert not block.enabled(direction)
    assert block.enabled(1 - direction)
    assert control(block) == STOP | (BOTH & ~(1 << direction))


@pytest.mark.parametrize("direction", [model.PROG, model.READ])
def test_map_invalid_stops_its_direction(direction):
    block = stop_block()
    invalid_chunk(block, direction)
    assert status(block) == INVALID_BIT[direction]
    assert block.read_register(model.ADDR_PROG_CHUNKS + direction) == 1
    assert not block.enabled(direction)
    assert block.enabled(1 - direction)


@pytest.mark.parametrize("direction", [model.PROG, model.READ])
def test_restart_after_both_bits_cleared(direction):
    block = stop_block()
    misframe(block, direction)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert not block.enabled(direction)
    block.write_register(model.ADDR_STATUS, ERROR_BITS[direction])
    assert status(block) == 0
    # clearing alone does not enable
    assert not block.enabled(direction)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == STOP | BOTH


def test_clearing_one_bit_keeps_the_stop():
    block = stop_block()
    misframe(block, model.PROG)
    invalid_chunk(block, model.PROG)
    assert status(block) == model.STATUS_PROG_ERRORS
    block.write_register(model.ADDR_STATUS, model.STATUS_PROG_FRAME_ERR)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == STOP | model.CONTROL_READ_EN
    block.write_register(model.ADDR_STATUS, model.STATUS_PROG_MAP_INVALID)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == STOP | BOTH


def test_clearing_the_other_bit_keeps_the_stop():
    block = stop_block()
    misframe(block, model.READ)
    block.write_register(model.ADDR_STATUS, model.STATUS_READ_MAP_INVALID)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == STOP | model.CONTROL_PROG_EN


def test_read_modify_write_race():
    block = stop_block()
    misframe(block, model.READ)
    value = control(block)
    assert value == 0b101
    block.write_register(model.ADDR_STATUS, model.STATUS_READ_ERRORS)
    # program frame error between the read and the write
    misframe(block, model.PROG)
    block.write_register(model.ADDR_CONTROL, value | model.CONTROL_READ_EN)
    assert control(block) == 0b110
    assert status(block) == model.STATUS_PROG_FRAME_ERR


def test_control_write_on_the_edge_of_an_event():
    block = stop_block()
    block.core_edge(write=(model.ADDR_CONTROL, STOP | BOTH), events=model.STATUS_PROG_FRAME_ERR)
    assert control(block) == 0b110
    block.core_edge()
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == 0b110


def test_stop_on_err_write_on_the_edge_of_an_event():
    block = model.Block(stop_on_error=True)
    block.core_edge(write=(model.ADDR_CONTROL, 0b101), events=model.STATUS_PROG_FRAME_ERR)
    # STOP_ON_ERR reads 1 after the edge, and the stop follows one edge later
    assert control(block) == 0b101
    assert status(block) == model.STATUS_PROG_FRAME_ERR
    block.core_edge()
    assert control(block) == 0b100


def test_stop_on_err_write_while_an_error_bit_is_set():
    block = model.Block(stop_on_error=True)
    block.core_edge(events=model.STATUS_READ_MAP_INVALID)
    block.core_edge(write=(model.ADDR_CONTROL, STOP | BOTH))
    assert control(block) == STOP | BOTH
    block.core_edge()
    assert control(block) == STOP | model.CONTROL_PROG_EN


def test_stop_on_err_clear_acts_from_the_next_edge():
    block = stop_block()
    misframe(block, model.PROG)
    block.write_register(model.ADDR_CONTROL, model.CONTROL_PROG_EN)
    assert control(block) == 0
    block.write_register(model.ADDR_CONTROL, model.CONTROL_PROG_EN)
    assert control(block) == model.CONTROL_PROG_EN


def test_write_repeated_after_register_reset():
    block = stop_block(0)
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    misframe(block, model.PROG)
    block.register_reset()
    # the held request is performed a second time
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == 0b110


def test_status_clear_on_the_edge_of_an_event():
    block = stop_block()
    misframe(block, model.PROG)
    block.core_edge(write=(model.ADDR_STATUS, model.STATUS_PROG_ERRORS), events=model.STATUS_PROG_FRAME_ERR)
    assert status(block) == model.STATUS_PROG_FRAME_ERR
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == 0b110


def test_core_reset_clears_stop_on_err():
    block = stop_block()
    misframe(block, model.PROG)
    block.core_reset()
    assert control(block) == 0
    assert status(block) == 0
    block.write_register(model.ADDR_CONTROL, STOP | BOTH)
    assert control(block) == STOP | BOTH


def test_stop_on_err_zero_behaves_as_a0():
    d1 = model.Block(stop_on_error=True)
    a0 = model.Block()
    steps = [
        lambda block: block.write_register(model.ADDR_CONTROL, BOTH),
        lambda block: misframe(block, model.PROG),
        lambda block: invalid_chunk(block, model.READ),
        lambda block: block.write_register(model.ADDR_CONTROL, BOTH),
        lambda block: block.core_edge(write=(model.ADDR_CONTROL, BOTH), events=model.STATUS_READ_FRAME_ERR),
        lambda block: block.write_register(model.ADDR_STATUS, model.STATUS_PROG_FRAME_ERR),
        lambda block: block.write_register(model.ADDR_CONTROL, model.CONTROL_READ_EN),
    ]
    for step in steps:
        step(d1)
        step(a0)
        assert control(d1) == control(a0)
        assert status(d1) == status(a0)
    assert control(d1) == model.CONTROL_READ_EN
    assert status(d1) == model.STATUS_READ_ERRORS


def test_control_bit_2_reads_back_in_d1_only():
    d1 = model.Block(stop_on_error=True)
    d1.write_register(model.ADDR_CONTROL, 0xFFFFFFFC)
    assert control(d1) == 4
    a0 = model.Block()
    a0.write_register(model.ADDR_CONTROL, 0xFFFFFFFC)
    assert control(a0) == 0


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def read_hex(name):
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_cases_match_model():
    for direction, function in (("prog", model.program_chunk), ("read", model.read_chunk)):
        inputs = read_hex("workload_%s_in.hex" % direction)
        outputs = read_hex("workload_%s_out.hex" % direction)
        side = read_hex("workload_%s_side.hex" % direction)
        assert len(inputs) == len(outputs) == 64 * len(side)
        tags = set()
        for index, line in enumerate(side):
            user, word = line >> 64, line & ((1 << 64) - 1)
            tags.add(model.user_tag(user))
            chunk = slice(64 * index, 64 * index + 64)
            assert function(inputs[chunk], word) == outputs[chunk]
        assert len(tags) == len(side)
