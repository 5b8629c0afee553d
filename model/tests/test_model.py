# ============================================================================
# test_model.py
# Tests of the reference model
# ============================================================================

import pytest

from plb_model import MAX_LENGTH as MIB
from plb_model import (PAGE_BYTES, Block, Check, Code, Command, Format, PageTables, SlotState,
                       Status, build, entry_address, frame_runs, last_error_word, page_count)

ROOT = 0x10_0000


# ------------------------------------------------------------------ helpers
def va_at(l4, l3, l2, l1, offset=0):
    return (l4 << 39) | (l3 << 30) | (l2 << 21) | (l1 << 12) | offset


class Mapper:
    """Builds page tables under one root, one new table frame at a time."""

    def __init__(self, tables, root=ROOT):
        self.tables = tables
        self.root = root
        self.next_frame = root + 1

    def leaf_table(self, va):
        frame = self.root
        for level in (4, 3, 2):
            address = entry_address(frame, va, level)
            value, _ = self.tables.read(address)
            if not value & 1:
                value = (self.next_frame << 12) | 1
                self.next_frame += 1
                self.tables.write(address, value)
            frame = value >> 12 & ((1 << 40) - 1)
        return frame

    def map(self, va, frames, flags=0x1):
        for index, frame in enumerate(frames):
            page_va = ((va >> 12) + index) << 12
            self.tables.write(entry_address(self.leaf_table(page_va), page_va, 1), (frame << 12) | flags)

    def entry(self, va, level):
        frame = self.root
        for step in range(4, level, -1):
            frame = self.tables.read(entry_address(frame, va, step))[0] >> 12 & ((1 << 40) - 1)
        return entry_address(frame, va, level)


def command(fmt, va, length, slot=0, tag=1, root=ROOT):
    return Command(va=va, length=length, root=root, slot=slot, fmt=fmt, tag=tag)


def words(data, size):
    return [int.from_bytes(data[offset:offset + size], "little") for offset in range(0, len(data), size)]


@pytest.fixture
def tables():
    return PageTables()


# ------------------------------------------------------------------ packing
def test_command_fields_sit_at_their_bits():
    word = Command(va=0xABCD_1234_5678, length=0x1F_FFFF, root=0xFF_FFFF_FFFF, slot=0xA,
                   fmt=Format.SGL, tag=0x1ABC).to_word()
    assert word & ((1 << 48) - 1) == 0xABCD_1234_5678
    assert (word >> 48) & 0x1F_FFFF == 0x1F_FFFF
    assert (word >> 69) & ((1 << 40) - 1) == 0xFF_FFFF_FFFF
    assert (word >> 109) & 0xF == 0xA
    assert (word >> 113) & 0x3 == 1
    assert word >> 115 == 0x1ABC
    assert Command.from_word(word).to_word() == word


def test_status_fields_sit_at_their_bits():
    status = Status(tag=0x1FFF, slot=0xF, code=Code.TABLE_READ_ERROR, list_bytes=2048, entries=256,
                    level=4, pages=257)
    word = status.to_word()
    assert word == 0x1FFF | (0xF << 13) | (6 << 17) | (2048 << 21) | (256 << 33) | (4 << 42) | (257 << 45)
    assert word >> 54 == 0
    assert Status.from_word(word) == status


def test_fields_that_do_not_fit_are_refused():
    with pytest.raises(ValueError):
        Command(va=1 << 48, length=1, root=0, slot=0, fmt=0, tag=0).to_word()
    with pytest.raises(ValueError):
        Status(tag=0, slot=16, code=0).to_word()
    with pytest.raises(ValueError):
        Status.from_word(1 << 60)


def test_last_error_layout():
    status = Status(tag=0x1234, slot=0x9, code=Code.PAGE_FAULT)
    assert last_error_word(status) == (1 << 31) | (0x1234 << 8) | (0x9 << 4) | 5


# ------------------------------------------------------------------ PRP
def test_prp_entry_zero_keeps_the_offset(tables):
    va = va_at(1, 2, 3, 4, 0x123)
    frames = [0x5_0000, 0x7_0000, 0x6_0000]
    Mapper(tables).map(va, frames)
    result = build(tables, command(Format.PRP, va, 2 * PAGE_BYTES + 100))
    assert result.status == Status(1, 0, Code.OK, list_bytes=24, entries=3, pages=3)
    assert words(result.data, 8) == [(0x5_0000 << 12) | 0x123, 0x7_0000 << 12, 0x6_0000 << 12]


def test_prp_spans_two_leaf_tables(tables):
    va = va_at(1, 2, 3, 0x1FE)
    frames = [0x100, 0x200, 0x300, 0x400]
    Mapper(tables).map(va, frames)
    result = build(tables, command(Format.PRP, va, 4 * PAGE_BYTES))
    assert words(result.data, 8) == [frame << 12 for frame in frames]


def test_prp_page_limit(tables):
    va = va_at(1, 2, 3, 0x100, 0xFFF)
    Mapper(tables).map(va, list(range(0x1000, 0x1000 + 257)))
    assert page_count(va, MIB - 0xFFF) == 256
    assert build(tables, command(Format.PRP, va, MIB - 0xFFF)).status.code == Code.OK
    assert page_count(va, MIB - 0xFFE) == 257
    assert build(tables, command(Format.PRP, va, MIB - 0xFFE)).status == Status(1, 0, Code.LENGTH_ERROR)
    assert build(tables, command(Format.SGL, va, MIB - 0xFFE)).status.code == Code.OK


@pytest.mark.parametrize("fmt", [Format.PRP, Format.SGL])
@pytest.mark.parametrize("length", [0, MIB + 1, (1 << 21) - 1])
def test_length_limits(tables, fmt, length):
    result = build(tables, command(fmt, va_at(1, 1, 1, 1), length))
    assert result.status == Status(1, 0, Code.LENGTH_ERROR)
    assert result.data == b""


def test_only_the_present_bit_and_frame_bits_count(tables):
    va = va_at(3, 3, 3, 3)
    mapper = Mapper(tables)
    mapper.map(va, [0xABCDE], flags=0xFFF0_0000_0000_0083)
    mapper.map(va + PAGE_BYTES, [0x12345], flags=0x8000_0000_0000_0001)
    result = build(tables, command(Format.PRP, va, 2 * PAGE_BYTES))
    assert words(result.data, 8) == [0xABCDE << 12, 0x12345 << 12]
    tables.write(mapper.entry(va + PAGE_BYTES, 1), 0x12345 << 12)
    assert build(tables, command(Format.PRP, va, 2 * PAGE_BYTES)).status.code == Code.PAGE_FAULT


# ------------------------------------------------------------------ SGL
def test_frame_runs():
    assert frame_runs([5, 6, 7, 9, 10, 4, 4, 5]) == [(0, 3), (3, 2), (5, 1), (6, 2)]


def test_sgl_merges_runs_and_cuts_the_last(tables):
    va = va_at(1, 2, 3, 0x1FE, 0x800)
    frames = [0x10, 0x11, 0x12, 0x20, 0x30, 0x31]
    Mapper(tables).map(va, frames)
    length = 5 * PAGE_BYTES + 0x100
    result = build(tables, command(Format.SGL, va, length))
    assert result.status == Status(1, 0, Code.OK, list_bytes=48, entries=3, pages=6)
    descriptors = words(result.data, 16)
    assert [word & ((1 << 64) - 1) for word in descriptors] == [(0x10 << 12) | 0x800, 0x20 << 12, 0x30 << 12]
    sizes = [(word >> 64) & 0xFFFF_FFFF for word in descriptors]
    assert sizes == [3 * PAGE_BYTES - 0x800, PAGE_BYTES, PAGE_BYTES + 0x900]
    assert sum(sizes) == length
    assert all(word >> 96 == 0 for word in descriptors)


def test_sgl_one_run_of_257_pages(tables):
    va = va_at(1, 2, 3, 0x190, 0x800)
    Mapper(tables).map(va, list(range(0x4000, 0x4000 + 257)))
    result = build(tables, command(Format.SGL, va, MIB))
    assert result.status == Status(1, 0, Code.OK, list_bytes=16, entries=1, pages=257)
    assert words(result.data, 16) == [(MIB << 64) | (0x4000 << 12) | 0x800]


def test_sgl_list_full(tables):
    va = va_at(1, 2, 3, 0x000)
    Mapper(tables).map(va, list(range(0x100, 0x100 + 2 * 200, 2)))
    result = build(tables, command(Format.SGL, va, 129 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.LIST_FULL, list_bytes=2048, entries=128, pages=128)
    exact = build(tables, command(Format.SGL, va, 128 * PAGE_BYTES))
    assert exact.status == Status(1, 0, Code.OK, list_bytes=2048, entries=128, pages=128)


def test_sgl_fault_before_and_after_the_full_list(tables):
    va = va_at(1, 2, 3, 0x000)
    mapper = Mapper(tables)
    mapper.map(va, list(range(0x100, 0x100 + 2 * 200, 2)))
    tables.write(mapper.entry(va + 150 * PAGE_BYTES, 1), 0)
    assert build(tables, command(Format.SGL, va, 200 * PAGE_BYTES)).status.code == Code.LIST_FULL
    tables.write(mapper.entry(va + 90 * PAGE_BYTES, 1), 0)
    result = build(tables, command(Format.SGL, va, 200 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, list_bytes=90 * 16, entries=90, level=1, pages=90)


# ------------------------------------------------------------------ faults and read errors
@pytest.mark.parametrize("level", [4, 3, 2, 1])
def test_fault_at_the_first_page(tables, level):
    va = va_at(7, 6, 5, 4, 0x10)
    mapper = Mapper(tables)
    mapper.map(va, [0x900, 0x901])
    tables.write(mapper.entry(va, level), 0)
    result = build(tables, command(Format.PRP, va, PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, level=level)
    assert result.data == b""


def test_leaf_fault_in_the_middle(tables):
    va = va_at(7, 6, 5, 4)
    mapper = Mapper(tables)
    mapper.map(va, list(range(0x900, 0x920)))
    tables.write(mapper.entry(va + 7 * PAGE_BYTES, 1), 0x907 << 12)
    result = build(tables, command(Format.PRP, va, 20 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, list_bytes=56, entries=7, level=1, pages=7)


@pytest.mark.parametrize("level", [4, 3, 2])
def test_directory_fault_of_the_second_table_keeps_the_first(tables, level):
    va = va_at(0xFF, 0x1FF, 0x1FF, 0x1FC)
    mapper = Mapper(tables)
    mapper.map(va, list(range(0x900, 0x90A)))
    tables.write(mapper.entry(va + 4 * PAGE_BYTES, level), 0)
    result = build(tables, command(Format.PRP, va, 10 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, list_bytes=32, entries=4, level=level, pages=4)


@pytest.mark.parametrize("level", [4, 3, 2])
def test_directory_read_error(tables, level):
    va = va_at(9, 8, 7, 6)
    mapper = Mapper(tables)
    mapper.map(va, [0x900])
    tables.add_read_error(mapper.entry(va, level))
    result = build(tables, command(Format.SGL, va, PAGE_BYTES))
    assert result.status == Status(1, 0, Code.TABLE_READ_ERROR, level=level)


def test_leaf_read_error_ends_before_the_first_page_of_the_beat(tables):
    va = va_at(9, 8, 7, 3)
    mapper = Mapper(tables)
    mapper.map(va, list(range(0x900, 0x928)))
    tables.add_read_error(mapper.entry(va + 15 * PAGE_BYTES, 1))
    result = build(tables, command(Format.PRP, va, 40 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.TABLE_READ_ERROR, list_bytes=104, entries=13, level=1, pages=13)


def test_read_error_before_a_fault_in_the_same_beat(tables):
    va = va_at(9, 8, 7, 8)
    mapper = Mapper(tables)
    mapper.map(va, list(range(0x900, 0x910)))
    tables.write(mapper.entry(va + 10 * PAGE_BYTES, 1), 0)
    tables.add_read_error(mapper.entry(va + 8 * PAGE_BYTES, 1))
    result = build(tables, command(Format.PRP, va, 16 * PAGE_BYTES))
    assert (result.status.code, result.status.pages) == (Code.TABLE_READ_ERROR, 8)


# ------------------------------------------------------------------ slots
def test_slot_opens_fills_and_is_reused(tables):
    va = va_at(1, 1, 1, 1)
    Mapper(tables).map(va, [0x900, 0x950])
    block = Block()
    assert block.slots[3].state == SlotState.FREE
    assert block.accept(command(Format.PRP, va, 2 * PAGE_BYTES, slot=3), tables) is None
    assert (block.slots[3].state, block.slots[3].generation, block.slots[3].fill) == (SlotState.FILLING, 1, 0)
    busy = block.accept(command(Format.SGL, va, PAGE_BYTES, slot=3, tag=2), tables)
    assert busy == Status(2, 3, Code.SLOT_BUSY)
    assert block.slots[3].generation == 1
    status = block.complete(3)
    assert status == Status(1, 3, Code.OK, list_bytes=16, entries=2, pages=2)
    assert (block.slots[3].state, block.slots[3].fill) == (SlotState.DONE, 16)
    assert block.line(3, 0) == (0x900 << 12).to_bytes(8, "little") + (0x950 << 12).to_bytes(8, "little") + bytes(48)
    assert block.run(command(Format.SGL, va, PAGE_BYTES, slot=3, tag=3), tables).code == Code.OK
    assert block.slots[3].generation == 2
    assert block.slot_state_word() == 2 << 6


def test_immediate_outcomes_leave_the_slot(tables):
    block = Block()
    assert block.run(command(Format.RESERVED, 0, PAGE_BYTES, slot=5), tables) == Status(1, 5, Code.BAD_FORMAT)
    assert block.run(command(Format.INVALIDATE, 0, 0, slot=6), tables) == Status(1, 6, Code.OK)
    assert block.slots[5] == block.slots[6] == block.slots[0]
    length_error = block.run(command(Format.PRP, 0, 0, slot=7), tables)
    assert length_error == Status(1, 7, Code.LENGTH_ERROR)
    assert (block.slots[7].state, block.slots[7].generation, block.slots[7].fill) == (SlotState.DONE, 1, 0)


def test_generation_counts_every_open(tables):
    block = Block()
    for _ in range(257):
        block.run(command(Format.PRP, 0, 0, slot=1), tables)
    assert block.slots[1].generation == 257


def test_read_checks(tables):
    va = va_at(1, 1, 1, 1)
    Mapper(tables).map(va, list(range(0x900, 0x918)))
    block = Block()
    assert block.check(2, 0, 0) == Check.HOLD
    block.accept(command(Format.PRP, va, 24 * PAGE_BYTES, slot=2), tables)
    assert block.check(2, 0, 0) == Check.ERROR
    assert block.check(2, 0, 1) == Check.HOLD
    block.slots[2].fill = 128
    assert [block.check(2, line, 1) for line in range(3)] == [Check.PROCEED, Check.PROCEED, Check.HOLD]
    block.complete(2)
    assert [block.check(2, line, 1) for line in range(4)] == [Check.PROCEED] * 3 + [Check.ERROR]
    assert block.check(2, 32, 1) == Check.ERROR
    assert block.check(2, 0, 1, burst_ok=False) == Check.ERROR
    block.reset()
    assert block.check(2, 0, 0) == Check.HOLD


def test_short_last_line_is_readable_once_done(tables):
    va = va_at(2, 2, 2, 2)
    Mapper(tables).map(va, [0x901, 0x903, 0x905])
    block = Block()
    block.accept(command(Format.PRP, va, 12 * 1024, slot=4), tables)
    block.slots[4].fill = 24
    assert block.check(4, 0, 1) == Check.HOLD
    assert block.complete(4).list_bytes == 24
    assert block.check(4, 0, 1) == Check.PROCEED
    assert block.line(4, 0)[24:] == bytes(40)
