# The partition's GDS for the top's merge, and a check of the merged cells
#
# The merge reads the kit's cell GDS first and then the partition's GDS, which holds the same
# standard cells and via cells of the same names as the top's. KLayout adds each later cell's
# shapes to the cell of that name, so the standard cells came out drawn twice and each shared
# via cell held both levels' vias at once: pads of two sizes on M4 and M5, which the deck reads
# as bends, odd widths and spacing faults inside every copy of the partition.
#
# klayout -zz -r gds_merge.py -rd mode=prepare -rd partition=PART.gds -rd cell=NAME -rd kit="A.gds B.gds" -rd out=OUT.gds
#   writes the partition's GDS with the kit's cells left empty, so that the kit's own drawing
#   serves both levels, and its other drawn cells (the vias) renamed NAME_CELL. Empty cells, the
#   memories' black boxes, keep their names.
# klayout -zz -r gds_merge.py -rd mode=check -rd merged=TOP.gds -rd partition=PART.gds -rd cell=NAME -rd kit="A.gds B.gds"
#   fails unless the merged partition cell holds, layer by layer through its hierarchy, as many
#   shapes as in the partition's own GDS, and each of the kit's cells as many as in the kit.
# klayout -zz -r gds_merge.py -rd mode=self-test
#   runs the check on small written layouts and passes only when each bad one fails.

import os
import sys
import tempfile

import pya


class Failed(Exception):
    pass


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Failed(f"cannot read {path}: {error}")
    return layout


def shape_counts(layout, cell, recursive):
    counts = {}
    for index in layout.layer_indexes():
        if recursive:
            iterator = cell.begin_shapes_rec(index)
            count = 0
            while not iterator.at_end():
                count += 1
                iterator.next()
        else:
            count = cell.shapes(index).size()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


def compare(name, here, there):
    return [f"{name} {key} {here.get(key, 0)} against {there.get(key, 0)}"
            for key in sorted(set(here) | set(there)) if here.get(key, 0) != there.get(key, 0)]


def kit_layouts(kit):
    layouts = [read(path) for path in kit.split()]
    if not layouts:
        raise Failed("no kit GDS given")
    return layouts


def prepare(partition, cell, kit, out):
    own = read(partition)
    if own.cell(cell) is None:
        raise Failed(f"{partition} has no cell {cell}")
    kit_names = {each.name for layout in kit_layouts(kit) for each in layout.each_cell()}
    emptied = 0
    renamed = 0
    for each in list(own.each_cell()):
        if each.name == cell:
            continue
        if each.name in kit_names:
            each.clear_shapes()
            each.clear_insts()
            emptied += 1
        elif not each.is_empty():
            own.rename_cell(each.cell_index(), f"{cell}_{each.name}")
            renamed += 1
    own.write(out)
    return f"{out}: {emptied} kit cells left to the kit's GDS, {renamed} own cells renamed {cell}_*"


def check(merged, partition, cell, kit):
    own = read(partition)
    if own.cell(cell) is None:
        raise Failed(f"{partition} has no cell {cell}")
    layout = read(merged)
    if layout.cell(cell) is None:
        raise Failed(f"{merged} has no cell {cell}")
    differ = compare(cell, shape_counts(layout, layout.cell(cell), True), shape_counts(own, own.cell(cell), True))
    checked = 0
    for kit_layout in kit_layouts(kit):
        for each in kit_layout.each_cell():
            here = layout.cell(each.name)
            if here is None:
                continue
            checked += 1
            differ += compare(each.name, shape_counts(layout, here, False), shape_counts(kit_layout, each, False))
    if checked == 0:
        raise Failed(f"{merged} holds none of the kit's cells")
    if differ:
        raise Failed(f"{len(differ)} layers of {merged} are drawn otherwise than in their own GDS: "
                     + "; ".join(differ[:6]))
    return f"{merged}: {cell} is drawn as in {partition}, and the {checked} kit cells in it as in the kit"


def self_test():
    folder = tempfile.mkdtemp(prefix="gds_merge_")
    path = lambda name: os.path.join(folder, name)

    def box(layout, cell, layer, x):
        cell.shapes(layout.layer(layer, 0)).insert(pya.Box(x, 0, x + 100, 100))

    # The kit: one standard cell
    kit = pya.Layout()
    std = kit.create_cell("INVx1")
    box(kit, std, 1, 0)
    box(kit, std, 19, 0)
    kit.write(path("kit.gds"))

    # The partition: its cell, a via and an instance of the kit's cell
    def partition_layout(via_name, std_shapes):
        layout = pya.Layout()
        top = layout.create_cell("PART")
        inv = layout.create_cell("INVx1")
        for layer in std_shapes:
            box(layout, inv, layer, 0)
        via = layout.create_cell(via_name)
        box(layout, via, 40, 0)
        box(layout, top, 40, 500)
        top.insert(pya.CellInstArray(inv.cell_index(), pya.Trans()))
        top.insert(pya.CellInstArray(via.cell_index(), pya.Trans(pya.Point(1000, 0))))
        return layout

    partition_layout("VIA_VIA45", [1, 19]).write(path("part.gds"))

    # A merged top with the partition as it should be
    def merged_layout(std_layers, via_layers, with_part=True):
        layout = pya.Layout()
        top = layout.create_cell("TOP")
        inv = layout.create_cell("INVx1")
        for layer in std_layers:
            box(layout, inv, layer, 0)
        top.insert(pya.CellInstArray(inv.cell_index(), pya.Trans()))
        if with_part:
            part = layout.create_cell("PART")
            part_inv = inv
            via = layout.create_cell("PART_VIA_VIA45")
            for layer in via_layers:
                box(layout, via, layer, 0 if layer == 40 else 50)
            box(layout, part, 40, 500)
            part.insert(pya.CellInstArray(part_inv.cell_index(), pya.Trans()))
            part.insert(pya.CellInstArray(via.cell_index(), pya.Trans(pya.Point(1000, 0))))
            top.insert(pya.CellInstArray(part.cell_index(), pya.Trans(pya.Point(0, 5000))))
        return layout

    cases = [
        ("drawn as in both sources", merged_layout([1, 19], [40]), True),
        ("kit cell drawn twice", merged_layout([1, 19, 1, 19], [40]), False),
        ("via joined with another of its name", merged_layout([1, 19], [40, 40]), False),
        ("partition cell missing", merged_layout([1, 19], [40], with_part=False), False),
    ]
    wrong = 0
    for name, layout, good in cases:
        file = path(name.replace(" ", "_") + ".gds")
        layout.write(file)
        try:
            check(file, path("part.gds"), "PART", path("kit.gds"))
            passed = True
        except Failed:
            passed = False
        verdict = "passes" if passed else "fails"
        ok = passed == good
        wrong += not ok
        print(f"gds merge self-test: {name}: check {verdict}{'' if ok else ' (WRONG)'}")
    try:
        check(path("missing.gds"), path("part.gds"), "PART", path("kit.gds"))
        print("gds merge self-test: unreadable file: check passes (WRONG)")
        wrong += 1
    except Failed:
        print("gds merge self-test: unreadable file: check fails")
    if wrong:
        raise Failed(f"self-test: {wrong} cases judged wrongly")
    return "self-test: every bad input fails and the good one passes"


def argument(name):
    if name not in globals():
        raise Failed(f"no -rd {name}=...")
    return globals()[name]


try:
    chosen = argument("mode")
    if chosen == "prepare":
        message = prepare(argument("partition"), argument("cell"), argument("kit"), argument("out"))
    elif chosen == "check":
        message = check(argument("merged"), argument("partition"), argument("cell"), argument("kit"))
    elif chosen == "self-test":
        message = self_test()
    else:
        raise Failed(f"unknown mode {chosen}")
except Failed as error:
    print(f"gds merge: FAIL: {error}")
    sys.exit(1)
except Exception as error:
    print(f"gds merge: FAIL: {type(error).__name__}: {error}")
    sys.exit(1)
print(f"gds merge: {message}")
