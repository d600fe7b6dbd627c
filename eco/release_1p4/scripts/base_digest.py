# ---------------------------------------------------------------------------
# base_digest.py   Layer and cell place digests of a base layout
# ---------------------------------------------------------------------------

import argparse
import bisect
import hashlib
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

BAND_ROWS = 10


def digest(items):
    hasher = hashlib.blake2b(digest_size=16)
    for item in items:
        hasher.update(item.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------

def layer_names(path):
    with open(path) as handle:
        text = handle.read()
    pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text)
    if not pairs:
        raise SystemExit(f"layers: no named layers in {path}")
    return {source: name for name, source in pairs}


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# Net names ride on the shapes as properties and are left out, so that
# only the geometry counts.
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise SystemExit(f"gds: shape of unknown kind {shape}")


def placement_text(inst):
    trans = inst.cplx_trans if inst.is_complex() else inst.trans
    text = str(trans)
    if inst.is_regular_array():
        text += f" array {inst.a} {inst.b} {inst.na} {inst.nb}"
    return text


def instance_count(inst):
    return inst.na * inst.nb if inst.is_regular_array() else 1


# Each cell's digest on a layer covers its own shapes and, for every child
# with anything on that layer, the child's digest and the sorted
# placements. Cell names are left out, because the via cells of a DEF are
# named afresh by each reader.
def gds_digests(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds: {len(tops)} top cells in {path}")
    top = tops[0]
    layers = {layout.get_info(index).to_s(): index for index in layout.layer_indexes()}

    cell_digests = {}
    cell_counts = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)

        placements = defaultdict(list)
        counts = defaultdict(int)
        for inst in cell.each_inst():
            placements[inst.cell_index].append(placement_text(inst))
            counts[inst.cell_index] += instance_count(inst)
        placement_digests = {child: digest(sorted(texts)) for child, texts in placements.items()}

        digests, shape_counts = {}, {}
        for key, index in layers.items():
            shapes = cell.shapes(index)
            own = digest(sorted(shape_text(shape) for shape in shapes.each())) if shapes.size() else "-"
            count = shapes.size()
            children = []
            for child, placement in placement_digests.items():
                if key in cell_digests[child]:
                    children.append(f"{cell_digests[child][key]} {placement}")
                    count += cell_counts[child][key] * counts[child]
            if shapes.size() or children:
                digests[key] = digest([own] + sorted(children))
                shape_counts[key] = count
        cell_digests[cell_index] = digests
        cell_counts[cell_index] = shape_counts

    index = top.cell_index()
    header = {"top": top.name, "dbu": f"{layout.dbu:g}"}
    return header, {key: (cell_counts[index][key], cell_digests[index][key]) for key in cell_digests[index]}


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def def_places(path):
    rows = set()
    units = None
    components = []
    with open(path) as handle:
        section = None
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "ROW":
                    rows.add(int(words[4]))
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                components.append(component_place(statement))
                statement = []
        else:
            raise SystemExit(f"def: no complete COMPONENTS section in {path}")
    if units is None or not rows:
        raise SystemExit(f"def: UNITS or ROW statements missing from {path}")
    return units, sorted(rows), components


def component_place(words):
    if words[0] != "-" or len(words) < 4:
        raise SystemExit(f"def: unparsed component {' '.join(words)}")
    name, master = words[1], words[2]
    for position, word in enumerate(words):
        if word == "UNPLACED":
            return name, master, "UNPLACED", None, None, "-"
        if word in ("PLACED", "FIXED", "COVER"):
            if words[position + 1] != "(" or words[position + 4] != ")":
                break
            x, y = int(words[position + 2]), int(words[position + 3])
            return name, master, word, x, y, words[position + 5]
    raise SystemExit(f"def: unparsed component {' '.join(words)}")


# Components are banded by the row that holds their origin, ten rows to a
# band, so that a mismatch names where it is.
def place_digests(path):
    units, rows, components = def_places(path)
    bands = defaultdict(list)
    for name, master, status, x, y, orient in components:
        if y is None:
            band = "unplaced"
        else:
            row = max(bisect.bisect_right(rows, y) - 1, 0)
            first = row - row % BAND_ROWS
            last = min(first + BAND_ROWS, len(rows)) - 1
            band = f"rows {first}-{last}"
        bands[band].append(f"{name} {master} {status} {x} {y} {orient}")

    every = [place for places in bands.values() for place in places]
    lines = {"all": (len(every), digest(sorted(every)))}
    for band, places in bands.items():
        lines[band] = (len(places), digest(sorted(places)))
    return units, rows, lines


def band_order(band):
    numbers = re.findall(r"\d+", band)
    return (band != "all", band == "unplaced", int(numbers[0]) if numbers else 0)


def band_span(band, units, rows):
    numbers = re.findall(r"\d+", band)
    if len(numbers) != 2:
        return "every row" if band == "all" else "-"
    first, last = int(numbers[0]), int(numbers[1])
    pitch = rows[1] - rows[0] if len(rows) > 1 else 0
    return f"y {rows[first] / units:.2f} to {(rows[last] + pitch) / units:.2f}"


# ---------------------------------------------------------------------------
# Digest file
# ---------------------------------------------------------------------------

def measure(gds, def_file, names):
    header, layers = gds_digests(gds)
    units, rows, places = place_digests(def_file)
    entries = {}
    for key in sorted(layers, key=lambda text: tuple(int(part) for part in text.split("/"))):
        count, value = layers[key]
        entries[("layer", key)] = (names.get(key, "-"), str(count), value)
    for band in sorted(places, key=band_order):
        count, value = places[band]
        entries[("places", band)] = (band_span(band, units, rows), str(count), value)
    return header, entries


def write(path, header, entries, gds, def_file, source):
    rule = "# " + "-" * 75
    lines = [rule, f"# {os.path.basename(path)}   Layer and cell place digests of the base", rule,
             f"# Generated by scripts/base_digest.py from {gds}",
             f"# and {def_file}" + (f" ({source})." if source else "."),
             "# It is rewritten by make base_digest and never edited by hand.", ""]
    for key, value in header.items():
        lines.append(f"gds     {key:<12} {value}")
    lines.append("")
    last_kind = None
    for (kind, key), (label, count, value) in entries.items():
        if last_kind and kind != last_kind:
            lines.append("")
        last_kind = kind
        if kind == "layer":
            lines.append(f"layer   {key:<12} {label:<24} shapes {count:>9}  {value}")
        else:
            lines.append(f"places  {key:<12} {label:<24} cells  {count:>9}  {value}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read(path):
    header, entries = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "gds" and len(words) == 3:
                header[words[1]] = words[2]
            elif words[0] == "layer" and len(words) == 6:
                entries[("layer", words[1])] = (words[2], words[4], words[5])
            elif words[0] == "places" and len(words) >= 5 and words[-3] == "cells":
                size = 2 if words[1] == "rows" else 1
                key = " ".join(words[1:1 + size])
                entries[("places", key)] = (" ".join(words[1 + size:-3]), words[-2], words[-1])
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not header or not entries:
        raise SystemExit(f"{path}: no digests")
    return header, entries


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def compare(committed_path, header, entries):
    committed_header, committed = read(committed_path)
    failures = []
    for key in sorted(set(committed_header) | set(header)):
        if committed_header.get(key) != header.get(key):
            failures.append(f"gds {key}: {header.get(key, 'missing')}, "
                            f"committed {committed_header.get(key, 'missing')}")
    for entry in list(committed) + [entry for entry in entries if entry not in committed]:
        kind, key = entry
        what = "shapes" if kind == "layer" else "cells"
        if entry not in entries:
            failures.append(f"{kind} {key} ({committed[entry][0]}): missing from the layout")
        elif entry not in committed:
            failures.append(f"{kind} {key} ({entries[entry][0]}): not in {committed_path}")
        elif entries[entry][2] != committed[entry][2]:
            label, count, _ = entries[entry]
            failures.append(f"{kind} {key} ({label}): digest differs, "
                            f"{count} {what} against {committed[entry][1]} committed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/ihp-sg13g2/sg13g2.lyp"),
                        help="KLayout layer properties that name the layers")
    parser.add_argument("--source", default="", help="build named in the header")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out")
    group.add_argument("--check")
    args = parser.parse_args()

    for path in (args.gds, args.def_file, args.layers, args.check):
        if path and not os.path.isfile(path):
            raise SystemExit(f"base digest: {path} not found")

    names = layer_names(args.layers)
    header, entries = measure(args.gds, args.def_file, names)

    if args.out:
        write(args.out, header, entries, args.gds, args.def_file, args.source)
        layers = sum(1 for kind, _ in entries if kind == "layer")
        print(f"wrote {args.out}: {layers} layers, {entries[('places', 'all')][1]} components")
        return 0

    failures = compare(args.check, header, entries)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"base check: {len(failures)} differences against {args.check}")
        return 1
    layers = sum(1 for kind, _ in entries if kind == "layer")
    bands = sum(1 for kind, key in entries if kind == "places" and key != "all")
    print(f"PASS base matches {args.check}: {layers} layers, "
          f"{entries[('places', 'all')][1]} components in {bands} bands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
