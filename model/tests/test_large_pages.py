# ============================================================================
# test_large_pages.py
# Walks through table entries with bit 7 set
# ============================================================================

import pytest

from plb_model import PAGE_BYTES, Block, Code, Command, Format, PageTables, Status, build, entry_address

ROOT = 0x20_0000


# ------------------------------------------------------------------ helpers
def va_at(l4, l3, l2, l1, offset=0):
    return (l4 << 39) | (l3 << 30) | (l2 << 21) | (l1 << 12) | offset


def map_pages(tables, va, frames, leaf_flags=0x001):
    """Maps consecutive pages under ROOT, one new table frame per missing
    directory entry."""
    next_frame = ROOT + 1 + len(tables.entries)
    for index, frame in enumerate(frames):
        page_va = ((va >> 12) + index) << 12
        table = ROOT
        for level in (4, 3, 2):
            address = entry_address(table, page_va, level)
            value, _ = tables.read(address)
            if not value & 1:
                value = (next_frame << 12) | 0x003
                next_frame += 1
                tables.write(address, value)
            table = value >> 12 & ((1 << 40) - 1)
        tables.write(entry_address(table, page_va, 1), (frame << 12) | leaf_flags)


def entry_of(tables, va, level):
    table = ROOT
    for step in range(4, level, -1):
        table = tables.read(entry_address(table, va, step))[0] >> 12 & ((1 << 40) - 1)
    return entry_address(table, va, level)


def set_bits(tables, address, set_mask, clear_mask=0):
    value, _ = tables.read(address)
    tables.write(address, (value | set_mask) & ~clear_mask)


def command(fmt, va, length, slot=0, tag=1):
    return Command(va=va, length=length, root=ROOT, slot=slot, fmt=fmt, tag=tag)


# ------------------------------------------------------------------ directory levels
@pytest.mark.parametrize("fmt", [Format.PRP, Format.SGL])
@pytest.mark.parametrize("level", [4, 3, 2])
def test_directory_bit_7_faults_at_its_level(fmt, level):
    tables = PageTables()
    va = va_at(5, 6, 7, 8, 0x40)
    map_pages(tables, va, [0x900, 0x901, 0x902])
    set_bits(tables, entry_of(tables, va, level), 0x080)
    result = build(tables, command(fmt, va, 2 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, level=level)
    assert result.data == b""


@pytest.mark.parametrize("level", [4, 3, 2])
def test_directory_bit_7_faults_as_a_non_present_entry(level):
    va = va_at(5, 6, 7, 8)
    outcomes = []
    for set_mask, clear_mask in ((0x080, 0), (0x080, 0x001), (0, 0x001)):
        tables = PageTables()
        map_pages(tables, va, list(range(0x900, 0x904)))
        set_bits(tables, entry_of(tables, va, level), set_mask, clear_mask)
        block = Block()
        outcomes.append((block.run(command(Format.SGL, va, 4 * PAGE_BYTES), tables), block.slots[0].data))
    assert outcomes[0] == outcomes[1] == outcomes[2]
    assert outcomes[0][0].code == Code.PAGE_FAULT


@pytest.mark.parametrize("level", [4, 3, 2])
def test_second_table_bit_7_keeps_the_first_table(level):
    tables = PageTables()
    va = va_at(0xFF, 0x1FF, 0x1FF, 0x1FC)
    map_pages(tables, va, list(range(0x900, 0x90A)))
    set_bits(tables, entry_of(tables, va + 4 * PAGE_BYTES, level), 0x080)
    result = build(tables, command(Format.PRP, va, 10 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, list_bytes=32, entries=4, level=level, pages=4)
    assert result.data == b"".join((frame << 12).to_bytes(8, "little") for frame in range(0x900, 0x904))


# ------------------------------------------------------------------ leaf level
@pytest.mark.parametrize("flags", [0x081, 0x083, 0x0FF, 0x8000_0000_0000_0081])
def test_leaf_bit_7_is_ignored(flags):
    tables = PageTables()
    va = va_at(1, 2, 3, 4, 0x10)
    map_pages(tables, va, [0x700, 0x701, 0x703], leaf_flags=flags)
    result = build(tables, command(Format.SGL, va, 3 * PAGE_BYTES - 0x10))
    assert result.status == Status(1, 0, Code.OK, list_bytes=32, entries=2, pages=3)


def test_leaf_bit_7_without_bit_0_faults_at_the_leaf():
    tables = PageTables()
    va = va_at(1, 2, 3, 4)
    map_pages(tables, va, [0x700, 0x701, 0x702])
    set_bits(tables, entry_of(tables, va + PAGE_BYTES, 1), 0x080, 0x001)
    result = build(tables, command(Format.PRP, va, 3 * PAGE_BYTES))
    assert result.status == Status(1, 0, Code.PAGE_FAULT, list_bytes=8, entries=1, level=1, pages=1)
