# GDS of the final layout, with the kit's cells merged in
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_file = os.path.abspath(os.environ.get("GDS_DEF", "build/flow/final.def"))
gds_file = os.environ.get("GDS_OUT", "build/flow/final.gds")
top_name = "balsas_mod"
flavours = ["L", "R", "SL"]
macros = ["fakeram_256x64", "fakeram7_64x256"]

# Reader settings
# Layer numbers and suffixes are the platform's technology file's. Its LEF paths are relative to the
# DEF's folder, so a DEF read from anywhere else loses every via with only a warning: the LEFs are
# given here with absolute paths, and nothing is read from beside the DEF.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + \
    [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours] + \
    [f"{platform}/lef/{macro}.lef" for macro in macros]

# Cells come from the kit's GDS, never from their LEF abstracts. The SRAM macros have no layout in the
# platform, so they stay empty cells, and their LEF pins stand for them.
lefdef.macro_resolution_mode = 2
libraries = []
for flavour in flavours:
    library = db.Layout()
    library.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.dbu = 0.00025
options.lefdef_config = lefdef

layout = db.Layout()
layout.dbu = 0.00025
layout.read(def_file, options)

# Checks of the merge
problems = []
top = layout.cell(top_name)
if top is None:
    problems.append(f"no top cell {top_name}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    problems.append(f"top cells {tops}, expected only {top_name}")

used = {layout.cell(index).name for index in top.called_cells()} if top else set()
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and name not in macros and not name.startswith("VIA"))
if empty:
    problems.append(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
renamed = sorted(name for name in used if "$" in name)
if renamed:
    problems.append(f"{len(renamed)} cells were renamed in the merge, such as {', '.join(renamed[:5])}")

# Every routing layer that carries wires must carry cuts above and below it too; a DEF read without its
# technology LEF keeps the wires and drops the vias.
def shapes_on(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    return sum(1 for _ in top.begin_shapes_rec(index).each())

for number, via in [(20, 21), (30, 25), (40, 35), (50, 45), (60, 55), (70, 65), (80, 75), (90, 85)]:
    if shapes_on(number, 0) and not shapes_on(via, 0):
        problems.append(f"layer {number} has wires but via layer {via} is empty")

port_labels = shapes_on(40, 2) + shapes_on(50, 2) + shapes_on(90, 2)
port_pins = shapes_on(40, 251) + shapes_on(50, 251) + shapes_on(90, 251)
if port_labels == 0 or port_pins == 0:
    problems.append(f"ports: {port_pins} pin shapes and {port_labels} labels")

if problems:
    for problem in problems:
        print(f"gds: {problem}")
    sys.exit(1)

layout.write(gds_file)
print(f"gds: {gds_file}, {len(used)} cells under {top_name}, {port_pins} port pin shapes, {port_labels} labels")
