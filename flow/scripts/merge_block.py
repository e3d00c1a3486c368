import sys

import klayout.db as db

# The flow streams the top with the block's cell left empty. Reading the block's GDS into the
# same layout would merge every cell of the same name, so that each standard cell and each via
# cell of the block gets its shapes twice or mixed with the top's. Instead the block's cell is
# filled from its own GDS: standard cells are shared with the top, and every other cell of the
# block is copied under a name with the block's prefix.
top_path, block_path, block_name, output_path = sys.argv[1:5]

top = db.Layout()
top.read(top_path)
block = db.Layout()
block.read(block_path)
if abs(top.dbu - block.dbu) > 1e-12:
    sys.exit(f"merge_block: database units differ, {top.dbu} and {block.dbu}")

target = top.cell(block_name)
source = block.cell(block_name)
if target is None or source is None:
    sys.exit(f"merge_block: cell {block_name} missing in one of the layouts")
if not target.is_empty() or target.child_cells() > 0:
    sys.exit(f"merge_block: {block_name} is not empty in {top_path}")

layers = db.LayerMapping()
layers.create_full(top, block)
copies = {}


def standard(name):
    return "_ASAP7_75t_" in name


def counterpart(child):
    name = child.name
    if child.cell_index() in copies:
        return copies[child.cell_index()]
    if standard(name) and top.has_cell(name):
        found = top.cell(name)
    else:
        found = top.create_cell(name if standard(name) else f"{block_name}_{name}")
        fill(child, found)
    copies[child.cell_index()] = found
    return found


def fill(from_cell, to_cell):
    to_cell.copy_shapes(from_cell, layers)
    for instance in from_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = counterpart(block.cell(instance.cell_index)).cell_index()
        to_cell.insert(array)


fill(source, target)
top.write(output_path)

shared = sum(1 for cell in copies.values() if standard(cell.name))
print(f"merge_block: {block_name} filled with {len(copies)} cells, {shared} of them standard cells")
