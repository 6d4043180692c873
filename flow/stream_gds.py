#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--kit", default="build/kit/kit.tcl")
parser.add_argument("--map", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", default="dbb")
parser.add_argument("--out", required=True)
args = parser.parse_args()

kit = Path(args.kit).read_text()
lefs = [re.search(r"set kit_tech_lef (\S+)", kit).group(1), re.search(r"set kit_cell_lef (\S+)", kit).group(1)]
lefs += re.search(r"set kit_macro_lefs \{([^}]*)\}", kit).group(1).split()
missing = [lef for lef in lefs if not Path(lef).exists()]
if missing:
    sys.exit(f"stream_gds: no LEF at {missing[0]}")

# LEF paths go in absolute. KLayout resolves relative ones from the DEF's folder and
# drops the vias with only a warning when it does not find them there.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(Path(args.map).resolve())
config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# LEF views of the cells and macros give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

# The kit's SRAM GDS holds empty placeholder cells inside the macros, so only the
# cells that the DEF places must have a layout.
errors = []
placed_masters = {result.cell(instance.cell_index).name for instance in result.top_cell().each_inst()}
for cell in result.each_cell():
    if cell.name in placed_masters and not cell.name.startswith("VIA_") and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout in the kit's GDS")

# Every via that the DEF places, defined or not, must come out as a via instance in
# the top cell.
def count_vias(body):
    # every name after a routing point is a via, several of them for a stack
    count = 0
    after_point = False
    skip_next = False
    for match in re.finditer(r"[()]|[^\s()]+", body):
        token = match.group()
        if token == ")":
            after_point = True
        elif token in ("(", ";", "+", "NEW"):
            after_point = False
        elif skip_next:
            skip_next = False
        elif token == "MASK":
            skip_next = True
        elif after_point and token not in ("RECT", "VIRTUAL") and not re.fullmatch(r"-?\d+", token):
            count += 1
    return count


def_text = Path(args.def_file).read_text()
expected = {}
for section in ("SPECIALNETS", "NETS"):
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", def_text, re.M | re.S).group(1)
    expected[section] = count_vias(body)
placed_vias = sum(1 for instance in result.top_cell().each_inst()
                  if result.cell(instance.cell_index).name.startswith("VIA_"))
if placed_vias != sum(expected.values()):
    errors.append(f"{placed_vias} vias in the GDS against {expected['NETS']} signal and "
                  f"{expected['SPECIALNETS']} supply vias in the DEF")

for error in errors[:20]:
    print(error)
if errors:
    sys.exit(f"stream_gds: {len(errors)} errors")
result.write(args.out)
print(f"stream_gds: {placed_vias} vias ({expected['NETS']} signal, {expected['SPECIALNETS']} supply), "
      f"{len(placed_masters)} cell and via masters, written to {args.out}")
