#!/usr/bin/env python3
# ============================================================================
# start_copy.py
# Start layout copy with one DEF line or file byte changed
# ============================================================================

import argparse
import os
import struct
import sys
from pathlib import Path

FILES = ("6_final.def", "6_final.gds", "6_final.odb", "6_1_fill.sdc")
XY = 0x1003


def change_def(source, target):
    lines = source.read_text().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if "+ PLACED (" in line:
            head, _, rest = line.partition("+ PLACED ( ")
            x, _, tail = rest.partition(" ")
            lines[number] = f"{head}+ PLACED ( {int(x) + 54} {tail}"
            target.write_text("".join(lines))
            return f"line {number + 1}: {line.strip()} -> {lines[number].strip()}"
    raise SystemExit("start_copy: no placed component in the DEF")


# The byte changed is the last of the first XY record past the middle of
# the stream, so the record structure stays intact.
def change_gds(source, target):
    data = bytearray(source.read_bytes())
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if record == XY and offset > len(data) // 2:
            data[offset + length - 1] ^= 0x01
            target.write_bytes(data)
            return f"byte {offset + length - 1} of the XY record at {offset}"
        offset += length
    raise SystemExit("start_copy: no XY record past the middle of the GDS")


def change_byte(source, target):
    data = bytearray(source.read_bytes())
    middle = len(data) // 2
    data[middle] ^= 0x01
    target.write_bytes(data)
    return f"byte {middle}"


def main():
    parser = argparse.ArgumentParser(description="Start layout copy with one change")
    parser.add_argument("--start", required=True, help="folder of the start layout")
    parser.add_argument("--out", required=True, help="folder of the copy")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--def", dest="def_file", action="store_true", help="change one DEF line")
    group.add_argument("--gds", action="store_true", help="change one GDS byte")
    group.add_argument("--odb", action="store_true", help="change one database byte")
    args = parser.parse_args()

    start = Path(args.start).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = "6_final.def" if args.def_file else "6_final.gds" if args.gds else "6_final.odb"
    for name in FILES:
        if not (start / name).is_file():
            raise SystemExit(f"start_copy: missing {start / name}")
        if name != changed:
            if (out / name).exists() or (out / name).is_symlink():
                (out / name).unlink()
            os.symlink(start / name, out / name)
    if args.def_file:
        note = change_def(start / changed, out / changed)
    elif args.gds:
        note = change_gds(start / changed, out / changed)
    else:
        note = change_byte(start / changed, out / changed)
    print(f"start_copy: {changed} changed at {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
