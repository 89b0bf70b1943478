# Streams the routed DEF of stx to GDS with the kit's own cell and SRAM layouts.
import sys

import pya

# Given by klayout -b -r flow/def2gds.py -rd NAME=VALUE ...
arguments = {name: globals()[name] for name in ("def_path", "gds_path", "top", "layer_map", "lefs", "cell_gds")}

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = arguments["layer_map"]
# Absolute LEF paths, because KLayout would otherwise look for them beside the DEF and drop the vias.
config.lef_files = arguments["lefs"].split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(arguments["def_path"], options)
top = layout.cell(arguments["top"])
if top is None:
    sys.exit(f"def2gds: no cell {arguments['top']} in {arguments['def_path']}")

# Abstracts from the LEFs are emptied and the kit's layouts read over them.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        abstracts.add(cell.name)
        cell.clear()
for gds in arguments["cell_gds"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(arguments["top"])
result_top.copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.name in abstracts and cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

result.write(arguments["gds_path"])
print(f"def2gds: wrote {arguments['gds_path']}, {result.cells()} cells")
