# GDS of lumihist from the final DEF, with the kit's cell and SRAM layouts merged
# klayout -zz -rd def_file=DEF -rd gds_file=GDS -r flow/gds.py
import os
import sys

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
design = "lumihist"
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The LEFs are named with their full paths. The technology's own setting
# looks for them beside the DEF, which loses every via without an error.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    pdk + "/libs.ref/sg13g2_sram/lef/" + sram + ".lef",
]

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)

# Abstracts give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in [pdk + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
               pdk + "/libs.ref/sg13g2_sram/gds/" + sram + ".gds"]:
    layout.read(stream)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print("[ERROR] cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("[ERROR] cell %s is placed nowhere" % cell.name)
        errors += 1
vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA"))
print("[INFO] %d cells, %d via cells" % (final.cells(), vias))
if vias == 0:
    print("[ERROR] the layout has no vias")
    errors += 1

final.write(gds_file)  # noqa: F821
sys.exit(1 if errors else 0)
