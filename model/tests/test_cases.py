# ============================================================================
# test_cases.py
# Tests of the generated testbench case files
# ============================================================================

import pytest

import gen_cases
from gen_cases import RECORD_COMMAND, RECORD_DIRECTORY_READS, RECORD_READ_ERRORS, RECORD_TABLE, parse
from plb_model import (LARGE_PAGE, Block, Code, Command, Format, PageTables, Status, entry_address,
                       entry_frame)

FILES = gen_cases.generate()
WORD_LIMIT = 4000


def replay(records):
    """Statuses and list words that the model gives for the parsed records. A
    command whose record expects SLOT_BUSY is issued while the command before
    it still fills its slot, as the testbench does. A directory-reads record
    must equal the model's count for the command after it."""
    tables = PageTables()
    block = Block()
    results = []
    held = None
    reads = None
    for kind, count, words in records:
        if kind == RECORD_DIRECTORY_READS:
            reads = count
            continue
        if kind == RECORD_TABLE:
            for index in range(count):
                tables.write(words[2 * index], words[2 * index + 1])
            continue
        if kind == RECORD_READ_ERRORS:
            for address in words:
                assert address % 64 == 0
                tables.add_read_error(address)
            continue
        command = Command.from_word(words[0] | (words[1] << 64))
        expected = Status.from_word(words[2])
        if held and expected.code != Code.SLOT_BUSY:
            finish(block, held, results)
            held = None
        status = block.accept(command, tables)
        if reads is not None:
            assert block.reads[command.tag] == reads, f"tag {command.tag}"
            reads = None
        if status is None:
            held = (command, expected, words[3:])
        else:
            results.append((command, expected, status, words[3:], []))
            if held:
                results.insert(len(results) - 1, finish(block, held, None))
                held = None
    if held:
        finish(block, held, results)
    return results


def finish(block, held, results):
    command, expected, words = held
    status = block.complete(command.slot)
    data = block.slots[command.slot].data if status.list_bytes else b""
    listed = [int.from_bytes(data[offset:offset + 8], "little") for offset in range(0, len(data), 8)]
    entry = (command, expected, status, words, listed)
    if results is not None:
        results.append(entry)
    return entry


@pytest.mark.parametrize("name", sorted(FILES))
def test_file_parses_and_replays(name):
    records = parse(FILES[name])
    kinds = [kind for kind, _, _ in records]
    assert RECORD_COMMAND in kinds
    assert kinds.index(RECORD_COMMAND) > max((index for index, kind in enumerate(kinds)
                                              if kind not in (RECORD_COMMAND, RECORD_DIRECTORY_READS)), default=-1)
    for command, expected, status, words, listed in replay(records):
        assert expected == status
        assert words == listed
        assert len(words) * 8 == status.list_bytes


@pytest.mark.parametrize("name", sorted(FILES))
def test_file_is_small_with_distinct_tags(name):
    records = parse(FILES[name])
    assert sum(1 + len(words) for _, _, words in records) < WORD_LIMIT
    commands = [Command.from_word(words[0] | (words[1] << 64)) for kind, _, words in records if kind == RECORD_COMMAND]
    tags = [command.tag for command in commands]
    assert len(set(tags)) == len(tags)
    assert len(commands) <= 16


def test_slots_are_distinct_but_where_a_case_reuses_one():
    for name, text in FILES.items():
        records = parse(text)
        slots = [Command.from_word(words[0] | (words[1] << 64)).slot
                 for kind, _, words in records if kind == RECORD_COMMAND]
        reused = len(slots) - len(set(slots))
        assert reused == (2 if name == "bad_format.hex" else 0), name


def test_generation_is_repeatable():
    assert gen_cases.generate() == FILES


def statuses(name):
    return [status for _, status, _, _, _ in replay(parse(FILES[name]))]


def test_faults_cover_every_level_at_first_and_middle_pages():
    found = {(status.level, status.pages > 0) for status in statuses("faults.hex") if status.code == Code.PAGE_FAULT}
    assert found >= {(level, middle) for level in (1, 2, 3, 4) for middle in (False, True)}


def test_read_errors_cover_directories_and_leaf_beats():
    found = {(status.level, status.pages > 0) for status in statuses("read_errors.hex")
             if status.code == Code.TABLE_READ_ERROR}
    assert found >= {(4, False), (3, False), (2, False), (2, True), (1, False), (1, True)}


def test_lengths_cover_the_limits():
    results = replay(parse(FILES["lengths.hex"]))
    seen = {(command.fmt, command.length, status.code) for command, status, _, _, _ in results}
    mib = 1 << 20
    assert (Format.PRP, 1, Code.OK) in seen
    assert (Format.PRP, 4096, Code.OK) in seen
    assert (Format.PRP, mib, Code.OK) in seen
    assert (Format.PRP, mib, Code.LENGTH_ERROR) in seen
    assert (Format.SGL, mib, Code.OK) in seen
    for fmt in (Format.PRP, Format.SGL):
        assert (fmt, 0, Code.LENGTH_ERROR) in seen
        assert (fmt, mib + 1, Code.LENGTH_ERROR) in seen
    assert any(status.pages == 257 and status.code == Code.OK for _, status, _, _, _ in results)


def test_slot_busy_follows_a_filling_command_to_its_slot():
    results = replay_in_order("bad_format.hex")
    busy = [index for index, (_, status) in enumerate(results) if status.code == Code.SLOT_BUSY]
    assert len(busy) == 1
    first, second = results[busy[0] - 1][0], results[busy[0]][0]
    assert (first.slot, first.fmt) == (second.slot, Format.PRP)
    assert results[busy[0] - 1][1].code == Code.OK


def replay_in_order(name):
    return [(command, expected) for command, expected, _, _, _ in replay(parse(FILES[name]))]


def test_list_full_and_short_lists():
    full = statuses("list_full.hex")
    assert sum(status.code == Code.LIST_FULL for status in full) >= 3
    assert all(status.list_bytes == 2048 for status in full if status.code == Code.LIST_FULL)
    short = replay(parse(FILES["short_lists.hex"]))
    prp = sorted(status.entries for command, status, _, _, _ in short if command.fmt == Format.PRP)
    sgl = sorted(status.entries for command, status, _, _, _ in short if command.fmt == Format.SGL)
    assert prp == list(range(1, 10))
    assert sgl == list(range(1, 6))


def test_sgl_merge_reaches_one_run_of_257_pages():
    assert any(status.entries == 1 and status.pages == 257 for status in statuses("sgl_merge.hex"))


# ------------------------------------------------------------------ large pages
def large_page_walks():
    """(command, expected status, directory reads, tables) of large_pages.hex."""
    tables = PageTables()
    walks = []
    reads = None
    for kind, count, words in parse(FILES["large_pages.hex"]):
        if kind == RECORD_TABLE:
            for index in range(count):
                tables.write(words[2 * index], words[2 * index + 1])
        elif kind == RECORD_DIRECTORY_READS:
            reads = count
        elif kind == RECORD_COMMAND:
            walks.append((Command.from_word(words[0] | (words[1] << 64)), Status.from_word(words[2]), reads))
            reads = None
    return walks, tables


def stop_entry(tables, command, status):
    """Value of the entry at which a walk stopped."""
    va = ((command.va >> 12) + status.pages) << 12
    frame = command.root
    for level in range(4, status.level, -1):
        frame = entry_frame(tables.read(entry_address(frame, va, level))[0])
    return tables.read(entry_address(frame, va, status.level))[0]


def test_large_pages_fault_at_every_directory_level():
    walks, tables = large_page_walks()
    found = set()
    for command, status, _ in walks:
        if status.code == Code.PAGE_FAULT:
            value = stop_entry(tables, command, status)
            assert value & LARGE_PAGE
            found.add((status.level, bool(value & 1), status.pages > 0))
    first_page = {(level, present, False) for level in (2, 3, 4) for present in (False, True)}
    second_table = {(level, True, True) for level in (2, 3, 4)}
    assert found >= first_page | second_table


def test_large_pages_list_leaf_entries_with_bit_7():
    walks, tables = large_page_walks()
    listed = 0
    for command, status, _ in walks:
        for page in range(status.pages):
            va = ((command.va >> 12) + page) << 12
            frame = command.root
            for level in (4, 3, 2):
                frame = entry_frame(tables.read(entry_address(frame, va, level))[0])
            assert tables.read(entry_address(frame, va, 1))[0] & LARGE_PAGE
            listed += 1
    assert listed >= 20
    assert {command.fmt for command, status, _ in walks if status.code == Code.OK} == {Format.PRP, Format.SGL}


def test_large_pages_count_the_reads_of_every_command():
    walks, _ = large_page_walks()
    assert all(reads is not None for _, _, reads in walks)


def test_large_pages_walk_cache_keeps_normal_entries_only():
    walks, _ = large_page_walks()
    first_walk = {}
    fault_levels = set()
    hits = []
    for index, (command, status, reads) in enumerate(walks):
        key = (command.va, command.length, command.root)
        if key not in first_walk:
            first_walk[key] = index
            continue
        _, first_status, first_reads = walks[first_walk[key]]
        if status.code == Code.PAGE_FAULT:
            assert (status.level, reads) == (first_status.level, first_reads)
            assert reads >= 1
            fault_levels.add(status.level)
        else:
            hits.append((index, first_reads, reads, status.pages == first_status.pages))
    assert fault_levels == {2, 3, 4}
    assert len(hits) == 1
    index, first_reads, reads, same_pages = hits[0]
    assert (first_reads, reads, same_pages) == (3, 0, True)

    # the walks after it are served by the cached level-3 and level-4 entries
    later = [reads for _, status, reads in walks[index + 1:] if status.code == Code.OK]
    assert later[:2] == [1, 2]


def test_reads_records_only_in_the_large_page_file():
    for name, text in FILES.items():
        kinds = [kind for kind, _, _ in parse(text)]
        assert (RECORD_DIRECTORY_READS in kinds) == (name == "large_pages.hex"), name


def test_parse_refuses_a_reads_record_without_a_command():
    text = FILES["large_pages.hex"].replace("ff00000000000000\n", "0400000000000000\nff00000000000000\n")
    with pytest.raises(ValueError, match="not followed by a command"):
        parse(text)


@pytest.mark.parametrize("damage", [
    lambda text: text.replace("0ca5", "0ca6", 1),
    lambda text: text.replace("ff00000000000000\n", ""),
    lambda text: text.replace("\n02000000", "\n04000000", 1),
    lambda text: text + "ff00000000000000\n",
    lambda text: text.replace("\n0100000000", "\n01000000ff", 1),
    lambda text: text.replace("\n02000000", "\n0200000", 1),
])
def test_parse_refuses_a_damaged_file(damage):
    text = FILES["prp_basic.hex"]
    assert damage(text) != text
    with pytest.raises(ValueError):
        parse(damage(text))
