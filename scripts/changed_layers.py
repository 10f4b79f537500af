#!/usr/bin/env python3
# ============================================================================
# changed_layers.py   GDS layers whose top-cell shapes differ
# ============================================================================

import argparse
import sys

import klayout.db as db


def top_shapes(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.shapes(index))
        shapes[(info.layer, info.datatype)] = region
    # Vias stand in the top cell as instances of via cells. Each placement
    # of a via cell is counted as shapes on the layers that the cell holds.
    for inst in top.each_inst():
        cell = inst.cell
        if cell.child_cells() > 0 or not cell.name.upper().startswith("VIA"):
            continue
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            region = db.Region(cell.shapes(index)).transformed(inst.trans)
            if not region.is_empty():
                shapes.setdefault((info.layer, info.datatype), db.Region()).insert(region)
    children = sorted((inst.cell.name, str(inst.trans)) for inst in top.each_inst()
                      if not inst.cell.name.upper().startswith("VIA"))
    return shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    start, start_children = top_shapes(args.start)
    final, final_children = top_shapes(args.final)
    print(f"cell instances: {len(start_children)} and {len(final_children)}, "
          f"{'equal' if start_children == final_children else 'DIFFERENT'}")
    changed = []
    for key in sorted(set(start) | set(final)):
        old = start.get(key, db.Region())
        new = final.get(key, db.Region())
        difference = (old ^ new).count()
        if difference:
            changed.append(key)
        print(f"layer {key[0]:3d}/{key[1]:<3d} {old.count():9d} {new.count():9d} "
              f"{'changed' if difference else 'same'}")
    print("changed layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in changed))
    sys.exit(0)


if __name__ == "__main__":
    main()
