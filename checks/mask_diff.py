#!/usr/bin/env python3
"""Mask list of a metal-only ECO

usage: $PYTHON_EXE checks/mask_diff.py BEFORE.gds AFTER.gds REPORT.txt
"""

import sys

import klayout.db as db

# IHP SG13G2 metal and via layers, by GDS layer number
METAL_VIA = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def fail(message):
    print(f"mask_diff: FAIL, {message}")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_name(info):
    name = METAL_VIA.get(info.layer, "")
    return f"{name or 'layer'} {info.layer}/{info.datatype}"


def cell_digest(layout, cell):
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes.append((info.layer, info.datatype, str(shape)))
    children = sorted(
        (layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())
    return sorted(shapes), children


def placements(layout, top):
    found = {}
    for inst in top.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans))
        found.setdefault(key, []).append(inst)
    return found


def extra_instances(places, set_aside):
    extra = []
    for key, insts in places.items():
        extra.extend(insts[:max(len(insts) - set_aside.get(key, 0), 0)])
    return extra


# Shapes on one layer: the top's own and those of the instances not set aside
def region_of(layout, top, info, extra):
    region = db.Region()
    index = layout.find_layer(info)
    if index is None:
        return region
    region.insert(top.shapes(index))
    for inst in extra:
        child = layout.cell(inst.cell_index)
        region.insert(db.Region(child.begin_shapes_rec(index)).transformed(inst.cplx_trans))
    return region


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        fail("wrong arguments")
    before_path, after_path, report_path = sys.argv[1:]
    before, before_top = load(before_path)
    after, after_top = load(after_path)
    print(f"mask_diff: read {before_path} and {after_path}")

    # Compare every cell but the top by content. A cell that the metal ECO would have to
    # change is a fault of the patch.
    changed_cells = []
    for cell in after.each_cell():
        if cell.cell_index() == after_top.cell_index():
            continue
        other = before.cell_by_name(cell.name)
        if other is None:
            changed_cells.append(f"{cell.name} (new)")
        elif cell_digest(after, cell) != cell_digest(before, before.cell(other)):
            changed_cells.append(cell.name)
    print(f"mask_diff: {after.cells() - 1} cells compared, {len(changed_cells)} differ")

    # Set aside the instances placed alike in both tops.
    before_places = placements(before, before_top)
    after_places = placements(after, after_top)
    set_aside = {key: min(len(insts), len(after_places[key]))
                 for key, insts in before_places.items() if key in after_places}
    before_extra = extra_instances(before_places, set_aside)
    after_extra = extra_instances(after_places, set_aside)
    print(f"mask_diff: {sum(set_aside.values())} top instances alike, "
          f"{len(before_extra)} only before, {len(after_extra)} only after")

    # XOR each layer of the top.
    infos = {(i.layer, i.datatype): i for layout in (before, after)
             for i in (layout.get_info(x) for x in layout.layer_indexes())}
    rows = []
    for key in sorted(infos):
        info = infos[key]
        difference = region_of(before, before_top, info, before_extra) ^ region_of(after, after_top, info, after_extra)
        count = difference.count()
        if count:
            rows.append((info, count))
        print(f"mask_diff: {layer_name(info)}: {count} polygons differ")

    # Write the mask list and judge it.
    with open(report_path, "w") as report:
        report.write(f"{'layer':<22} {'polygons':>9}\n")
        for info, count in rows:
            report.write(f"{layer_name(info):<22} {count:>9}\n")
        for name in changed_cells:
            report.write(f"cell {name} differs\n")
        base = [layer_name(info) for info, _ in rows if info.layer not in METAL_VIA]
        if changed_cells:
            verdict = f"FAIL, {len(changed_cells)} cells differ in content"
        elif base:
            verdict = f"FAIL, layers other than metal and via differ: {', '.join(base)}"
        elif not rows:
            verdict = "FAIL, the layouts do not differ"
        else:
            masks = sorted({METAL_VIA[info.layer] for info, _ in rows}, key=list(METAL_VIA.values()).index)
            verdict = f"PASS, {len(masks)} masks change: {' '.join(masks)}"
        report.write(f"mask_diff: {verdict}\n")
    print(f"mask_diff: {verdict}")
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
