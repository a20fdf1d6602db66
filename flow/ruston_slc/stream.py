# =============================================================================
# stream.py: top GDS from the DEF, kit cells and partition
# =============================================================================
# Run as klayout -zz -r flow/ruston_slc/stream.py with -rd for tech_file,
# def_file, design_name, cell_gds, partition_gds, partition_name, allow_empty
# and out_file.

import re
import sys

import pya


def fail(message):
    print(f"[ERROR] {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Top from the DEF
# -----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(design_name)
if top is None:
    fail(f"the DEF holds no cell {design_name}")

# The DEF reader gives every master its LEF view, which the stream replaces.
# Vias and DEF fill keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# -----------------------------------------------------------------------------
# Kit cells
# -----------------------------------------------------------------------------
library_names = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    library_names |= {cell.name for cell in library.each_cell()}
    layout.read(path)

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
# The partition's own cells are copied under its top cell, and the kit cells
# that it places are the ones read above, so that no cell is drawn twice. Its
# vias and other cells of its own get the partition's name in front, because
# the top's DEF makes vias of the same names.
partition = pya.Layout()
partition.read(partition_gds)
if abs(partition.dbu - layout.dbu) > 1e-9:
    fail(f"{partition_gds} has a database unit of {partition.dbu}, the top {layout.dbu}")
source_top = partition.cell(partition_name)
target_top = layout.cell(partition_name)
if source_top is None or target_top is None:
    fail(f"{partition_name} is missing from the partition GDS or the top DEF")

layer_map = {index: layout.layer(partition.get_info(index)) for index in partition.layer_indexes()}
copied = {source_top.cell_index(): target_top.cell_index()}


def copy_cell(source):
    if source.cell_index() in copied:
        return copied[source.cell_index()]
    if source.name in library_names or re.fullmatch(allow_empty, source.name):
        target = layout.cell(source.name) or layout.create_cell(source.name)
        copied[source.cell_index()] = target.cell_index()
        return target.cell_index()
    target = layout.create_cell(f"{partition_name}_{source.name}")
    copied[source.cell_index()] = target.cell_index()
    fill_cell(source, target)
    return target.cell_index()


def fill_cell(source, target):
    for index, target_index in layer_map.items():
        target.shapes(target_index).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = copy_cell(partition.cell(instance.cell_index))
        target.insert(array)


fill_cell(source_top, target_top)

# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design_name)
final_top.copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

final.write(out_file)
print(f"[INFO] wrote {out_file} with {final.cells()} cells")
