#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Case files of the top-level testbench
# ============================================================================
"""Writes tests/cases/*.hex from the reference model, or with --check compares
the files in a folder with a fresh generation."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from plb_model import (LARGE_PAGE, PAGE_BYTES, Block, Command, Format, PageTables,  # noqa: E402
                       entry_address, table_index)

FILE_MAGIC = 0x0CA5
FILE_VERSION = 1
RECORD_TABLE = 0x01
RECORD_COMMAND = 0x02
RECORD_READ_ERRORS = 0x03
RECORD_DIRECTORY_READS = 0x04
RECORD_END = 0xFF

MASK64 = (1 << 64) - 1
KIB = 1024
MIB = 1 << 20
GIB = 1 << 30
TIB_HALF = 1 << 39


# ------------------------------------------------------------------ case builder
class CaseFile:
    """Page tables, injected read errors and commands of one file. Expected
    results are taken from the model once every table is final."""

    def __init__(self, name, number, title):
        self.name = name
        self.title = title
        self.random = random.Random(0x0CA5_0000 + number)
        self.tables = PageTables()
        self.next_table_frame = 0xC0_0000_0000 + number * 0x10_0000
        self.tag_base = number << 8
        self.commands = []
        self.used_slots = set()
        self.leaf_flags = None
        self.count_reads = False

    # -------------------------------------------------------------- frames
    def table_frame(self):
        frame = self.next_table_frame
        self.next_table_frame += 1
        return frame

    def data_frames(self, runs):
        """Frames for pages given as run lengths: each run is consecutive, and
        a run never continues the one before it."""
        frames = []
        for size in runs:
            start = self.random.randrange(0x100_0000, 0xFF_0000_0000)
            if frames and start == frames[-1] + 1:
                start += 2
            frames.extend(range(start, start + size))
        return frames

    def entry_flags(self, directory=False):
        if self.leaf_flags and not directory:
            return self.random.choice(self.leaf_flags)
        flags = self.random.choice([0x001, 0x003, 0x007, 0x023, 0x083, 0x8000_0000_0000_0063, 0x7FF0_0000_0000_0005])

        # A directory entry drops bit 7 after the draw, so that it stays a
        # table pointer and the files built before the large-page fault keep
        # their random stream.
        return flags & ~LARGE_PAGE if directory else flags

    # -------------------------------------------------------------- tables
    def directory(self, table, va, level):
        """Frame of the next table below the entry of `va` at `level`, made
        present if it is missing."""
        address = entry_address(table, va, level)
        value, _ = self.tables.read(address)
        if value & 1:
            return (value >> 12) & ((1 << 40) - 1)
        frame = self.table_frame()
        self.tables.write(address, ((frame << 12) | self.entry_flags(directory=True)) & MASK64)
        return frame

    def leaf_table(self, root, va):
        frame = root
        for level in (4, 3, 2):
            frame = self.directory(frame, va, level)
        return frame

    def map(self, root, va, frames):
        """Maps consecutive virtual pages from the page of `va` onto frames."""
        first = va >> 12
        for index, frame in enumerate(frames):
            page_va = (first + index) << 12
            leaf = self.leaf_table(root, page_va)
            self.tables.write(entry_address(leaf, page_va, 1), ((frame << 12) | self.entry_flags()) & MASK64)

    def unmap(self, root, va, level):
        """Clears bit 0 of the entry of `va` at `level` and keeps its frame
        bits, so that only the present bit decides."""
        frame = root
        for step in range(4, level, -1):
            value, _ = self.tables.read(entry_address(frame, va, step))
            frame = (value >> 12) & ((1 << 40) - 1)
        address = entry_address(frame, va, level)
        value, _ = self.tables.read(address)
        self.tables.write(address, value & ~1)

    def large_page(self, root, va, level, present=True):
        """Sets bit 7 of the entry of `va` at `level` and keeps its frame bits,
        so that a walk which followed it would still reach a mapped table."""
        frame = root
        for step in range(4, level, -1):
            value, _ = self.tables.read(entry_address(frame, va, step))
            frame = (value >> 12) & ((1 << 40) - 1)
        address = entry_address(frame, va, level)
        value, _ = self.tables.read(address)
        value |= LARGE_PAGE
        self.tables.write(address, value if present else value & ~1)

    def read_error(self, root, va, level):
        """Injects SLVERR at the 64-byte line that holds the entry of `va` at
        `level`."""
        frame = root
        for step in range(4, level, -1):
            value, _ = self.tables.read(entry_address(frame, va, step))
            frame = (value >> 12) & ((1 << 40) - 1)
        self.tables.add_read_error(entry_address(frame, va, level))

    # -------------------------------------------------------------- commands
    def command(self, fmt, va, length, root, comment, slot=None, while_filling=False):
        """Adds a command. With while_filling it is issued while the command
        before it still fills its slot."""
        if slot is None:
            slot = min(set(range(16)) - self.used_slots)
        self.used_slots.add(slot)
        tag = self.tag_base + len(self.commands)
        command = Command(va=va, length=length, root=root, slot=slot, fmt=fmt, tag=tag)
        self.commands.append((command, comment, while_filling))

    def buffer(self, fmt, va, length, runs, comment, root=None):
        """Maps a fresh buffer and adds its command. Returns the root and the
        frames."""
        root = self.table_frame() if root is None else root
        frames = self.data_frames(runs)
        self.map(root, va, frames)
        self.command(fmt, va, length, root, comment)
        return root, frames

    # -------------------------------------------------------------- output
    def results(self):
        """Expected status, list bytes and directory reads of each command, in
        file order."""
        block = Block()
        results = []
        for index, (command, _, while_filling) in enumerate(self.commands):
            if while_filling:
                continue
            status = block.accept(command, self.tables)
            reads = block.reads[command.tag]
            if self.count_reads and (reads is None or not block.cache.exact):
                raise AssertionError(f"{self.name}: tag {command.tag} has no fixed count of directory reads")
            follower = self.commands[index + 1] if index + 1 < len(self.commands) else None
            busy = None
            if follower and follower[2]:
                busy = block.accept(follower[0], self.tables)
                if busy is None:
                    raise AssertionError(f"{self.name}: tag {follower[0].tag} does not complete at once")
            if status is None:
                status = block.complete(command.slot)
            data = block.slots[command.slot].data if status.list_bytes else b""
            results.append((status, data, reads))
            if busy:
                results.append((busy, b"", None))
        return results

    def words(self):
        lines = [f"// {self.name}: {self.title}",
                 "// Generated by model/gen_cases.py from the reference model (model/plb_model.py).",
                 "// Do not edit: run 'make cases' to regenerate.",
                 "// Table entries not listed read as zero (not present)."]
        body = []
        records = 0

        entries = sorted(self.tables.entries.items())
        if entries:
            records += 1
            body.append(f"// table: {len(entries)} entries")
            body.append(word_text((RECORD_TABLE << 56) | len(entries)))
            for address, value in entries:
                body.append(word_text(address))
                body.append(word_text(value))

        errors = sorted(self.tables.read_errors)
        if errors:
            records += 1
            body.append(f"// read errors: SLVERR at {len(errors)} line addresses")
            body.append(word_text((RECORD_READ_ERRORS << 56) | len(errors)))
            for address in errors:
                body.append(word_text(address))

        for (command, comment, while_filling), (status, data, reads) in zip(self.commands, self.results()):
            if status.list_bytes != len(data):
                raise AssertionError(f"{self.name}: tag {command.tag} list bytes disagree")
            records += 1
            body.append(f"// command tag {command.tag} slot {command.slot}: {comment}")
            body.append(f"//   expect code {status.code} bytes {status.list_bytes} entries {status.entries} "
                        f"level {status.level} pages {status.pages}")
            if self.count_reads and not while_filling:
                records += 1
                body.append(f"//   expect {reads} directory reads")
                body.append(word_text((RECORD_DIRECTORY_READS << 56) | reads))
            body.append(word_text((RECORD_COMMAND << 56) | (len(data) // 8)))
            word = command.to_word()
            body.append(word_text(word & MASK64))
            body.append(word_text(word >> 64))
            body.append(word_text(status.to_word()))
            for offset in range(0, len(data), 8):
                body.append(word_text(int.from_bytes(data[offset:offset + 8], "little")))

        lines.append(f"// records: {records}, not counting END")
        lines.append(word_text((FILE_MAGIC << 48) | (FILE_VERSION << 32) | records))
        lines.extend(body)
        lines.append("// end")
        lines.append(word_text(RECORD_END << 56))
        return "\n".join(lines) + "\n"


def parse(text):
    """Records of a case file as (kind, header count, words). Raises
    ValueError on any breach of the format."""
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if len(line) != 16 or any(digit not in "0123456789abcdefABCDEF" for digit in line):
            raise ValueError(f"line {number}: {line!r} is not 16 hex digits")
        words.append(int(line, 16))
    if not words or words[0] >> 48 != FILE_MAGIC or (words[0] >> 32) & 0xFFFF != FILE_VERSION:
        raise ValueError("missing file header")
    expected = words[0] & 0xFFFF_FFFF
    records = []
    position = 1
    while True:
        if position >= len(words):
            raise ValueError("no END record")
        header = words[position]
        kind = header >> 56
        count = header & 0xFFFF_FFFF
        if (header >> 32) & 0xFF_FFFF:
            raise ValueError(f"word {position}: reserved header bits set")
        if kind == RECORD_END:
            if header != RECORD_END << 56 or position != len(words) - 1:
                raise ValueError("END record is not the last word")
            break
        sizes = {RECORD_TABLE: 2 * count, RECORD_COMMAND: 3 + count, RECORD_READ_ERRORS: count,
                 RECORD_DIRECTORY_READS: 0}
        if kind not in sizes:
            raise ValueError(f"word {position}: unknown record kind {kind:#x}")
        size = sizes[kind]
        if position + 1 + size > len(words):
            raise ValueError(f"word {position}: record runs past the end")
        followed = position + 1 < len(words) and words[position + 1] >> 56 == RECORD_COMMAND
        if kind == RECORD_DIRECTORY_READS and not followed:
            raise ValueError(f"word {position}: directory reads record not followed by a command")
        records.append((kind, count, words[position + 1:position + 1 + size]))
        position += 1 + size
    if len(records) != expected:
        raise ValueError(f"header gives {expected} records, file holds {len(records)}")
    return records


def word_text(word):
    if not 0 <= word <= MASK64:
        raise ValueError(f"word {word:#x} is not 64 bits")
    return f"{word:016x}"


def va_at(l4, l3, l2, l1, offset=0):
    return (l4 << 39) | (l3 << 30) | (l2 << 21) | (l1 << 12) | offset


# ------------------------------------------------------------------ cases
def prp_basic():
    case = CaseFile("prp_basic", 1, "PRP lists from one and two leaf tables, with offsets")
    case.buffer(Format.PRP, va_at(0x0FE, 0x011, 0x1A0, 0x033), 4096, [1], "one page, offset 0")
    case.buffer(Format.PRP, va_at(0x0FE, 0x012, 0x001, 0x100, 0x123), 2 * 4096 + 100, [1, 1, 1],
                "three pages from offset 0x123")
    root, _ = case.buffer(Format.PRP, va_at(0x1C3, 0x0A0, 0x050, 0x040, 0x800), 19 * 4096 + 0x200,
                          [1] * 20, "20 pages in one leaf table, offset 0x800")
    case.buffer(Format.PRP, va_at(0x1C3, 0x0A0, 0x050, 0x100, 0x010), 4 * 4096, [1] * 5,
                "5 pages beside the last command, same root", root=root)
    case.buffer(Format.PRP, va_at(0x022, 0x1FF, 0x007, 0x1EA, 0x010), 40 * 4096 - 0x10,
                [1] * 40, "40 pages across two leaf tables")
    case.buffer(Format.PRP, va_at(0x022, 0x0FF, 0x1FF, 0x1F8, 0x400), 16 * 4096, [3, 4, 2, 8],
                "17 pages across a 1 GB boundary")
    case.buffer(Format.PRP, va_at(0x0FF, 0x1FF, 0x1FF, 0x1FA), 12 * 4096, [1] * 12,
                "12 pages across a 512 GB boundary")
    case.buffer(Format.PRP, va_at(0x100, 0x000, 0x000, 0x000, 0xFFF), 2, [1, 1],
                "2 bytes across a page boundary")
    case.buffer(Format.PRP, va_at(0x010, 0x020, 0x030, 0x000), 64 * 4096, [1] * 64,
                "64 pages from the first entry of a table")
    case.buffer(Format.PRP, va_at(0x010, 0x020, 0x031, 0x1BF, 0x008), 65 * 4096 - 0x100, [1] * 65,
                "65 pages up to the last entry of a table")
    return case


def sgl_merge():
    case = CaseFile("sgl_merge", 2, "SGL descriptors over runs of 1 to 257 pages")
    case.buffer(Format.SGL, va_at(0x001, 0x002, 0x003, 0x004, 0x200), 0x300, [1], "one page, 0x300 bytes")
    case.buffer(Format.SGL, va_at(0x003, 0x100, 0x080, 0x190, 0x800), MIB, [257],
                "257 consecutive frames across two tables, one descriptor")
    case.buffer(Format.SGL, va_at(0x004, 0x010, 0x010, 0x000), 47 * 4096,
                [1, 2, 3, 8, 9, 16, 1, 7], "runs of 1 to 16 pages in one table")
    case.buffer(Format.SGL, va_at(0x004, 0x010, 0x011, 0x1F0, 0x0C0), 40 * 4096,
                [5, 20, 6, 10], "a run across the table boundary")
    case.buffer(Format.SGL, va_at(0x004, 0x010, 0x013, 0x1F8), 24 * 4096,
                [8, 8, 8], "runs broken at the table boundary and at beats")
    case.buffer(Format.SGL, va_at(0x005, 0x000, 0x000, 0x101, 0x001), 12 * 4096 - 1,
                [1] * 12, "12 pages, no two consecutive")
    root = case.table_frame()
    descending = [0x55_0000_1000 - index for index in range(6)]
    case.map(root, va_at(0x006, 0x001, 0x002, 0x003), descending)
    case.command(Format.SGL, va_at(0x006, 0x001, 0x002, 0x003), 6 * 4096, root,
                 "descending frames do not merge")
    repeated = [0x66_0000_2000] * 4 + [0x66_0000_2001]
    case.map(root, va_at(0x006, 0x001, 0x002, 0x010), repeated)
    case.command(Format.SGL, va_at(0x006, 0x001, 0x002, 0x010), 5 * 4096, root,
                 "a repeated frame does not merge, same root")
    sizes = []
    random_runs = random.Random(7)
    while sum(sizes) < 100:
        sizes.append(random_runs.randint(1, 20))
    case.buffer(Format.SGL, va_at(0x007, 0x1AB, 0x0CD, 0x011, 0x3C0), 99 * 4096 + 1000, sizes,
                "100 pages in random runs of 1 to 20")
    case.buffer(Format.SGL, va_at(0x008, 0x000, 0x1FE, 0x1FC, 0x004), 6 * 4096 + 0x20,
                [3, 4], "last run cut at the buffer end")
    return case


def faults():
    case = CaseFile("faults", 3, "PAGE_FAULT at levels 4 to 1, first and middle page")
    for level, fmt in ((4, Format.PRP), (3, Format.SGL), (2, Format.PRP), (1, Format.SGL)):
        va = va_at(0x030 + level, 0x040, 0x050, 0x060, 0x100)
        root, _ = case.buffer(fmt, va, 6 * 4096, [3, 4], f"level {level} not present at the first page")
        case.unmap(root, va, level)

    va = va_at(0x041, 0x001, 0x001, 0x010)
    root, _ = case.buffer(Format.PRP, va, 20 * 4096, [1] * 20, "leaf not present at page 7 of 20")
    case.unmap(root, va + 7 * PAGE_BYTES, 1)

    va = va_at(0x042, 0x002, 0x002, 0x020, 0x600)
    root, _ = case.buffer(Format.SGL, va, 30 * 4096, [4, 6, 3, 18], "leaf not present at page 13 of 31")
    case.unmap(root, va + 13 * PAGE_BYTES, 1)

    va = va_at(0x043, 0x003, 0x003, 0x1F0)
    root, _ = case.buffer(Format.PRP, va, 30 * 4096, [1] * 30, "second table level 2 not present")
    case.unmap(root, va + 16 * PAGE_BYTES, 2)

    va = va_at(0x044, 0x0FF, 0x1FF, 0x1F4, 0x020)
    root, _ = case.buffer(Format.SGL, va, 24 * 4096, [5, 5, 15], "second table level 3 not present")
    case.unmap(root, va + 12 * PAGE_BYTES, 3)

    va = va_at(0x0FF, 0x1FF, 0x1FF, 0x1FC)
    root, _ = case.buffer(Format.PRP, va, 10 * 4096, [1] * 10, "second table level 4 not present")
    case.unmap(root, va + 4 * PAGE_BYTES, 4)

    va = va_at(0x045, 0x005, 0x005, 0x005, 0x004)
    root, _ = case.buffer(Format.PRP, va, 9 * 4096, [1] * 10, "leaf not present at the last page")
    case.unmap(root, va + 9 * PAGE_BYTES, 1)

    va = va_at(0x046, 0x006, 0x006, 0x1F8)
    root, _ = case.buffer(Format.SGL, va, 20 * 4096, [20], "leaf not present at the first page of the second table")
    case.unmap(root, va + 8 * PAGE_BYTES, 1)
    return case


def read_errors():
    case = CaseFile("read_errors", 4, "TABLE_READ_ERROR on directory reads and leaf beats")
    for level, fmt in ((4, Format.PRP), (3, Format.SGL), (2, Format.PRP)):
        va = va_at(0x050 + level, 0x051, 0x052, 0x053)
        root, _ = case.buffer(fmt, va, 5 * 4096, [5], f"level {level} read fails at the first page")
        case.read_error(root, va, level)

    va = va_at(0x061, 0x001, 0x001, 0x002, 0x040)
    root, _ = case.buffer(Format.PRP, va, 12 * 4096, [1] * 13, "first leaf beat fails")
    case.read_error(root, va, 1)

    va = va_at(0x062, 0x002, 0x002, 0x003)
    root, _ = case.buffer(Format.PRP, va, 40 * 4096, [1] * 40, "third leaf beat fails, at page 13")
    case.read_error(root, va + 13 * PAGE_BYTES, 1)

    va = va_at(0x063, 0x003, 0x003, 0x00B, 0x100)
    root, _ = case.buffer(Format.SGL, va, 40 * 4096, [2, 9, 30], "SGL, leaf beat with page 21 fails")
    case.read_error(root, va + 21 * PAGE_BYTES, 1)

    # The first table's level-2 entry is the last of its line, so the failing
    # line holds only the second table's entry.
    va = va_at(0x064, 0x004, 0x007, 0x1F0)
    root, _ = case.buffer(Format.PRP, va, 32 * 4096, [1] * 32, "second table level 2 read fails")
    case.read_error(root, va + 16 * PAGE_BYTES, 2)

    va = va_at(0x065, 0x005, 0x00F, 0x1F4, 0x080)
    root, _ = case.buffer(Format.SGL, va, 24 * 4096, [24], "first leaf beat of the second table fails")
    case.read_error(root, va + 12 * PAGE_BYTES, 1)
    return case


def lengths():
    case = CaseFile("lengths", 5, "length limits of PRP and SGL")
    case.buffer(Format.PRP, va_at(0x070, 0x001, 0x001, 0x001, 0xABC), 1, [1], "1 byte")
    case.buffer(Format.PRP, va_at(0x070, 0x001, 0x001, 0x002), 4096, [1], "4096 bytes aligned")
    case.buffer(Format.PRP, va_at(0x070, 0x001, 0x001, 0x003, 0x040), 4096, [1, 1], "4096 bytes from offset 0x40")
    va = va_at(0x071, 0x002, 0x002, 0x180)
    root, _ = case.buffer(Format.PRP, va, MIB, [1] * 256, "1 MiB aligned, 256 entries")
    case.command(Format.PRP, va + 0xFFF, MIB - 0xFFF, root, "256 pages from offset 0xFFF, same tables")
    case.command(Format.PRP, va + 0xFFF, MIB - 0xFFE, root, "257 pages from offset 0xFFF: LENGTH_ERROR")
    case.command(Format.PRP, va + 0x008, MIB, root, "1 MiB off a page: LENGTH_ERROR")
    case.buffer(Format.SGL, va_at(0x072, 0x003, 0x003, 0x100, 0x008), MIB, [100, 57, 100],
                "SGL 1 MiB off a page, 257 pages in three runs")
    case.buffer(Format.SGL, va_at(0x073, 0x004, 0x004, 0x000), MIB, [256], "SGL 1 MiB aligned, one run")
    empty_root = case.table_frame()
    case.command(Format.PRP, va_at(0x074, 0, 0, 0), 0, empty_root, "PRP length 0: LENGTH_ERROR")
    case.command(Format.SGL, va_at(0x074, 0, 0, 0), 0, empty_root, "SGL length 0: LENGTH_ERROR")
    case.command(Format.PRP, va_at(0x074, 0, 0, 0), MIB + 1, empty_root, "PRP 1,048,577 bytes: LENGTH_ERROR")
    case.command(Format.SGL, va_at(0x074, 0, 0, 0), MIB + 1, empty_root, "SGL 1,048,577 bytes: LENGTH_ERROR")
    case.command(Format.SGL, va_at(0x074, 0, 0, 0), (1 << 21) - 1, empty_root, "SGL largest length field: LENGTH_ERROR")
    return case


def list_full():
    case = CaseFile("list_full", 6, "SGL lists that pass 128 descriptors")
    va = va_at(0x080, 0x001, 0x001, 0x100, 0x010)
    root, _ = case.buffer(Format.SGL, va, MIB, [1] * 257, "257 pages, no runs: LIST_FULL")
    case.command(Format.SGL, va, 129 * 4096 - 0x10, root, "129 pages, no runs: LIST_FULL, same tables")
    case.command(Format.SGL, va, 128 * 4096 - 0x10, root, "128 pages, no runs: OK with 128 descriptors")
    case.buffer(Format.SGL, va_at(0x081, 0x002, 0x002, 0x000), 200 * 4096,
                [2] * 72 + [1] * 56, "200 pages in exactly 128 runs: OK")
    case.buffer(Format.SGL, va_at(0x082, 0x003, 0x003, 0x050, 0x7F0), 150 * 4096,
                [2] * 20 + [1] * 111, "151 pages in 131 runs: LIST_FULL")
    va = va_at(0x083, 0x004, 0x004, 0x000)
    root, _ = case.buffer(Format.SGL, va, 140 * 4096, [1] * 140, "fault at page 135, after run 129: LIST_FULL")
    case.unmap(root, va + 135 * PAGE_BYTES, 1)
    va = va_at(0x084, 0x005, 0x005, 0x000)
    root, _ = case.buffer(Format.SGL, va, 130 * 4096, [1] * 130, "fault at page 100, before run 129: PAGE_FAULT")
    case.unmap(root, va + 100 * PAGE_BYTES, 1)
    return case


def short_lists():
    case = CaseFile("short_lists", 7, "lists of 1 to 9 PRP entries and 1 to 5 SGL descriptors")
    root = case.table_frame()
    for entries in range(1, 10):
        offset = case.random.randrange(0, PAGE_BYTES, 8)
        length = (entries - 1) * PAGE_BYTES + (PAGE_BYTES - offset) if entries > 1 else PAGE_BYTES - offset
        case.buffer(Format.PRP, va_at(0x090, 0x001, entries, 0x010, offset), length, [1] * entries,
                    f"PRP {entries} entries", root=root)
    for descriptors in range(1, 6):
        runs = [case.random.randint(1, 3) for _ in range(descriptors)]
        offset = case.random.randrange(0, PAGE_BYTES // 2, 16)
        length = sum(runs) * PAGE_BYTES - offset - case.random.randrange(0, 1024)
        case.buffer(Format.SGL, va_at(0x090, 0x002, descriptors, 0x020, offset), length, runs,
                    f"SGL {descriptors} descriptors", root=root)
    return case


def bad_format():
    case = CaseFile("bad_format", 8, "reserved format and invalidate")
    va = va_at(0x0A0, 0x001, 0x001, 0x001, 0x080)
    root, _ = case.buffer(Format.PRP, va, 3 * 4096, [1] * 4, "PRP before the reserved formats")
    case.command(Format.RESERVED, va, 3 * 4096, root, "format 3: BAD_FORMAT")
    case.command(Format.RESERVED, va, 0, root, "format 3 with length 0: BAD_FORMAT")
    case.command(Format.RESERVED, va, 4096, root, "format 3 to the PRP's slot leaves it untouched", slot=0)
    case.command(Format.PRP, va, 3 * 4096, root, "PRP whose slot is still filling when the next arrives")
    case.command(Format.SGL, va, 4096, root, "SGL to that filling slot: SLOT_BUSY",
                 slot=max(case.used_slots), while_filling=True)
    case.command(Format.INVALIDATE, 0, 0, 0, "invalidate")
    case.buffer(Format.SGL, va_at(0x0A1, 0x002, 0x002, 0x002), 8 * 4096, [3, 5], "SGL after the invalidate")
    case.command(Format.INVALIDATE, va, 4096, root, "invalidate with fields set")
    case.command(Format.PRP, va, 3 * 4096, root, "PRP again after two invalidates, same tables")
    return case


def large_pages():
    case = CaseFile("large_pages", 9, "directory entries with bit 7 set, leaf bit 7 and the walk cache")
    case.leaf_flags = [0x081, 0x083, 0x0A3, 0x0E7, 0x8000_0000_0000_0083, 0x7FF0_0000_0000_0085]
    case.count_reads = True

    # Every entry with bit 7 set below keeps the pointer to a mapped table,
    # so a walk that followed it would list the buffer and end OK.
    root = case.table_frame()
    cached = va_at(0x0C1, 0x041, 0x021, 0x010, 0x100)
    level_2 = va_at(0x0C1, 0x041, 0x022, 0x030)
    level_3 = va_at(0x0C1, 0x042, 0x001, 0x040, 0x020)
    level_4 = va_at(0x0C2, 0x001, 0x001, 0x050)
    same_level_3 = va_at(0x0C1, 0x041, 0x023, 0x060, 0x008)
    same_level_4 = va_at(0x0C1, 0x043, 0x002, 0x070)
    case.buffer(Format.PRP, cached, 5 * 4096, [2, 4], "leaf bit 7 set, walk on an empty cache", root=root)
    case.map(root, level_2, case.data_frames([3]))
    case.large_page(root, level_2, 2)
    case.map(root, level_3, case.data_frames([1, 2]))
    case.large_page(root, level_3, 3)
    case.map(root, level_4, case.data_frames([3]))
    case.large_page(root, level_4, 4)
    case.map(root, same_level_3, case.data_frames([2]))
    case.map(root, same_level_4, case.data_frames([1, 1]))
    case.command(Format.PRP, level_2, 3 * 4096, root, "level 2 bit 7 set, in the cached level-2 table")
    case.command(Format.SGL, level_2, 3 * 4096, root, "the same walk faults again, its entry not cached")
    case.command(Format.SGL, level_3, 3 * 4096 - 0x20, root, "level 3 bit 7 set, in the cached level-3 table")
    case.command(Format.PRP, level_3, 3 * 4096 - 0x20, root, "the same walk faults again, its entry not cached")
    case.command(Format.PRP, level_4, 3 * 4096, root, "level 4 bit 7 set, in the root table")
    case.command(Format.SGL, level_4, 3 * 4096, root, "the same walk faults again, its entry not cached")
    case.command(Format.SGL, cached, 5 * 4096, root, "first walk again, served by its cached level-2 entry")
    case.command(Format.PRP, same_level_3, 2 * 4096 - 0x10, root, "beside the faulting level-2 entry, cached level 3")
    case.command(Format.SGL, same_level_4, 2 * 4096, root, "beside the faulting level-3 entry, cached level 4")

    # bit 7 with bit 0 clear, at the first page
    root = case.table_frame()
    for level, fmt in ((4, Format.SGL), (3, Format.PRP), (2, Format.SGL)):
        va = va_at(0x0D0 + level, 0x011, 0x012, 0x013, 0x040)
        case.buffer(fmt, va, 4 * 4096, [4], f"level {level} bit 7 set, bit 0 clear", root=root)
        case.large_page(root, va, level, present=False)

    # bit 7 in the directory entries of the second leaf table
    va = va_at(0x0E1, 0x021, 0x031, 0x1F8, 0x200)
    root, _ = case.buffer(Format.PRP, va, 20 * 4096, [1] * 21, "second table level 2 bit 7 set")
    case.large_page(root, va + 8 * PAGE_BYTES, 2)
    va = va_at(0x0E2, 0x0FF, 0x1FF, 0x1F4, 0x010)
    root, _ = case.buffer(Format.SGL, va, 24 * 4096, [5, 7, 13], "second table level 3 bit 7 set, past 1 GB")
    case.large_page(root, va + 12 * PAGE_BYTES, 3)
    va = va_at(0x0FF, 0x1FF, 0x1FF, 0x1FC)
    root, _ = case.buffer(Format.PRP, va, 10 * 4096, [1] * 10, "second table level 4 bit 7 set, past 512 GB")
    case.large_page(root, va + 4 * PAGE_BYTES, 4)
    return case


CASES = [prp_basic, sgl_merge, faults, read_errors, lengths, list_full, short_lists, bad_format, large_pages]


def generate():
    files = {}
    for builder in CASES:
        case = builder()
        files[f"{case.name}.hex"] = case.words()
    return files


# ------------------------------------------------------------------ command line
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, help="folder to write the case files into")
    parser.add_argument("--check", type=Path, help="folder whose case files must equal a fresh generation")
    arguments = parser.parse_args()
    if (arguments.out is None) == (arguments.check is None):
        parser.error("give exactly one of --out and --check")

    files = generate()
    if arguments.out:
        arguments.out.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (arguments.out / name).write_text(text)
        print(f"wrote {len(files)} case files to {arguments.out}")
        return 0

    problems = []
    for name, text in files.items():
        path = arguments.check / name
        if not path.is_file():
            problems.append(f"{path}: missing")
        elif path.read_text() != text:
            problems.append(f"{path}: differs from a fresh generation")
    for path in sorted(arguments.check.glob("*.hex")):
        if path.name not in files:
            problems.append(f"{path}: not generated by this script")
    for problem in problems:
        print(problem)
    if problems:
        print("case files are stale: run 'make cases'")
        return 1
    print(f"{len(files)} case files match a fresh generation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
