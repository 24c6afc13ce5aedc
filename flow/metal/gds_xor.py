#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label")


# LAYER NAMES

def layer_names(path):
    names = {}
    for node in xml.etree.ElementTree.parse(path).iter("properties"):
        source = (node.findtext("source") or "").split("@")[0]
        name = (node.findtext("name") or "").split(" - ")[0].strip()
        numbers = source.split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name
    if not names:
        raise SystemExit(f"gds xor: no layers in {path}")
    return names


def allowed_layers(text, names):
    numbers = {name: key for key, name in names.items()}
    allowed = set()
    for item in text.replace(",", " ").split():
        if "/" in item:
            numbers_given = item.split("/")
            if len(numbers_given) != 2 or not all(number.isdigit() for number in numbers_given):
                raise SystemExit(f"gds xor: cannot read layer {item}")
            allowed.add((int(numbers_given[0]), int(numbers_given[1])))
        elif item in numbers:
            allowed.add(numbers[item])
        else:
            found = [numbers[f"{item}.{purpose}"] for purpose in PURPOSES if f"{item}.{purpose}" in numbers]
            if not found:
                raise SystemExit(f"gds xor: no layer {item} in the layer properties")
            allowed.update(found)
    return allowed


def layer_label(key, names):
    return f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}"


# LAYOUTS

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"gds xor: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# The tiles are processed in parallel, and each tile holds only the flat shapes that touch it.
def xor_shapes(base, base_top, new, new_top, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.dbu = base.dbu
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        processor.input(f"a{number}", base_top.begin_shapes_rec(base.layer(*key)))
        processor.input(f"b{number}", new_top.begin_shapes_rec(new.layer(*key)))
        outputs[key] = db.Region()
        processor.output(f"x{number}", outputs[key])
        script.append(f"_output(x{number}, a{number} ^ b{number});")
    processor.queue(" ".join(script))
    processor.execute("layer XOR")
    return outputs


# Labels are compared cell by cell, since the flat labels of the macros run into millions. A moved
# or added instance also moves its shapes, which the XOR finds.
def label_changes(base, new, keys):
    changes = collections.Counter()
    cells = {cell.name for cell in base.each_cell()} | {cell.name for cell in new.each_cell()}
    for name in cells:
        old_cell = base.cell(name)
        new_cell = new.cell(name)
        for key in keys:
            old = collections.Counter(labels(base, old_cell, key))
            now = collections.Counter(labels(new, new_cell, key))
            changes[key] += sum(((old - now) + (now - old)).values())
    return changes


def labels(layout, cell, key):
    if cell is None:
        return []
    return [(text.string, text.x, text.y) for text in
            (shape.text for shape in cell.shapes(layout.layer(*key)).each(db.Shapes.STexts))]


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS layer by layer")
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--allowed", required=True, help="layers that may differ: names, name.purpose or L/D")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--tile", type=float, default=100.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    pdk = os.environ.get("PDK", "sky130A")
    properties = args.layer_properties or os.path.join(os.environ.get("PDK_ROOT", ""), pdk, "libs.tech", "klayout",
                                                       "tech", f"{pdk}.lyp")
    try:
        names = layer_names(properties)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise SystemExit(f"gds xor: cannot read layer names: {error}")
    allowed = allowed_layers(args.allowed, names)
    for path in (args.base, args.new):
        if not os.path.isfile(path):
            raise SystemExit(f"gds xor: no file {path}")

    base, base_top = read_layout(args.base)
    new, new_top = read_layout(args.new)
    faults = []
    if base.dbu != new.dbu:
        raise SystemExit(f"gds xor: database units {base.dbu} and {new.dbu} differ")
    if base_top.name != new_top.name:
        faults.append(f"top cells {base_top.name} and {new_top.name} differ")

    keys = sorted(layer_keys(base) | layer_keys(new))
    shapes = xor_shapes(base, base_top, new, new_top, keys, args.tile, args.threads)
    texts = label_changes(base, new, keys)

    rows = []
    for key in keys:
        merged = shapes[key].merged()
        if not merged.is_empty() or texts[key]:
            area = merged.area() * base.dbu * base.dbu
            rows.append((key, merged.count(), area, texts[key], key in allowed))
    outside = sum(1 for row in rows if not row[4])

    with open(args.report, "w") as handle:
        handle.write("layer\tgds\tshapes\tarea_um2\tlabels\tallowed\n")
        for key, count, area, changed_labels, permitted in rows:
            handle.write(f"{names.get(key, 'unnamed')}\t{key[0]}/{key[1]}\t{count}\t{area:.4f}\t{changed_labels}\t"
                         f"{'yes' if permitted else 'no'}\n")

    for key, count, area, changed_labels, permitted in rows:
        print(f"{'DIFF' if permitted else 'FAIL'} {layer_label(key, names)}: {count} shapes, {area:.3f} um2, "
              f"{changed_labels} labels{'' if permitted else ', not allowed'}")
    for fault in faults:
        print(f"FAIL {fault}")
    passed = not faults and not outside
    print(f"{'PASS' if passed else 'FAIL'} gds xor of {len(keys)} layers: {len(rows)} differ, {outside} of them "
          f"not allowed ({time.time() - started:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
