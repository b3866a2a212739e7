# ============================================================================
# test_reference_model.py : self-test of the reference model
# ============================================================================
import itertools
import random
import zlib

import pytest

import hsiao
from cell_format import (Beat, Descriptor, bank_of, cell_crc, cell_to_beats,
                         header_macro_of, header_row_of, row_of)
from reference_model import DRAINING, IDLE, OPEN, ReorderBuffer


def make_cell(context, cseq, epoch, sseq, seed=0):
    data = random.Random(seed * 4096 + context * 64 + cseq).getrandbits(512)
    word = Descriptor(context, cseq, epoch, sseq).pack()
    return word, data


def deliver(model, stack, context, cseq, epoch, sseq):
    word, data = make_cell(context, cseq, epoch, sseq)
    model.deliver_cell(stack, cell_to_beats(word, data))
    return word, data


# ----------------------------------------------------------------------------
# Hsiao code and CRC
# ----------------------------------------------------------------------------
def test_hsiao_columns():
    assert len(set(hsiao.COLUMNS)) == 64
    assert hsiao.COLUMNS[0] == 0b00000111
    assert hsiao.COLUMNS[55] == 0b11100000
    assert hsiao.COLUMNS[56] == 0b00011111
    assert all(bin(column).count("1") in (3, 5) for column in hsiao.COLUMNS)


def test_hsiao_single_errors_corrected():
    data = 0x0123456789ABCDEF
    check = hsiao.encode(data)
    for bit in range(64):
        assert hsiao.decode(data ^ 1 << bit, check) == (data, hsiao.DATA_CORRECTED)
    for bit in range(8):
        assert hsiao.decode(data, check ^ 1 << bit) == (data, hsiao.CHECK_CORRECTED)


def test_hsiao_double_errors_detected():
    data = 0xFEDCBA9876543210
    word = data | hsiao.encode(data) << 64
    for first, second in itertools.combinations(range(72), 2):
        bad = word ^ 1 << first ^ 1 << second
        _, status = hsiao.decode(bad & (2**64 - 1), bad >> 64)
        assert status == hsiao.DOUBLE


def test_crc_is_zlib_over_descriptor_then_data():
    word, data = make_cell(3, 9, 1, 4)
    message = word.to_bytes(4, "little") + data.to_bytes(64, "little")
    assert cell_crc(word, data) == zlib.crc32(message)
    beats = cell_to_beats(word, data)
    assert beats[0].header == word & 0xFFFF and beats[3].header == cell_crc(word, data) >> 16
    assert Beat.from_word(beats[1].word()) == beats[1]


# ----------------------------------------------------------------------------
# Window mapping
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("banks", [8, 4])
def test_window_mapping_is_one_to_one(banks):
    places = {(bank_of(c, s, banks), row_of(c, s, banks)) for c in range(32) for s in range(16)}
    headers = {(header_macro_of(c, s), header_row_of(c, s)) for c in range(32) for s in range(16)}
    assert len(places) == 512 and len(headers) == 512
    assert all(bank_of(c, s, 8) & 1 == header_macro_of(c, s) for c in range(32) for s in range(16))


# ----------------------------------------------------------------------------
# Release order
# ----------------------------------------------------------------------------
def test_out_of_order_arrival_releases_in_order():
    model = ReorderBuffer()
    model.context_command(1 << 5)
    cells = {}
    order = [3, 0, 2, 1, 5, 4]
    for cseq in order:
        stack = cseq % 4
        cells[cseq] = deliver(model, stack, 5, cseq, 1, cseq // 4)
    words = model.run(10)
    assert [(w >> 512) & 0xFFFFFFFF for w in words] == [cells[c][0] for c in range(6)]
    assert [w & (2**512 - 1) for w in words] == [cells[c][1] for c in range(6)]
    assert model.register_read(0x02C) == 6
    assert model.advances == [5] * 6


def test_single_bit_error_is_corrected_and_counted():
    model = ReorderBuffer()
    model.context_command(1)
    word, data = make_cell(0, 0, 1, 0)
    beats = cell_to_beats(word, data)
    beats[2] = Beat(beats[2].data ^ 1 << 77, beats[2].check, beats[2].header)
    model.deliver_cell(0, beats)
    assert model.run(2) == [cell_crc(word, data) << 544 | word << 512 | data]
    assert model.register_read(0x100) == 1


def test_release_check_fails_on_corrupted_header():
    model = ReorderBuffer()
    model.context_command(1)
    deliver(model, 0, 0, 0, 1, 0)
    model.header_memory[header_macro_of(0, 0)][header_row_of(0, 0)] = Descriptor(0, 1, 1, 0).pack()
    with pytest.raises(AssertionError, match="another cell"):
        model.run(1)


# ----------------------------------------------------------------------------
# Drops and errors
# ----------------------------------------------------------------------------
def test_double_bit_and_crc_errors_drop_the_cell():
    model = ReorderBuffer()
    model.context_command(1)
    word, data = make_cell(0, 0, 1, 0)
    beats = cell_to_beats(word, data)
    beats[1] = Beat(beats[1].data ^ 0b11, beats[1].check, beats[1].header)
    model.deliver_cell(1, beats)
    word, data = make_cell(0, 1, 1, 1)
    model.deliver_cell(1, cell_to_beats(word, data, crc=0x12345678))
    assert model.run(3) == []
    assert model.register_read(0x124) == 1
    assert model.register_read(0x128) == 1
    assert model.register_read(0x010) == 0b110


def test_stale_epoch_and_sequence_gap():
    model = ReorderBuffer()
    model.context_command(1)
    deliver(model, 2, 0, 0, 0, 0)
    deliver(model, 2, 0, 1, 1, 3)
    deliver(model, 2, 0, 2, 1, 1)
    assert model.register_read(0x14C) == 2
    assert model.register_read(0x150) == 1


def test_window_drops():
    model = ReorderBuffer()
    deliver(model, 0, 4, 0, 0, 0)
    model.context_command(1 << 4)
    deliver(model, 0, 4, 16, 1, 0)
    deliver(model, 1, 4, 0, 1, 0)
    # A second cell for a present slot is written over it, uncounted
    deliver(model, 2, 4, 0, 1, 0)
    assert model.register_read(0x024) == 2
    assert model.register_read(0x10C) == 0


def test_overflow_drops_whole_cells_and_framing_recovers():
    model = ReorderBuffer()
    model.context_command(1)
    cells = [make_cell(0, cseq, 1, cseq) for cseq in range(17)]
    for word, data in cells:
        for beat in cell_to_beats(word, data):
            model.deliver_beat(3, beat)
    assert model.register_read(0x100 + 0x60 + 0x14) == 1
    assert model.register_read(0x100 + 0x60 + 0x18) == 64
    model.drain_channel(3)
    words = model.run(20)
    assert [(w >> 517) & 0x3F for w in words] == list(range(16))


def test_realign_after_four_crc_failures():
    model = ReorderBuffer()
    model.context_command(1)
    model.deliver_beat(0, Beat(0, 0, 0))
    for cseq in range(7):
        word, data = make_cell(0, cseq, 1, cseq)
        model.deliver_cell(0, cell_to_beats(word, data))
    assert model.register_read(0x11C) == 1
    assert model.register_read(0x108) == 4
    assert [(w >> 517) & 0x3F for w in model.run(10)] == []
    assert model.channels[0].expected_sseq[0] == 7


# ----------------------------------------------------------------------------
# Skip, drain and open
# ----------------------------------------------------------------------------
def test_skip_needs_timeout_and_a_later_cell():
    model = ReorderBuffer()
    model.register_write(0x008, 100)
    model.context_command(1 << 2)
    deliver(model, 1, 2, 1, 1, 0)
    assert model.run(99) == []
    assert model.register_read(0x020) == 0
    assert len(model.run(3)) == 1
    assert model.register_read(0x020) == 1


def test_close_after_quiet_spell_does_not_idle_at_once():
    model = ReorderBuffer()
    model.register_write(0x008, 100)
    model.context_command(1 << 5)
    model.run(1000)
    model.context_command(0)
    assert model.state[5] == DRAINING
    model.run(50)
    deliver(model, 0, 5, 0, 1, 0)
    assert len(model.run(2)) == 1
    model.run(100)
    assert model.state[5] == IDLE
    assert model.register_read(0x020) == 0


def test_open_while_draining_is_an_open_error():
    model = ReorderBuffer()
    model.context_command(1)
    model.context_command(0)
    model.context_command(1)
    assert model.state[0] == DRAINING
    assert model.register_read(0x028) == 1
    model.run(5000)
    assert model.state[0] == IDLE
    model.context_command(0)
    model.context_command(1)
    assert model.state[0] == OPEN and model.epoch[0] == 2


def test_registers():
    model = ReorderBuffer(banks=4)
    assert model.register_read(0x000) == 0x524F4204
    assert model.register_read(0x004) == 3
    assert model.register_read(0x008) == 4096
    assert model.register_read(0x034) == 0xFFFFFFFF
    model.context_command(0b11)
    model.context_command(0b01)
    assert model.register_read(0x030) == 0b11
    model.context_command(0b11)
    assert model.register_read(0x028) == 1
    model.register_write(0x028, 0)
    assert model.register_read(0x028) == 0
    model.register_write(0x014, 1 << 5)
    assert model.irq()
    model.register_write(0x010, 1 << 5)
    assert not model.irq()
    with pytest.raises(KeyError):
        model.register_read(0x200)
