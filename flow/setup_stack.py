#!/usr/bin/env python3
# ============================================================================
# setup_stack.py
# Seven-layer ASAP7 platform copy, M8 and above removed
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
OUT = ROOT / "build" / "platform" / "asap7_m7"

TOP_METAL = 7
MAX_ROUTING_LAYER = "M7"

# V9 and Pad sit on M9 and can only be reached through it, so they go with
# the four layers that the stack drops.
REMOVED = ("M8", "M9", "V7", "V8")
ABOVE = ("V9", "Pad")
GONE = REMOVED + ABOVE
GONE_GDS_LAYERS = (75, 80, 85, 90, 95)

NAME_PATTERN = re.compile(
    r"(?<![A-Za-z0-9_])(" + "|".join(GONE) + r")(?![0-9A-Za-z])")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
EXPECTED = (
    TECH_LEF,
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_128x64.lef",
    "lib/NLDM/fakeram_256x128.lib",
    "lib/NLDM/fakeram7_128x64.lib",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "openRoad/make_tracks.tcl",
    "setRC.tcl",
    "rcx_patterns.rules",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "config.mk",
    "openlane/config.tcl",
)

# The DRC deck is used as the kit ships it, so its rules for the upper
# layers stay and simply find no shapes.
KEPT_AS_IS = ("drc/",)


def fail(message):
    sys.exit(f"setup_stack: ERROR: {message}")


def gone(name):
    return name in GONE


# ---------------------------------------------------------------- technology LEF

def strip_tech_lef(path):
    lines = path.read_text().splitlines(keepends=True)
    header = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)(?:\s+\S+)*\s*$")
    kept = []
    index = 0
    while index < len(lines):
        match = header.match(lines[index])
        if not match or lines[index].rstrip().endswith(";"):
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(r"^END\s+\S+", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{path}: no END for {kind} {name}")
        block = lines[index:end + 1]
        used = re.findall(r"^\s+LAYER\s+(\S+)\s*;", "".join(block), re.M)
        if (kind == "LAYER" and gone(name)) or any(gone(layer) for layer in used):
            index = end + 1
            while index < len(lines) and not lines[index].strip():
                index += 1
            continue
        kept.extend(block)
        index = end + 1
    path.write_text("".join(kept))


# ---------------------------------------------------------------- tracks and RC

def strip_tracks(path):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines
            if not (line.split()[:1] == ["make_tracks"] and gone(line.split()[1]))]
    path.write_text("".join(kept))


def strip_set_rc(path):
    layer = re.compile(r"-(?:layer|via)\s+(\S+)")
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines
            if not any(gone(name) for name in layer.findall(line))]
    path.write_text("".join(kept))


def strip_rcx_rules(path):
    text = path.read_text()
    tail = ""
    tail_match = re.search(r"^END DensityModel.*\Z", text, re.M | re.S)
    if tail_match:
        tail = text[tail_match.start():]
        text = text[:tail_match.start()]

    # Split into the preamble and one chunk per "Metal N ..." header
    header = re.compile(r"^Metal (\d+) ([A-Z ]+?)(?: (\d+)(?: UNDER (\d+))?)?\s*$", re.M)
    starts = [match.start() for match in header.finditer(text)]
    if not starts:
        fail(f"{path}: no Metal sections")
    preamble = text[:starts[0]]
    chunks = [text[start:end] for start, end in zip(starts, starts[1:] + [len(text)])]

    count = re.search(r"^LayerCount (\d+)", preamble, re.M)
    if not count:
        fail(f"{path}: no LayerCount")
    preamble = preamble.replace(count.group(0), f"LayerCount {TOP_METAL}")

    # Group sub-tables under their section header
    sections = []
    for chunk in chunks:
        match = header.match(chunk)
        metal = int(match.group(1))
        numbers = [int(value) for value in match.groups()[2:] if value is not None]
        is_section = not numbers and not re.match(r"^Metal \d+ OVER \d+ UNDER", chunk)
        if is_section:
            sections.append([metal, chunk, []])
        else:
            sections[-1][2].append((numbers, chunk))

    result = [preamble]
    for metal, head, tables in sections:
        if metal > TOP_METAL:
            continue
        kept = [chunk for numbers, chunk in tables if max(numbers) <= TOP_METAL]
        kind = head.split("\n", 1)[0].split()[2]
        if tables and not kept:
            if kind == "OVERUNDER":
                continue
            # Same form as the kit's own top layer, which has nothing above it
            head = re.sub(r"^WIDTH Table .*$", "WIDTH Table 0 entries: ", head, count=1, flags=re.M)
        result.append(head)
        result.extend(kept)
    path.write_text("".join(result) + tail)


# ---------------------------------------------------------------- KLayout files

def strip_lyt(path, tech_lef):
    text = path.read_text()
    entry = re.compile(r"'(\w+)(?:\.\w+)? : \d+/\d+';?")
    def drop_entry(match):
        return "" if gone(match.group(1)) else match.group(0)
    text = entry.sub(drop_entry, text)
    text = re.sub(r";'\)", "')", text)
    text = re.sub(r"^\s*<connection>[^<]*</connection>\n",
                  lambda match: "" if NAME_PATTERN.search(match.group(0)) else match.group(0),
                  text, flags=re.M)
    text = re.sub(r"^\s*<symbols>(\w+)='[^']*'</symbols>\n",
                  lambda match: "" if gone(match.group(1)) else match.group(0),
                  text, flags=re.M)
    text = re.sub(r"<lef-files>[^<]*</lef-files>",
                  f"<lef-files>{tech_lef}</lef-files>", text)
    text = re.sub(r"<base-path>[^<]*</base-path>",
                  f"<base-path>{path.parent}/</base-path>", text)
    path.write_text(text)


def strip_lyp(path):
    text = path.read_text()
    def drop_layer(match):
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", match.group(0))
        if source and int(source.group(1)) in GONE_GDS_LAYERS:
            return ""
        return match.group(0)
    text = re.sub(r"[ \t]*<properties>(?:(?!<properties>).)*?</properties>\n",
                  drop_layer, text, flags=re.S)
    path.write_text(text)


# ---------------------------------------------------------------- platform Tcl and make

def strip_tcl_lists(path):
    text = path.read_text()
    def drop_items(match):
        items = [item for item in match.group(2).split(",")
                 if not gone(item.replace("\\", " ").split()[0])]
        return match.group(1) + ",".join(items).rstrip() + '"'
    text = re.sub(r'(set ::env\((?:VIAS_RC|LAYERS_RC)\) ")([^"]*)"', drop_items, text)
    path.write_text(text)


def set_routing_layer(path):
    text = path.read_text()
    text, count = re.subn(r"^export MAX_ROUTING_LAYER\s*\??=.*$",
                          f"export MAX_ROUTING_LAYER       = {MAX_ROUTING_LAYER}",
                          text, flags=re.M)
    if count != 1:
        fail(f"{path}: MAX_ROUTING_LAYER not found once")
    path.write_text(text)


# ---------------------------------------------------------------- checks

def named_layers(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    return path, sorted(set(NAME_PATTERN.findall(text)))


def check_text(copy):
    files = [path for path in copy.rglob("*")
             if path.is_file() and path.suffix != ".gds"
             and not any(str(path.relative_to(copy)).startswith(kept) for kept in KEPT_AS_IS)]
    with ProcessPoolExecutor(max_workers=4) as pool:
        hits = [(path, names) for path, names in pool.map(named_layers, files) if names]
    for path, names in hits:
        print(f"setup_stack: {path.relative_to(copy)} still names {' '.join(names)}")
    if hits:
        fail(f"{len(hits)} files of the copy still name a removed layer")
    return len(files)


def check_gds(copy):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("klayout.db is not importable, so the GDS layers cannot be checked")
    for path in sorted(copy.glob("gds/*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in GONE_GDS_LAYERS:
                continue
            if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
                fail(f"{path.name} holds shapes on GDS layer {info.layer}/{info.datatype}")


def check_tracks_and_layers(copy):
    tracks = (copy / "openRoad/make_tracks.tcl").read_text()
    top = f"M{TOP_METAL}"
    if f"make_tracks {top} " not in tracks:
        fail(f"make_tracks.tcl lost the {top} tracks")
    routing = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE ROUTING", (copy / TECH_LEF).read_text(), re.M)
    if routing[-1] != top or len(routing) != TOP_METAL:
        fail(f"technology LEF routing layers are {' '.join(routing)}")
    count = re.search(r"^LayerCount (\d+)", (copy / "rcx_patterns.rules").read_text(), re.M)
    if int(count.group(1)) != TOP_METAL:
        fail("extraction rules still count more than seven metals")


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Seven-layer copy of the ASAP7 platform")
    parser.add_argument("--out", type=Path, default=OUT, help="folder of the copy (default build/platform/asap7_m7)")
    out = parser.parse_args().out.resolve()

    if not KIT.is_dir():
        fail(f"kit platform {KIT} not found")
    for name in EXPECTED:
        if not (KIT / name).is_file():
            fail(f"expected kit file {name} is missing")

    if out.exists():
        shutil.rmtree(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(KIT, out)

    strip_tech_lef(out / TECH_LEF)
    strip_tracks(out / "openRoad/make_tracks.tcl")
    strip_set_rc(out / "setRC.tcl")
    strip_rcx_rules(out / "rcx_patterns.rules")
    strip_lyt(out / "KLayout/asap7.lyt", out / TECH_LEF)
    strip_lyp(out / "KLayout/asap7.lyp")
    strip_tcl_lists(out / "openlane/config.tcl")
    set_routing_layer(out / "config.mk")

    scanned = check_text(out)
    check_gds(out)
    check_tracks_and_layers(out)

    # Paths for the floorplan and sign-off
    paths = {
        "PLATFORM_DIR": out,
        "TECH_LEF": out / TECH_LEF,
        "SC_LEF": " ".join(str(out / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")),
        "MACRO_LEF": f"{out / 'lef/fakeram_256x128.lef'} {out / 'lef/fakeram7_128x64.lef'}",
        "LIB_DIR": out / "lib/NLDM",
        "MACRO_LIB": f"{out / 'lib/NLDM/fakeram_256x128.lib'} {out / 'lib/NLDM/fakeram7_128x64.lib'}",
        "CELL_GDS": " ".join(str(out / f"gds/asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")),
        "KLAYOUT_TECH_FILE": out / "KLayout/asap7.lyt",
        "KLAYOUT_LYP_FILE": out / "KLayout/asap7.lyp",
        "RCX_RULES": out / "rcx_patterns.rules",
        "SET_RC_TCL": out / "setRC.tcl",
        "MAKE_TRACKS": out / "openRoad/make_tracks.tcl",
        "MAX_ROUTING_LAYER": MAX_ROUTING_LAYER,
    }
    listing = "".join(f"{key:<18} = {value}\n" for key, value in paths.items())
    (out.parent / "asap7_m7.mk").write_text(listing)
    print(listing, end="")
    print(f"setup_stack: {scanned} files checked, {' '.join(REMOVED)} removed, top layer {MAX_ROUTING_LAYER}")


if __name__ == "__main__":
    main()
