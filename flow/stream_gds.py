# GDS of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--gds", nargs="*", default=[])
arguments = parser.parse_args()

# Read the DEF with the platform's layer map and absolute LEF paths
# The platform's technology file names its LEF relative to the DEF, which would drop the vias without an error.
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
lefs += [os.path.join(kit, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64")]
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs + arguments.lef]
options.lefdef_config = config
layout = db.Layout()
print(f"stream_gds: reading {arguments.def_file}")
layout.read(arguments.def_file, options)
top_index = layout.cell(arguments.design).cell_index()

# Empty every cell that the DEF made from a LEF, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the cells from their layouts
for path in arguments.gds:
    print(f"stream_gds: merging {path}")
    layout.read(path)

# Copy the top cell's tree alone
result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(arguments.design)
top.copy_tree(layout.cell(arguments.design))

# Stop on a cell without layout, except the kit's memories, which have none
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != arguments.design:
        if re.match(r"fake", cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# Write the merged layout without dates, so that a rebuild from the same inputs gives the same bytes
# (sign-off matches a level's runs by the GDS's digest)
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(arguments.output, save_options)
print(f"stream_gds: wrote {arguments.output} with {result.cells()} cells")
