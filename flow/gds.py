# ----------------------------------------------------------------------------
# gds.py : routed DEF merged with the cells' GDS
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

# ============================================================================
# Inputs
# ============================================================================

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = sorted(
    os.path.join(platform, "gds", name)
    for name in os.listdir(os.path.join(platform, "gds"))
    if re.match(r"asap7sc7p5t_28_(R|L|SL)_\d+a\.gds$", name)
)

macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# The SRAMs ship no layout, so they stay as their LEF views. Any other cell
# without a layout stops the merge.
empty_allowed = re.compile(r"fakeram_.*")

# ============================================================================
# Reader options
# ============================================================================

# Every macro is first drawn from its LEF, and the standard cells are then
# replaced by their layouts. The LEF's FOREIGN names would otherwise leave
# the SRAMs as empty cells.
#
# The platform's technology gives the layer map and the pin datatypes. Its
# LEF paths count from the DEF's folder, so absolute ones replace them to
# keep the vias when the DEF lies elsewhere.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1

# ============================================================================
# Merge
# ============================================================================

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

library = db.Layout()
for path in cell_gds:
    library.read(path)
print(f"gds: read {len(cell_gds)} cell libraries, {library.cells()} cells")

# Each placed cell takes the library's layout in place of its LEF view
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    if source is None:
        if not empty_allowed.match(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# The SRAMs keep their outline, pins and labels, but no drawn metal. Their
# LEF's M4 supply rails end 24 nm from their own signal pins, which breaks
# the 40 nm M4 spacing inside the black box, so the rails are drawn 16 nm
# shorter at each end. The grid's vias land microns away from those ends.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as lyt:
    metals = {int(number) for number in re.findall(r"'M\d : (\d+)/0'", lyt.read())}
rail_trim = int(round(0.016 / layout.dbu))
rail_length = int(round(1.0 / layout.dbu))
trimmed = 0
for cell in layout.each_cell():
    if not empty_allowed.match(cell.name):
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in metals:
            continue
        if info.datatype == 0:
            cell.shapes(index).clear()
            continue
        for shape in list(cell.shapes(index).each()):
            box = shape.bbox()
            if shape.is_box() and box.width() > rail_length and box.height() < rail_length:
                shape.box = db.Box(box.left + rail_trim, box.bottom, box.right - rail_trim, box.top)
                trimmed += 1
print(f"gds: {trimmed} SRAM supply rail shapes trimmed")

if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {sorted(missing)[:5]}")

# ============================================================================
# Outline
# ============================================================================

# The merged cells bring shapes that the DEF does not show, so the die is
# checked once more on the merged layout
with open(def_file) as handle:
    head = handle.read(1 << 16)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
corners = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head).groups()]
die = db.DBox(*corners)
passing = []
for index in layout.layer_indexes():
    extent = top.bbox_per_layer(index)
    if extent.empty():
        continue
    extent = extent.to_dtype(layout.dbu)
    if not (die.contains(extent.p1) and die.contains(extent.p2)):
        passing.append(f"{layout.get_info(index)} {extent}")
if passing:
    for line in passing:
        print(f"gds: layer {line} passes the die {die}")
    sys.exit(f"gds: {len(passing)} layers reach past the die")
print(f"gds: every layer lies inside the die {die}")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out_file, save_options)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
