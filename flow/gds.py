# GDS of the final layout: the routed DEF with the cells' own layouts as instances
# klayout -zz -r flow/gds.py -rd platform=PLATFORM -rd def_file=FINAL.def -rd gds_file=FINAL.gds

import os
import sys

import pya

platform_dir = platform  # noqa: F821 (given by -rd)
def_path = def_file  # noqa: F821
out_path = gds_file  # noqa: F821

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEFs for the DEF, with the platform's layer map. Cells are read as empty placeholders and take
# their layouts from the GDS libraries below.
lef_dir = os.path.join(platform_dir, "lef")
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)]
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts, by cell name
libraries = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
placeholders = [cell for cell in layout.each_cell() if cell.is_ghost_cell()]
filled = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    for cell in placeholders:
        if cell.name in filled:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        cell.ghost_cell = False
        filled.add(cell.name)

# The SRAM is an abstract without a layout, so it stays an empty cell of its own name.
empty = []
for cell in placeholders:
    if cell.name not in filled:
        cell.ghost_cell = False
        empty.append(cell.name)
print("gds: %d cells from the libraries, %d without a layout: %s" % (len(filled), len(empty), " ".join(sorted(empty))))
missing = [name for name in sorted(empty) if not name.startswith("fakeram_")]
if missing:
    # KLayout exits with 0 on sys.exit() with a message, so the status is given as a number.
    sys.stderr.write("gds: standard cells without a layout: %s\n" % " ".join(missing))
    sys.exit(1)

layout.write(out_path)
print("gds: wrote %s" % out_path)
