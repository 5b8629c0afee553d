# ============================================================================
# test_walk_cache.py
# Walk-cache fills and directory read counts
# ============================================================================

import pytest

from plb_model import (PAGE_BYTES, Block, Code, Command, Format, PageTables, WalkCache, cache_index,
                       cache_prefix, entry_address)

ROOT = 0x30_0000


# ------------------------------------------------------------------ helpers
def va_at(l4, l3, l2, l1, offset=0):
    return (l4 << 39) | (l3 << 30) | (l2 << 21) | (l1 << 12) | offset


class Tables(PageTables):
    """Page tables under any root, with new table frames counted up."""

    def __init__(self):
        super().__init__()
        self.next_frame = 0x40_0000

    def map(self, root, va, pages):
        for page in range(pages):
            page_va = ((va >> 12) + page) << 12
            table = root
            for level in (4, 3, 2):
                address = entry_address(table, page_va, level)
                value, _ = self.read(address)
                if not value & 1:
                    value = (self.next_frame << 12) | 0x001
                    self.next_frame += 1
                    self.write(address, value)
                table = value >> 12 & ((1 << 40) - 1)
            self.write(entry_address(table, page_va, 1), ((0x9000 + page) << 12) | 0x001)

    def entry(self, root, va, level):
        table = root
        for step in range(4, level, -1):
            table = self.read(entry_address(table, va, step))[0] >> 12 & ((1 << 40) - 1)
        return entry_address(table, va, level)

    def change(self, root, va, level, set_mask, clear_mask=0):
        address = self.entry(root, va, level)
        value, _ = self.read(address)
        self.write(address, (value | set_mask) & ~clear_mask)


class Walker:
    """Runs commands one after another on one block, with fresh tags."""

    def __init__(self, tables):
        self.tables = tables
        self.block = Block()
        self.tag = 0

    def run(self, va, pages, root=ROOT, fmt=Format.PRP):
        self.tag += 1
        command = Command(va=va, length=pages * PAGE_BYTES, root=root, slot=self.tag % 16, fmt=fmt, tag=self.tag)
        status = self.block.run(command, self.tables)
        return status, self.block.reads[self.tag]


# ------------------------------------------------------------------ index
def test_index_folds_prefix_and_root_with_a_level_salt():
    assert cache_index(2, 0, 0) == 0x00
    assert cache_index(3, 0, 0) == 0x2A
    assert cache_index(4, 0, 0) == 0x55
    assert cache_index(2, 0x7F << 7, 0) == 0x7F
    assert cache_index(2, 0x3F << 21, 0x1F << 35) == 0x3F ^ 0x1F
    assert all(0 <= cache_index(level, prefix, root) < 128
               for level in (2, 3, 4) for prefix in (0, 0x7FF_FFFF) for root in (0, 0xFF_FFFF_FFFF))


def test_prefix_of_each_level():
    va = va_at(0x1AB, 0x0CD, 0x0EF, 0x012, 0x345)
    assert cache_prefix(va, 4) == 0x1AB
    assert cache_prefix(va, 3) == (0x1AB << 9) | 0x0CD
    assert cache_prefix(va, 2) == (0x1AB << 18) | (0x0CD << 9) | 0x0EF


# ------------------------------------------------------------------ fills
def test_walk_fills_every_level_and_hits_the_nearest():
    tables = Tables()
    va = va_at(1, 2, 3, 4)
    tables.map(ROOT, va, 2)
    walker = Walker(tables)
    assert walker.run(va, 2)[1] == 3
    assert walker.run(va, 2)[1] == 0
    tables.map(ROOT, va_at(1, 2, 9, 0), 1)
    tables.map(ROOT, va_at(1, 7, 0, 0), 1)
    assert walker.run(va_at(1, 2, 9, 0), 1)[1] == 1
    assert walker.run(va_at(1, 7, 0, 0), 1)[1] == 2


@pytest.mark.parametrize("level", [4, 3, 2])
@pytest.mark.parametrize("set_mask, clear_mask", [(0x080, 0), (0x080, 0x001), (0, 0x001)])
def test_faulting_entry_is_never_installed(level, set_mask, clear_mask):
    tables = Tables()
    cached = va_at(1, 2, 3, 4)
    beside = {4: va_at(5, 0, 0, 0), 3: va_at(1, 6, 0, 0), 2: va_at(1, 2, 6, 0)}[level]
    tables.map(ROOT, cached, 1)
    tables.map(ROOT, beside, 1)
    tables.change(ROOT, beside, level, set_mask, clear_mask)
    walker = Walker(tables)
    assert walker.run(cached, 1)[1] == 3
    first = walker.run(beside, 1)
    again = walker.run(beside, 1)
    assert first[0].code == again[0].code == Code.PAGE_FAULT
    assert first[0].level == again[0].level == level
    assert first[1] == again[1] == 1
    assert walker.run(cached, 1)[1] == 0


def test_read_error_is_never_installed():
    tables = Tables()
    va = va_at(1, 2, 3, 4)
    tables.map(ROOT, va, 1)
    tables.add_read_error(tables.entry(ROOT, va, 3))
    walker = Walker(tables)
    status, reads = walker.run(va, 1)
    assert (status.code, status.level, reads) == (Code.TABLE_READ_ERROR, 3, 2)
    status, reads = walker.run(va, 1)
    assert (status.code, status.level, reads) == (Code.TABLE_READ_ERROR, 3, 1)


def test_second_table_is_walked_below_its_nearest_hit():
    tables = Tables()
    va = va_at(1, 2, 3, 0x1FC)
    tables.map(ROOT, va, 8)
    walker = Walker(tables)
    assert walker.run(va, 8)[1] == 4
    assert walker.run(va, 8)[1] == 0
    tables.change(ROOT, va + 4 * PAGE_BYTES, 2, 0x080)
    walker = Walker(tables)
    status, reads = walker.run(va, 8, fmt=Format.SGL)
    assert (status.code, status.level, status.pages, reads) == (Code.PAGE_FAULT, 2, 4, 4)


def test_leaf_stop_in_the_first_table_leaves_the_count_open():
    tables = Tables()
    va = va_at(1, 2, 3, 0x1FC)
    tables.map(ROOT, va, 8)
    tables.change(ROOT, va + PAGE_BYTES, 1, 0, 0x001)
    walker = Walker(tables)
    status, reads = walker.run(va, 8)
    assert (status.code, status.level, status.pages, reads) == (Code.PAGE_FAULT, 1, 1, None)
    assert not walker.block.cache.exact
    walker.block.accept(Command(va=0, length=0, root=0, slot=0, fmt=Format.INVALIDATE, tag=99), tables)
    assert walker.block.cache.exact
    assert walker.run(va_at(1, 2, 3, 0), 1)[1] == 3


def test_sweeps_empty_the_cache():
    tables = Tables()
    va = va_at(1, 2, 3, 4)
    tables.map(ROOT, va, 1)
    walker = Walker(tables)
    walker.run(va, 1)
    walker.block.accept(Command(va=0, length=0, root=0, slot=0, fmt=Format.INVALIDATE, tag=99), tables)
    assert walker.run(va, 1)[1] == 3
    walker.block.reset()
    assert walker.run(va, 1)[1] == 3


def test_index_conflict_evicts():
    # Flipping root bits 0 and 7 keeps every index, so the two roots share
    # the lines of each level.
    tables = Tables()
    va = va_at(1, 2, 3, 4)
    other = ROOT ^ 0x81
    tables.map(ROOT, va, 1)
    tables.map(other, va, 1)
    walker = Walker(tables)
    assert walker.run(va, 1)[1] == 3
    assert walker.run(va, 1, root=other)[1] == 3
    assert walker.run(va, 1)[1] == 3
    cache = WalkCache()
    cache.fill(2, va, ROOT, 0x1234_5001)
    assert cache.lookup(2, va, ROOT) == 0x12345
    cache.fill(2, va, other, 0x6789_A001)
    assert cache.lookup(2, va, ROOT) is None
