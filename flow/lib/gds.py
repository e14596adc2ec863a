# Stream a routed DEF to GDS

import glob
import os
import re
import sys

import pya

# Variables from the command line (-rd name=value)
def_file = globals()["def"]
platform_dir = platform
empty_pattern = re.compile(empty) if empty else None
block_pairs = [[os.path.abspath(path) for path in pair.split(":")] for pair in globals().get("blocks", "").split(",") if pair]

print(f"gds: streaming {def_file}")

# Load the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# Name every LEF by its full path
# The technology names its LEF relative to the DEF's folder, and vias drawn from a missing
# LEF are dropped with only a warning.
lef_dir = os.path.join(platform_dir, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef"))) + [lef for lef, _ in block_pairs]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {top.child_instances()} instances")

# Empty every cell but the top and the vias, so that the cell layouts replace the LEF views
# The emptied cells are marked as ghost cells, which a stream read fills while it skips cells
# that already hold a layout. A standard cell that a block's stream brings along is then
# not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# Merge the block and cell layouts
# Blocks come first, so that each keeps the cells it was streamed with.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
streams = [gds for _, gds in block_pairs]
streams += sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds")))
for gds in streams:
    print(f"gds: reading {os.path.basename(gds)}")
    layout.read(gds, merge_options)

# Check that only the named black boxes are left without layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty():
        if empty_pattern and empty_pattern.fullmatch(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            missing.append(cell.name)
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

# Drop the cells that nothing places
# They are taken out in one call, since each single removal walks the whole hierarchy again.
unplaced = [index for index in layout.each_top_cell() if index != top.cell_index()]
layout.delete_cells(unplaced)

# Keep the black boxes as plain empty cells in the stream
for cell in layout.each_cell():
    cell.ghost_cell = False
for lef, _ in block_pairs:
    name = os.path.splitext(os.path.basename(lef))[0]
    count = sum(1 for inst in top.each_inst() if inst.cell.name == name)
    print(f"gds: {name} placed {count} times")

# Write the stream
layout.write(out)
print(f"gds: wrote {out}")
