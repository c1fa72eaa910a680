import sys

import klayout.db as db

DESIGN = "etamine_sld"
MACROS = ("RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
BOUNDARY = (189, 4)
KEEPOUT_SIDE = 220.0

path = sys.argv[1]
width, height, keepout_x, keepout_y = (float(value) for value in sys.argv[2:6])
if width - keepout_x < KEEPOUT_SIDE or height - keepout_y < KEEPOUT_SIDE:
    sys.exit(f"FAIL the keep-out from {keepout_x:.3f} {keepout_y:.3f} is smaller than {KEEPOUT_SIDE:.0f} um square")
layout = db.Layout()
layout.read(path)
problems = []

# TOP CELL AND OUTLINE
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    print(f"FAIL top cells {tops}, not {DESIGN} alone")
    sys.exit(1)
top = layout.top_cell()
outline = top.dbbox()
if (abs(outline.left) > 5e-4 or abs(outline.bottom) > 5e-4 or abs(outline.right - width) > 5e-4
        or abs(outline.top - height) > 5e-4):
    problems.append(f"outline {outline}, not the die 0 0 {width:.3f} {height:.3f}")

# SRAM LAYOUTS
# A macro that was not merged is an empty cell of its name.
for name in MACROS:
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"no cell {name}")
    elif cell.bbox().empty() or not any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
        problems.append(f"cell {name} is empty, so the SRAM layout was not merged")

# KEEP-OUT
# Only the cell's boundary may reach into the keep-out.
keepout = db.DBox(keepout_x, keepout_y, width, height).to_itype(layout.dbu)
inside = db.Region(keepout)
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) == BOUNDARY:
        continue
    shapes = db.Region(top.begin_shapes_rec_overlapping(layer, keepout)) & inside
    if not shapes.is_empty():
        box = shapes.bbox().to_dtype(layout.dbu)
        problems.append(f"{shapes.count()} shapes on {info.layer}/{info.datatype} in the keep-out, within {box}")

for problem in problems:
    print(f"FAIL {path} {problem}")
if problems:
    sys.exit(1)
print(f"PASS {path}: top cell {DESIGN} of {width:.3f} x {height:.3f} um, both SRAM layouts merged, "
      f"nothing in the keep-out")
print("VIEW CHECK PASS")
