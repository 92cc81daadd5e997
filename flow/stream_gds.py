# Final GDS from the final DEF and the kit's cell layouts
# klayout -b -r flow/stream_gds.py -rd def_file=DEF -rd gds=OUT -rd tech=LYT -rd lefs="LEF ..."
#     -rd cell_gds="GDS ..." -rd top=NAME -rd black_boxes="MASTER ..."
import re
import sys

import pya

# The layer map and units come from the kit's technology file. Its unit of
# 0.25 nm is that of the kit's cell GDS, so the DEF is read into the same
# grid and nothing is scaled. Its LEF list counts from the folder of the DEF
# being read, so the LEFs are named here with their full paths instead, or
# the signal vias would be lost.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Every cell but the top and the vias is emptied, so that the kit's GDS
# fills it with the real layout. Cells stay instances of the top.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# The layout holds only what the top reaches.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)

# The SRAM and register file views have no layout in the kit, so they stay
# empty cells. Any other empty cell is an error.
allowed = set(black_boxes.split())
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and cell.name != top)
missing = [name for name in empty if name not in allowed]
print("Black boxes: " + (", ".join(name for name in empty if name in allowed) or "none"))
if missing:
    print("Cells without layout: " + ", ".join(missing))
    sys.exit(1)

# Keep-out
# The DEF's layer blockages are the keep-out. No metal or via of the top
# may lie inside one on its layer or on the cuts just below and above it.
with open(def_file) as file:
    text = file.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", text, re.M | re.S)
blockages = re.findall(r"- LAYER (M\d+)\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                       section.group(0) if section else "")
layer_numbers = {}
for layer in final.layer_indexes():
    info = final.get_info(layer)
    layer_numbers.setdefault((info.layer, info.datatype), layer)
gds_layer = {"M1": 19, "M2": 20, "V1": 21, "V2": 25}
for level in range(3, 10):
    gds_layer[f"M{level}"] = 10 * level
    gds_layer[f"V{level}"] = 10 * level + 5
intruders = 0
for name, x1, y1, x2, y2 in blockages:
    level = int(name[1:])
    box = pya.DBox(int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units).to_itype(final.dbu)
    for checked in (name, f"V{level}", f"V{level - 1}" if level > 1 else None):
        for datatype in (0, 251):
            index = layer_numbers.get((gds_layer.get(checked), datatype))
            if index is None:
                continue
            shapes = pya.Region(final_top.begin_shapes_rec_touching(index, box)) & pya.Region(box)
            intruders += shapes.count()
print(f"Keep-out: {len(blockages)} layer blockages, {intruders} shapes inside")
if not blockages or intruders:
    sys.exit(1)

final.write(gds)
