import sys

import pya

# inputs from klayout -rd
def_file = globals()["def"]
lef_files = lefs.split()
cell_files = cells.split()
empty_masters = set(blocks.split())

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# the LEF files are named by absolute path, because the technology's own
# list counts from the folder of the DEF and loses the vias elsewhere
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells from the kit's GDS
library = pya.Layout()
for path in cell_files:
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-9:
    print("stream: the cells' GDS unit %g um differs from the layout's %g um" % (library.dbu, layout.dbu))
    sys.exit(1)

# masters are the MACROs of the LEF files, and every other cell is a via
masters = set()
for path in lef_files:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                masters.add(words[1])

missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    name = cell.name
    if name not in masters:
        continue
    if name in empty_masters:
        # the SRAMs have no layout in the kit and stay empty cells, drawn by
        # their LEF pins alone in the checks that read them
        cell.clear()
        continue
    source = library.cell(name)
    if source is None:
        missing.append(name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("stream: no GDS for " + ", ".join(sorted(missing)[:10]))
    sys.exit(1)

# no time stamps, so that the same layout streams to the same file
top.name = top_name
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("stream: %d cells from the kit's GDS, %d SRAM masters left empty, %s" % (replaced, len(empty_masters), out))
