#!/usr/bin/env python3
# ipm mask comparison

import argparse
import collections
import sys

import klayout.db as db


def fail(message):
    print(f"mask-diff: FAIL ({message})")
    sys.exit(1)


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    print(f"mask-diff: read {path}, {layout.cells()} cells")
    return layout, top


def read_layer_names(map_file):
    """Name each GDS layer number after the map's routing layers and cuts."""
    names = {}
    try:
        lines = open(map_file).read().splitlines()
    except OSError as error:
        fail(f"{map_file} does not read: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or fields[0] == "NAME":
            continue
        if not (fields[2].isdigit() and fields[3].isdigit()):
            fail(f"{map_file} has an unread line: {line}")
        names.setdefault(int(fields[2]), fields[0])
    if not names:
        fail(f"{map_file} names no layer")
    return names


def held_numbers(held, names):
    numbers = set()
    by_name = {name: number for number, name in names.items()}
    for item in held:
        if item in by_name:
            numbers.add(by_name[item])
        elif item.isdigit():
            numbers.add(int(item))
        else:
            fail(f"the held layer {item} is neither in the map nor a GDS layer number")
    return numbers


def instance_keys(cell):
    """Count the instances of a cell by child name, transformation and array."""
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        keys[(instance.cell.name, str(instance.cplx_trans), array)] += 1
    return keys


def own_texts(cell, index):
    return sorted((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                  for shape in cell.shapes(index).each(db.Shapes.STexts))


def flat_shapes(layout, top, index, area):
    """Flatten one layer under the top cell, within an area if one is given."""
    if index is None:
        return db.Region(), []
    if area is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, area, True)
    region = db.Region(iterator)
    if area is not None:
        region &= area
    iterator.reset()
    iterator.shape_flags = db.Shapes.STexts
    texts = []
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        if area is None or area.interacting(db.Region(text.bbox().enlarged(1, 1))).count():
            texts.append((text.string, text.x, text.y))
        iterator.next()
    return region, sorted(texts)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--map", help="layer map that names the GDS layer numbers")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change, by name or GDS number")
    parser.add_argument("--report", help="file that takes the table of layers")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.map) if arguments.map else {}
    held = held_numbers(arguments.held, names)
    base, base_top = read_layout(arguments.base, arguments.top)
    changed, changed_top = read_layout(arguments.changed, arguments.top)
    layouts = (base, changed)

    # index the layers and cells of both files
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    indexes = {key: tuple(layout.find_layer(*key) for layout in layouts) for key in layers}
    cell_names = sorted({cell.name for layout in layouts for cell in layout.each_cell()})
    print(f"mask-diff: {len(layers)} layers, {len(cell_names)} cells")

    # find where the hierarchy differs
    # Each layer gets the areas of the top cell where it may differ. A difference below the top
    # cell marks its layer for a full comparison instead.
    areas = collections.defaultdict(db.Region)
    whole = set()
    for name in cell_names:
        cells = tuple(layout.cell(name) for layout in layouts)
        is_top = name == arguments.top
        for key in layers:
            own = [db.Region(cell.shapes(index)) if cell is not None and index is not None else db.Region()
                   for cell, index in zip(cells, indexes[key])]
            texts = [own_texts(cell, index) if cell is not None and index is not None else []
                     for cell, index in zip(cells, indexes[key])]
            difference = own[0] ^ own[1]
            if difference.is_empty() and texts[0] == texts[1]:
                continue
            if is_top:
                areas[key] += db.Region([polygon.bbox() for polygon in difference.each()])
                areas[key] += db.Region([db.Box(x - 1, y - 1, x + 1, y + 1)
                                         for _, x, y in set(texts[0]) ^ set(texts[1])])
            else:
                whole.add(key)
        if None in cells:
            continue
        keys = [instance_keys(cell) for cell in cells]
        extra = [keys[0] - keys[1], keys[1] - keys[0]]
        if not (extra[0] or extra[1]):
            continue
        for layout, cell, instances in zip(layouts, cells, extra):
            for instance in cell.each_inst():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
                if (instance.cell.name, str(instance.cplx_trans), array) not in instances:
                    continue
                for key in layers:
                    index = layout.find_layer(*key)
                    if index is None or instance.cell.bbox(index).empty():
                        continue
                    if is_top:
                        areas[key] += db.Region(instance.bbox())
                    else:
                        whole.add(key)

    # compare each marked layer flat
    rows = []
    for key in layers:
        if key not in whole and key not in areas:
            continue
        area = None if key in whole else areas[key].merged()
        flat = [flat_shapes(layout, top, index, area)
                for layout, top, index in zip(layouts, (base_top, changed_top), indexes[key])]
        xor = (flat[0][0] ^ flat[1][0]).merged()
        texts = sum((collections.Counter(flat[0][1]) - collections.Counter(flat[1][1])).values()) + \
            sum((collections.Counter(flat[1][1]) - collections.Counter(flat[0][1])).values())
        if xor.is_empty() and not texts:
            continue
        name = names.get(key[0], "")
        rows.append((key, name, xor.count(), texts, key[0] in held))
        print(f"mask-diff: {name or '-'} {key[0]}/{key[1]} differs in {xor.count()} polygons and {texts} texts"
              f"{' (held)' if key[0] in held else ''}")

    # write the table and the verdict
    lines = [f"{'layer':<12} {'gds':<8} {'polygons':>9} {'texts':>6}  held"]
    for key, name, polygons, texts, is_held in rows:
        lines.append(f"{name or '-':<12} {f'{key[0]}/{key[1]}':<8} {polygons:>9} {texts:>6}  {'yes' if is_held else 'no'}")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"# written by mask_diff.py: {arguments.base} against {arguments.changed}\n")
            report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    broken = [f"{name or key[0]}/{key[1]}" for key, name, _, _, is_held in rows if is_held]
    if broken:
        fail(f"held layers differ: {', '.join(broken)}")
    print(f"mask-diff: PASS ({len(rows)} of {len(layers)} layers differ, none of them held)")


if __name__ == "__main__":
    main()
