import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
arguments = parser.parse_args()
def_file = arguments.def_file
gds_out = arguments.out
design = arguments.design

# layer map and reader options of the kit's technology
technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# the technology's LEF paths count from the DEF's folder, so the LEFs are given by absolute path instead
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

# every instance must resolve to a cell with a layout, the SRAMs excepted, whose kit GDS is absent
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()})
print(f"stream: {top.child_cells()} cell masters, empty: {' '.join(empty) or 'none'}")
for name in empty:
    if not name.startswith("fakeram"):
        sys.exit(f"stream: cell {name} has no layout")

layout.write(gds_out)
print(f"stream: wrote {gds_out}")
