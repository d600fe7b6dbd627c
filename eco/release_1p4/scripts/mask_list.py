# ---------------------------------------------------------------------------
# mask_list.py   Per-layer XOR of a layout against its base
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")

# Labels make no mask, so a changed label is shown in the table and fails
# nothing. The boundary makes none either, but it is held like a base layer,
# because only a moved cell or a new outline can change it.
LABEL_PURPOSES    = ("text", "label")
BOUNDARY_PURPOSES = ("boundary",)


# ---------------------------------------------------------------------------
# Kit layers
# ---------------------------------------------------------------------------

def layer_names(path):
    with open(path) as handle:
        text = handle.read()
    pairs = re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text)
    if not pairs:
        raise SystemExit(f"layers: no named layers in {path}")
    return {source: name for name, source in pairs}


# Routing and cut layers of the technology LEF from Metal1 up. Every other
# drawn layer belongs to the base.
def wiring_stack(path):
    stack, layer, kind = [], None, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer, kind = words[1], None
            elif layer is not None and words[:1] == ["TYPE"]:
                kind = words[1].rstrip(";")
            elif layer is not None and words == ["END", layer]:
                if kind in ("ROUTING", "CUT") and (stack or layer == "Metal1"):
                    stack.append(layer)
                layer = None
    if not stack:
        raise SystemExit(f"tech LEF: no Metal1 in {path}")
    return stack


def classify(name, stack):
    layer, _, purpose = name.partition(".")
    if purpose in LABEL_PURPOSES:
        return "label"
    if purpose in BOUNDARY_PURPOSES:
        return "boundary"
    return "wiring" if layer in stack else "base"


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"gds: {path} not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds: {len(tops)} top cells in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[f"{info.layer}/{info.datatype}"] = index
    return layout, tops[0], layers


def texts(top, index):
    if index is None:
        return Counter()
    return Counter((text.string, text.x, text.y)
                   for text in db.Texts(top.begin_shapes_rec(index)).each())


# ---------------------------------------------------------------------------
# XOR
# ---------------------------------------------------------------------------

# One tiling run covers every layer, so that each tile is fetched once.
def xor_areas(keys, old, new, threads, tile):
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    processor = db.TilingProcessor()
    processor.dbu = old_layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)

    outputs = {}
    statements = []
    for number, key in enumerate(keys):
        for prefix, (layout, top, layers) in (("a", old), ("b", new)):
            if key in layers:
                processor.input(f"{prefix}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{prefix}{number}", db.Region())
        outputs[key] = db.Region()
        processor.output(f"o{number}", outputs[key])
        statements.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(statements))
    processor.execute("mask list XOR")

    area_unit = old_layout.dbu ** 2
    return {key: region.area() * area_unit for key, region in outputs.items()}


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--allowed", nargs="+", default=["Metal1", "Via1", "Metal2", "Via2", "Metal3"])
    parser.add_argument("--layers", default=os.path.join(PLATFORM, "sg13g2.lyp"))
    parser.add_argument("--tech-lef", default=os.path.join(PLATFORM, "lef/sg13g2_tech.lef"))
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--tile", type=float, default=200.0, help="tile size (um)")
    parser.add_argument("--report")
    args = parser.parse_args()

    for path in (args.layers, args.tech_lef):
        if not os.path.isfile(path):
            raise SystemExit(f"mask list: {path} not found")

    names = layer_names(args.layers)
    stack = wiring_stack(args.tech_lef)
    unknown = [name for name in args.allowed if name not in stack]
    if unknown:
        raise SystemExit(f"allowed: {' '.join(unknown)} not among the wiring layers {' '.join(stack)}")

    old = load(args.old)
    new = load(args.new)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise SystemExit(f"gds: database units differ, {old[0].dbu} and {new[0].dbu}")

    keys = sorted(set(old[2]) | set(new[2]), key=lambda key: tuple(int(part) for part in key.split("/")))
    areas = xor_areas(keys, old, new, args.threads, args.tile)

    # Per-layer table
    lines = [f"Mask list of {args.new} against {args.old}", "",
             f"{'layer':<8} {'name':<24} {'kind':<9} {'XOR area um2':>14} {'labels':>7}"]
    failures = []
    changed = []
    for key in keys:
        name = names.get(key, f"unnamed.{key}")
        kind = classify(name, stack)
        old_texts = texts(old[1], old[2].get(key))
        new_texts = texts(new[1], new[2].get(key))
        label_changes = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        area = areas[key]
        lines.append(f"{key:<8} {name:<24} {kind:<9} {area:>14.3f} {label_changes:>7}")

        layer = name.partition(".")[0]
        if kind in ("base", "boundary") and (area > 0 or label_changes):
            failures.append(f"{kind} layer {name} ({key}) changed: {area:.3f} um2 of XOR, "
                            f"{label_changes} labels")
        elif kind == "wiring" and area > 0 and layer not in changed:
            changed.append(layer)

    # Masks cut again
    changed.sort(key=stack.index)
    for layer in changed:
        if layer not in args.allowed:
            failures.append(f"mask {layer} changed, outside the allowed {' '.join(args.allowed)}")
    lines += ["", f"Changed masks: {' '.join(changed) if changed else 'none'} "
                  f"({len(changed)} of {len(stack)} wiring masks)",
              f"Allowed:       {' '.join(args.allowed)}", ""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("MASK LIST FAIL" if failures else "MASK LIST PASS")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
