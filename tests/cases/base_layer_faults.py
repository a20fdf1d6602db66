#!/usr/bin/env python3
# =============================================================================
# base_layer_faults.py: one moved or resized cell in a layout
# =============================================================================
"""Usage: base_layer_faults.py moved|resized DEF GDS OUT_DEF OUT_GDS

Takes the first INVx1 component of the DEF. The moved case shifts it one
site east, the resized case swaps it for the INVx2 of its threshold voltage.
The same change is made to the DEF and to the instance of the same name in
the GDS, and the component's name is printed.
"""

import re
import sys

import klayout.db as db

SITE_UM = 0.054
PICK    = re.compile(r"^(\s*-\s+(\S+)\s+)(INVx1_ASAP7_75t_(\w+))(\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")

if len(sys.argv) != 6 or sys.argv[1] not in ("moved", "resized"):
    sys.exit(__doc__)
case, def_in, gds_in, def_out, gds_out = sys.argv[1:]

# GDS first, for the cells that it holds
layout = db.Layout()
layout.read(gds_in)
cell_names = {cell.name for cell in layout.each_cell()}

with open(def_in) as stream:
    lines = stream.readlines()
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

# DEF
inside = False
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    match = PICK.match(line) if inside else None
    if not match:
        continue
    head, name, master, voltage, middle, x, tail = match.groups()
    if case == "moved":
        lines[number] = f"{head}{master}{middle}{int(x) + round(SITE_UM * units)}{tail}\n"
    else:
        master = f"INVx2_ASAP7_75t_{voltage}"
        if master not in cell_names:
            continue
        lines[number] = f"{head}{master}{middle}{x}{tail}\n"
    break
else:
    sys.exit(f"base_layer_faults: no INVx1 component to change in {def_in}")

with open(def_out, "w") as stream:
    stream.writelines(lines)

# GDS instance of the same name
top = layout.cell(next(line.split()[1] for line in lines if line.startswith("DESIGN ")))
for instance in top.each_inst():
    if instance.property(1) == name:
        break
else:
    sys.exit(f"base_layer_faults: no instance {name} in {gds_in}")
if case == "moved":
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))
else:
    instance.cell_index = layout.cell(master).cell_index()
layout.write(gds_out)
print(name)
