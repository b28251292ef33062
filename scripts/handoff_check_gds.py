# The top's GDS read back in KLayout: its top cell and size, the slice's layout in it
# as the slice's own GDS has it, and the SRAMs as empty cells.
# klayout -b -r handoff_check_gds.py -rd gds=TOP.gds -rd block_gds=SLICE.gds -rd top=prf_top
#   -rd block=prf_slice -rd blocks=4 -rd size="W H" -rd empty="CELL ..." -rd result=FILE

import pya

lines = []
problems = []


def note(text):
    print(text)
    lines.append(text)


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def drawing(layout, cell):
    """Shapes by layer and instances of a cell. A shape drawn twice counts once, since
    the kit's cell layouts hold some so."""
    shapes = {}
    for layer in layout.layer_indexes():
        listed = sorted(set(shape.to_s() for shape in cell.shapes(layer).each()))
        if listed:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = listed
    instances = sorted(f"{instance.cell.name} {instance.dcplx_trans} {instance.size()}"
                       for instance in cell.each_inst())
    return shapes, instances


def same_hierarchy(layout, other, name):
    """Names of the cells under and including name that differ between two layouts."""
    cell = layout.cell(name)
    names = [name] + sorted(layout.cell(index).name for index in cell.called_cells())
    return [each for each in names
            if not other.has_cell(each) or drawing(layout, layout.cell(each)) != drawing(other, other.cell(each))]


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
note(f"{gds}: {layout.cells()} cells, top cells {tops}, dbu {layout.dbu} um")
if tops != [top]:
    problems.append(f"top cells {tops}, not [{top}]")

top_cell = layout.cell(top) if layout.has_cell(top) else None
if top_cell is not None:
    box = top_cell.dbbox()
    width, height = (float(word) for word in size.split())
    note(f"{top}: {box.width():.3f} x {box.height():.3f} um, {shape_count(layout, top_cell)} shapes of its own")
    if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.width() - width) > 1e-6 \
            or abs(box.height() - height) > 1e-6:
        problems.append(f"{top} spans {box}, the die is {width} x {height} um")

    # Instances of the slice, and the slice as its own GDS draws it
    if not layout.has_cell(block):
        problems.append(f"no cell {block}")
    else:
        block_index = layout.cell(block).cell_index()
        placed = sum(1 for instance in top_cell.each_inst() if instance.cell_index == block_index)
        note(f"{block}: {placed} instances in {top}, {shape_count(layout, layout.cell(block))} shapes of its own")
        if placed != int(blocks):
            problems.append(f"{placed} instances of {block}, not {blocks}")
        own = pya.Layout()
        own.read(block_gds)
        if not own.has_cell(block):
            problems.append(f"{block_gds} has no cell {block}")
        else:
            differ = same_hierarchy(layout, own, block)
            cells = 1 + len(layout.cell(block).called_cells())
            note(f"{block} in {top} against {block_gds}: {cells} cells compared, {len(differ)} differ")
            if differ:
                problems.append(f"{block} in {top} differs from {block_gds} in {differ[:5]}")

    # The SRAMs have no layout in the kit and stay empty cells
    for name in empty.split():
        if not layout.has_cell(name):
            problems.append(f"no cell {name}")
            continue
        cell = layout.cell(name)
        uses = sum(1 for parent in cell.each_parent_inst())
        note(f"{name}: empty {cell.is_empty()}, placed in {uses} places")
        if not cell.is_empty():
            problems.append(f"{name} has shapes")

for problem in problems:
    note(f"FAIL {problem}")
note(f"verdict {'FAIL' if problems else 'PASS'}")
with open(result, "w") as out:
    out.write("\n".join(lines) + "\n")
