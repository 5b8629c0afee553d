# ============================================================================
# test_held_reads.py
# Reads held across many opens of their slot
# ============================================================================

import pytest

from plb_model import PAGE_BYTES, Block, Check, Command, Format, PageTables, entry_address

ROOT = 0x20_0000
ROUNDS = 512


# ------------------------------------------------------------------ helpers
def one_page_tables(frame=0x7_1234):
    """Tables under ROOT that map one page at va 0 to `frame`."""
    tables = PageTables()
    table = ROOT
    for level in (4, 3, 2):
        tables.write(entry_address(table, 0, level), ((table + 1) << 12) | 1)
        table += 1
    tables.write(entry_address(table, 0, 1), (frame << 12) | 1)
    return tables


def open_slot(block, tables, slot, listed, tag=1):
    """Opens `slot` with an empty list, or with the one-page list when listed."""
    length = PAGE_BYTES if listed else 0
    fmt = Format.PRP if listed or tag % 2 == 0 else Format.SGL
    status = block.run(Command(va=0, length=length, root=ROOT, slot=slot, fmt=fmt, tag=tag), tables)
    assert status.list_bytes == (8 if listed else 0)


def eight_bit_check(block, slot, line, generation):
    """The release 2.1 reading, whose use count is the generation modulo 256."""
    copy = Block(slots=[type(entry)(**vars(entry)) for entry in block.slots])
    copy.slots[slot].generation %= 256
    return copy.check(slot, line, generation % 256)


# ------------------------------------------------------------------ single slot
@pytest.mark.parametrize("opens", [1, 2, 255, 256, 257, 511, 512, 513, 768, 1024])
def test_read_across_opens_is_an_error(opens):
    tables = one_page_tables()
    block = Block()
    open_slot(block, tables, 4, listed=False)
    generation = block.slots[4].generation
    for number in range(opens):
        open_slot(block, tables, 4, listed=number == opens - 1, tag=number)
    assert block.check(4, 0, generation) == Check.ERROR
    assert block.check(4, 0, block.slots[4].generation) == Check.PROCEED


@pytest.mark.parametrize("opens", [256, 512])
def test_eight_bit_count_would_serve_the_newest_list(opens):
    tables = one_page_tables()
    block = Block()
    for number in range(opens):
        open_slot(block, tables, 9, listed=number == opens - 1, tag=number)
    assert block.check(9, 0, 0) == Check.ERROR
    assert eight_bit_check(block, 9, 0, 0) == Check.PROCEED


# ------------------------------------------------------------------ bench layout
# The held_read_opens run of the testbench: per phase, four reads in the AR
# queue accepted after the given round, and one read in the hold table whose
# slot first opens in the given round. Every slot opens in every later round,
# the last round with a one-page list.
PHASES = [
    {"queue": {0: 0, 5: 255, 10: 256, 15: 257}, "hold": (3, ROUNDS - 255)},
    {"queue": {15: 0, 6: 255, 11: 256, 1: 257}, "hold": (7, ROUNDS - 256)},
]


def test_bench_layout():
    tables = one_page_tables()
    block = Block()
    seen = []
    tag = 0
    for phase in PHASES:
        hold_slot, hold_first = phase["hold"]
        reads = {}

        # slots holding a list are emptied first, so an early check gives ERROR too
        for slot in list(phase["queue"]) + [hold_slot]:
            if block.slots[slot].final:
                open_slot(block, tables, slot, listed=False)
        reads[hold_slot] = block.slots[hold_slot].generation
        for slot, after in phase["queue"].items():
            if after == 0:
                reads[slot] = block.slots[slot].generation

        for round_number in range(1, ROUNDS + 1):
            opening = list(phase["queue"]) + ([hold_slot] if round_number >= hold_first else [])
            for slot in opening:
                tag += 1
                open_slot(block, tables, slot, listed=round_number == ROUNDS, tag=tag)
            for slot, generation in reads.items():
                assert block.check(slot, 0, generation) != Check.PROCEED
            for slot, after in phase["queue"].items():
                if after == round_number:
                    reads[slot] = block.slots[slot].generation

        for slot, generation in reads.items():
            opens = block.slots[slot].generation - generation
            assert block.check(slot, 0, generation) == Check.ERROR
            seen.append((slot, opens, eight_bit_check(block, slot, 0, generation)))

    by_count = {}
    for slot, opens, _ in seen:
        by_count.setdefault(opens, set()).add(slot)
    assert {opens: len(slots) >= 2 for opens, slots in by_count.items()} == {255: True, 256: True, 257: True,
                                                                          512: True}
    assert sorted(opens for _, opens, check in seen if check == Check.PROCEED) == [256, 256, 256, 512, 512]
