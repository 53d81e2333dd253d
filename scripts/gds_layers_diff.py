#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one design, with the
cells placed in each compared too: the masks that a change touched."""

import argparse
import hashlib
import sys

import klayout.db as db

# IHP SG13G2 drawing layers (GDS layer numbers)
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD", 19: "Via1",
         29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
         125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13_", "isar_")


def shapes_of(layout, cell, index):
    return sorted(str(shape) for shape in cell.shapes(index).each())


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for text in shapes_of(layout, cell, index):
            digest.update(f"{info.layer}/{info.datatype} {text}\n".encode())
    for inst in cell.each_inst():
        digest.update(f"{layout.cell(inst.cell_index).name} {inst.trans} {inst.cplx_trans}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layouts = []
    for path in (arguments.start, arguments.final):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_layers_diff: cannot read {path}: {error}")
            return 1
        layouts.append(layout)
    start, final = layouts
    tops = [layout.top_cell() for layout in layouts]
    if tops[0] is None or tops[1] is None or tops[0].name != tops[1].name:
        print("gds_layers_diff: the two files have no common top cell")
        return 1

    lines = []
    # Every cell below the top: same content in both files
    names = {cell.name for cell in start.each_cell()} | {cell.name for cell in final.each_cell()}
    changed_cells = []
    for name in sorted(names - {tops[0].name}):
        a, b = start.cell(name), final.cell(name)
        if a is None or b is None or cell_digest(start, a) != cell_digest(final, b):
            changed_cells.append(name)
    lines.append(f"cells below the top that differ: {len(changed_cells)}"
                 + (f" ({', '.join(changed_cells[:5])})" if changed_cells else ""))

    # Placed cells of the top: a changed placement changes base layers. The
    # via arrays of the routing are cells of the GDS too, and count as the
    # layers that they hold.
    def is_placed_cell(name):
        return name.startswith(CELL_PREFIXES)

    placed = [sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}" for inst in top.each_inst()
                     if is_placed_cell(layout.cell(inst.cell_index).name))
              for layout, top in zip(layouts, tops)]
    moved = len(set(placed[0]) ^ set(placed[1]))
    lines.append(f"placed cells of the top: {len(placed[0])} and {len(placed[1])}, {moved} differ")
    via_layers = {}
    vias = []
    for layout, top in zip(layouts, tops):
        counted = {}
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if is_placed_cell(cell.name):
                continue
            if cell.name not in via_layers:
                via_layers[cell.name] = tuple(sorted(
                    NAMES.get(layout.get_info(index).layer, str(layout.get_info(index).layer))
                    for index in layout.layer_indexes() if not cell.shapes(index).is_empty()))
            key = f"{cell.name} {inst.cplx_trans}"
            counted[key] = counted.get(key, 0) + 1
        vias.append(counted)
    via_changes = {}
    for key in set(vias[0]) | set(vias[1]):
        if vias[0].get(key, 0) != vias[1].get(key, 0):
            for layer in via_layers[key.split()[0]]:
                via_changes[layer] = via_changes.get(layer, 0) + abs(vias[0].get(key, 0) - vias[1].get(key, 0))

    # Shapes of the top cell, layer by layer
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    touched = []
    for layer, datatype in sorted(keys):
        texts = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            texts.append(shapes_of(layout, top, index) if index is not None else [])
        removed = len(set(texts[0]) - set(texts[1]))
        added = len(set(texts[1]) - set(texts[0]))
        if removed or added:
            name = NAMES.get(layer, str(layer))
            touched.append(f"{name} ({layer}/{datatype})")
            lines.append(f"layer {name} {layer}/{datatype}: {removed} shapes removed, {added} added")
    for layer, count in sorted(via_changes.items()):
        lines.append(f"via cells holding {layer}: {count} placed or removed")
        if f"{layer}" not in " ".join(touched):
            touched.append(layer)
    lines.append(f"touched layers: {len(touched)}: {', '.join(touched) if touched else 'none'}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if changed_cells or moved else 0


if __name__ == "__main__":
    sys.exit(main())
