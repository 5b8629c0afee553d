# ============================================================================
# plb_model.py
# Reference model of the page-list builder
# ============================================================================

from dataclasses import dataclass, field
from enum import IntEnum

PAGE_BYTES = 4096
LINE_BYTES = 64
SLOTS = 16
SLOT_LINES = 32
SLOT_BYTES = SLOT_LINES * LINE_BYTES
MAX_LENGTH = 1 << 20
MAX_PRP_ENTRIES = 256
MAX_SGL_DESCRIPTORS = 128
PRP_ENTRY_BYTES = 8
SGL_DESCRIPTOR_BYTES = 16
VA_BITS = 48
FRAME_MASK = (1 << 40) - 1
TABLE_ENTRIES = 512
LARGE_PAGE = 1 << 7
CACHE_ENTRIES = 128


class Format(IntEnum):
    PRP = 0
    SGL = 1
    INVALIDATE = 2
    RESERVED = 3


class Code(IntEnum):
    OK = 0
    SLOT_BUSY = 1
    BAD_FORMAT = 2
    LENGTH_ERROR = 3
    LIST_FULL = 4
    PAGE_FAULT = 5
    TABLE_READ_ERROR = 6


class SlotState(IntEnum):
    FREE = 0
    FILLING = 1
    DONE = 2


class Check(IntEnum):
    PROCEED = 0
    HOLD = 1
    ERROR = 2


# ------------------------------------------------------------------ field packing
def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def _put(value, low, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value:#x} does not fit in {width} bits")
    return value << low


@dataclass(frozen=True)
class Command:
    va: int
    length: int
    root: int
    slot: int
    fmt: int
    tag: int

    def to_word(self):
        return (_put(self.va, 0, 48, "va")
                | _put(self.length, 48, 21, "length")
                | _put(self.root, 69, 40, "root")
                | _put(self.slot, 109, 4, "slot")
                | _put(self.fmt, 113, 2, "format")
                | _put(self.tag, 115, 13, "tag"))

    @classmethod
    def from_word(cls, word):
        return cls(va=_field(word, 0, 48), length=_field(word, 48, 21), root=_field(word, 69, 40),
                   slot=_field(word, 109, 4), fmt=_field(word, 113, 2), tag=_field(word, 115, 13))


@dataclass(frozen=True)
class Status:
    tag: int
    slot: int
    code: int
    list_bytes: int = 0
    entries: int = 0
    level: int = 0
    pages: int = 0

    def to_word(self):
        return (_put(self.tag, 0, 13, "tag")
                | _put(self.slot, 13, 4, "slot")
                | _put(self.code, 17, 4, "code")
                | _put(self.list_bytes, 21, 12, "list bytes")
                | _put(self.entries, 33, 9, "entries")
                | _put(self.level, 42, 3, "level")
                | _put(self.pages, 45, 9, "pages"))

    @classmethod
    def from_word(cls, word):
        if word >> 54:
            raise ValueError(f"status {word:#x} has bits above 53 set")
        return cls(tag=_field(word, 0, 13), slot=_field(word, 13, 4), code=_field(word, 17, 4),
                   list_bytes=_field(word, 21, 12), entries=_field(word, 33, 9),
                   level=_field(word, 42, 3), pages=_field(word, 45, 9))


def last_error_word(status):
    """LAST_ERROR register layout of a status that is not OK."""
    return (1 << 31) | (status.tag << 8) | (status.slot << 4) | status.code


# ------------------------------------------------------------------ page tables
class PageTables:
    """Sparse physical memory of 8-byte table entries. Entries never written
    read as zero (not present). A read of any entry in a 64-byte line listed in
    read_errors returns an error response, as the fabric's SLVERR would."""

    def __init__(self):
        self.entries = {}
        self.read_errors = set()

    def write(self, address, value):
        if address % 8:
            raise ValueError(f"entry address {address:#x} is not 8-byte aligned")
        if not 0 <= value < (1 << 64):
            raise ValueError(f"entry value {value:#x} is not 64 bits")
        self.entries[address] = value

    def read(self, address):
        error = (address & ~(LINE_BYTES - 1)) in self.read_errors
        return self.entries.get(address, 0), error

    def add_read_error(self, address):
        self.read_errors.add(address & ~(LINE_BYTES - 1))


def entry_present(value):
    return bool(value & 1)


def directory_follows(value):
    """A directory entry points to a next-level table only when it is present
    and bit 7 is clear. At levels 3 and 2 bit 7 maps a large page, and at
    level 4 it is reserved."""
    return entry_present(value) and not value & LARGE_PAGE


def entry_frame(value):
    return (value >> 12) & FRAME_MASK


def table_index(va, level):
    return (va >> (12 + 9 * (level - 1))) & 0x1FF


def entry_address(frame, va, level):
    return (frame << 12) + 8 * table_index(va, level)


# ------------------------------------------------------------------ walk
def page_count(va, length):
    return (((va & (PAGE_BYTES - 1)) + length - 1) >> 12) + 1


@dataclass
class Walk:
    frames: list
    code: int
    level: int


def walk(tables, va, length, root):
    """Frames of the buffer's pages in page order, up to the first page that
    cannot be listed. Each leaf table is reached once from the root, and a
    directory fault or read error lists no page of the tables below it."""
    pages = page_count(va, length)
    if (va >> 12) + pages > (1 << (VA_BITS - 12)):
        raise ValueError("buffer runs past the top of the virtual address space")
    frames = []
    leaf_prefix = None
    leaf_frame = None
    for index in range(pages):
        page_va = ((va >> 12) + index) << 12
        if page_va >> 21 != leaf_prefix:
            frame = root
            for level in (4, 3, 2):
                value, error = tables.read(entry_address(frame, page_va, level))
                if error:
                    return Walk(frames, Code.TABLE_READ_ERROR, level)
                if not directory_follows(value):
                    return Walk(frames, Code.PAGE_FAULT, level)
                frame = entry_frame(value)
            leaf_prefix = page_va >> 21
            leaf_frame = frame
        value, error = tables.read(entry_address(leaf_frame, page_va, 1))
        if error:
            return Walk(frames, Code.TABLE_READ_ERROR, 1)
        if not entry_present(value):
            return Walk(frames, Code.PAGE_FAULT, 1)
        frames.append(entry_frame(value))
    return Walk(frames, Code.OK, 0)


# ------------------------------------------------------------------ walk cache
def cache_prefix(va, level):
    """Virtual-address prefix that keys a cached entry of `level`."""
    return (va & ((1 << VA_BITS) - 1)) >> (12 + 9 * (level - 1))


def cache_index(level, prefix, root):
    """Index of a key in the direct-mapped cache: the 7-bit slices of prefix
    and root XORed with a level salt."""
    index = {2: 0x00, 3: 0x2A, 4: 0x55}[level]
    for value in (prefix, root):
        while value:
            index ^= value & (CACHE_ENTRIES - 1)
            value >>= 7
    return index


class WalkCache:
    """Entries installed by directory reads, as the count of directory reads
    on tbl_ shows them. exact turns false after a walk whose second-table
    prefetch may or may not have run, and a sweep makes it true again."""

    def __init__(self):
        self.lines = {}
        self.exact = True

    def sweep(self):
        self.lines = {}
        self.exact = True

    def lookup(self, level, va, root):
        key = (level, cache_prefix(va, level), root)
        line = self.lines.get(cache_index(*key))
        if line is not None and line[0] == key:
            return entry_frame(line[1])
        return None

    def fill(self, level, va, root, value):
        key = (level, cache_prefix(va, level), root)
        self.lines[cache_index(*key)] = (key, value)


def table_walk_reads(tables, cache, va, root):
    """Directory reads to the leaf table of `va`, starting below the cached
    entry nearest the leaf. Each entry that the walk follows is installed.
    Returns the read count and the leaf table, or None after a stop."""
    start = 4
    frame = root
    for level in (2, 3, 4):
        hit = cache.lookup(level, va, root)
        if hit is not None:
            start = level - 1
            frame = hit
            break
    reads = 0
    for level in range(start, 1, -1):
        value, error = tables.read(entry_address(frame, va, level))
        reads += 1
        if error or not directory_follows(value):
            return reads, None
        cache.fill(level, va, root, value)
        frame = entry_frame(value)
    return reads, frame


def directory_reads(tables, cache, command, status):
    """Directory reads of one walk with the cache as earlier walks left it,
    or None where the specification leaves the count open. The second
    table's entries are read while the first leaf burst streams, so a walk
    that stops at a leaf stage of the first table may or may not read them."""
    first_index = table_index(command.va, 1)
    first_pages = TABLE_ENTRIES - first_index
    spans = page_count(command.va, command.length) > first_pages
    reads, leaf = table_walk_reads(tables, cache, command.va, command.root)
    if leaf is None or not spans:
        return reads
    if status.code != Code.OK and status.pages < first_pages:
        cache.exact = False
        return None
    second_va = ((command.va >> 21) + 1) << 21
    more, _ = table_walk_reads(tables, cache, second_va, command.root)
    return reads + more


# ------------------------------------------------------------------ list building
def prp_entries(frames, offset):
    return [(frame << 12) | (offset if index == 0 else 0) for index, frame in enumerate(frames)]


def frame_runs(frames):
    """Runs of consecutive frames as (first page index, page count)."""
    runs = []
    for index, frame in enumerate(frames):
        if runs and frame == frames[index - 1] + 1:
            runs[-1][1] += 1
        else:
            runs.append([index, 1])
    return [tuple(run) for run in runs]


def sgl_descriptors(frames, offset, length):
    """(address, byte length) of each Data Block descriptor of the pages
    listed. A run's length is the part of the buffer that its pages hold."""
    descriptors = []
    for first, count in frame_runs(frames):
        start = 0 if first == 0 else first * PAGE_BYTES - offset
        end = min((first + count) * PAGE_BYTES - offset, length)
        address = (frames[first] << 12) | (offset if first == 0 else 0)
        descriptors.append((address, end - start))
    return descriptors


def prp_bytes(entries):
    return b"".join(entry.to_bytes(8, "little") for entry in entries)


def sgl_bytes(descriptors):
    return b"".join(address.to_bytes(8, "little") + size.to_bytes(4, "little") + bytes(4)
                    for address, size in descriptors)


@dataclass
class Result:
    status: Status
    data: bytes


def build(tables, command):
    """Status and list bytes of one PRP or SGL command to a slot that opens."""
    failed = Status(command.tag, command.slot, Code.LENGTH_ERROR)
    if command.length == 0 or command.length > MAX_LENGTH:
        return Result(failed, b"")
    pages = page_count(command.va, command.length)
    if command.fmt == Format.PRP and pages > MAX_PRP_ENTRIES:
        return Result(failed, b"")

    offset = command.va & (PAGE_BYTES - 1)
    result = walk(tables, command.va, command.length, command.root)
    code = result.code
    level = result.level
    frames = result.frames

    if command.fmt == Format.PRP:
        entries = prp_entries(frames, offset)
        data = prp_bytes(entries)
        count = len(entries)
    else:
        runs = frame_runs(frames)
        if len(runs) > MAX_SGL_DESCRIPTORS:
            first, size = runs[MAX_SGL_DESCRIPTORS - 1]
            frames = frames[:first + size]
            code = Code.LIST_FULL
            level = 0
        descriptors = sgl_descriptors(frames, offset, command.length)
        data = sgl_bytes(descriptors)
        count = len(descriptors)

    status = Status(command.tag, command.slot, code, list_bytes=len(data), entries=count,
                    level=level, pages=len(frames))
    return Result(status, data)


# ------------------------------------------------------------------ block state
@dataclass
class Slot:
    state: int = SlotState.FREE
    generation: int = 0
    fill: int = 0
    final: int = 0
    data: bytes = b""
    pending: Status = None


@dataclass
class Block:
    """Command outcomes, slot states, list generations and the walk cache. A
    PRP or SGL command opens its slot in accept() and the walk's end is
    applied in complete(), so a caller can hold a slot FILLING between the
    two. The directory reads of each accepted command are kept by tag."""
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])
    cache: WalkCache = field(default_factory=WalkCache)
    reads: dict = field(default_factory=dict)

    def reset(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.cache.sweep()
        self.reads = {}

    def accept(self, command, tables):
        """Status of a command that completes at once, else None after the
        slot has opened."""
        self.reads[command.tag] = 0
        if command.fmt == Format.RESERVED:
            return Status(command.tag, command.slot, Code.BAD_FORMAT)
        if command.fmt == Format.INVALIDATE:
            self.cache.sweep()
            return Status(command.tag, command.slot, Code.OK)
        slot = self.slots[command.slot]
        if slot.state == SlotState.FILLING:
            return Status(command.tag, command.slot, Code.SLOT_BUSY)
        result = build(tables, command)
        if result.status.code != Code.LENGTH_ERROR:
            self.reads[command.tag] = directory_reads(tables, self.cache, command, result.status)
        slot.state = SlotState.FILLING
        slot.generation += 1
        slot.fill = 0
        slot.final = len(result.data)
        slot.data = result.data
        slot.pending = result.status
        return None

    def complete(self, slot_number):
        slot = self.slots[slot_number]
        if slot.state != SlotState.FILLING:
            raise ValueError(f"slot {slot_number} is not filling")
        slot.state = SlotState.DONE
        slot.fill = slot.final
        status = slot.pending
        slot.pending = None
        return status

    def run(self, command, tables):
        status = self.accept(command, tables)
        if status is None:
            status = self.complete(command.slot)
        return status

    def line(self, slot_number, line):
        """64 bytes of a line as the list memory holds it, tail zero."""
        data = self.slots[slot_number].data[line * LINE_BYTES:(line + 1) * LINE_BYTES]
        return data + bytes(LINE_BYTES - len(data))

    def check(self, slot_number, line, generation_at_request, burst_ok=True):
        """Outcome of one read beat of line `line` (0 to 31 within its slot
        when the burst stays in the slot). The generation counts the opens of
        the slot since reset and never wraps, so a read accepted before any
        number of later opens is answered ERROR."""
        slot = self.slots[slot_number]
        if not burst_ok or line >= SLOT_LINES:
            return Check.ERROR
        if generation_at_request != slot.generation:
            return Check.ERROR
        if slot.state == SlotState.FREE:
            return Check.HOLD
        if slot.state == SlotState.FILLING:
            return Check.PROCEED if (line + 1) * LINE_BYTES <= slot.fill else Check.HOLD
        return Check.PROCEED if line * LINE_BYTES < slot.fill else Check.ERROR

    def slot_state_word(self):
        """SLOT_STATE register value."""
        word = 0
        for number, slot in enumerate(self.slots):
            word |= int(slot.state) << (2 * number)
        return word
