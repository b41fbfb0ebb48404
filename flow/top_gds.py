import os
import re
import sys

import pya

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
build = os.path.join(root, "build", "rsd_top")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
partition = "rsd_channel"
partition_gds = os.path.join(root, "build", partition, "final.gds")
partition_lef = os.path.join(root, "build", "abstract", f"{partition}.lef")

with open(os.path.join(root, "build", "views", "lef.list")) as listing:
    lefs = listing.read().split()

# The technology's layer map and reader options, with the LEF files by
# their full paths, because the .lyt names them relative to the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs + [partition_lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell("rsd_top")
if top is None:
    sys.exit("gds: the DEF holds no cell rsd_top")

# The partition is streamed as its own routed GDS, never as its abstract.
if not os.path.exists(partition_gds):
    sys.exit(f"gds: {partition_gds} is missing; the top is streamed only with the routed partition")
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()

# The partition's own via cells are renamed, because the DEF reader names
# the top's vias alike with other shapes. Its standard cells are emptied,
# since the kit's GDS fills them below, once.
block = pya.Layout()
block.read(partition_gds)
if block.cell(partition) is None:
    sys.exit(f"gds: {partition_gds} holds no cell {partition}")
for cell in block.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{partition}_{cell.name}"
    elif cell.name != partition:
        cell.clear()
renamed = os.path.join(build, f"{partition}_renamed.gds")
block.write(renamed)
layout.read(renamed)
os.remove(renamed)

# The standard cells of every threshold that the views list.
thresholds = sorted({match.group(1) for lef in lefs for match in [re.search(r"asap7sc7p5t_28_(\w+)_1x_", lef)] if match})
for threshold in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{threshold}_220121a.gds"))

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("rsd_top").copy_tree(top)

# The kit ships no layout of the fakeram macros. They stay empty cells,
# which sign-off takes as black boxes drawn as their LEF pins; any other
# empty cell is a fault.
faults = []
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram7_"):
        faults.append(f"{cell.name} has no layout")
    if cell.name != "rsd_top" and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is placed nowhere")

# Every via layer that the top's own routes use must be in the stream,
# in the top cell or its own via cells, whatever the partition holds.
own = [stream.cell("rsd_top")] + [cell for cell in stream.each_cell() if cell.name.startswith("VIA_")]
for number, via in ((21, "V1"), (25, "V2"), (35, "V3"), (45, "V4"), (55, "V5"), (65, "V6")):
    index = stream.find_layer(number, 0)
    if index is None or all(cell.shapes(index).is_empty() for cell in own):
        faults.append(f"no {via} shapes (layer {number}/0)")

if faults:
    sys.exit("gds: " + "; ".join(faults[:20]))

output = os.path.join(build, "final.gds")
stream.write(output)
source = "its routed GDS"
print(f"gds: rsd_top with {len(thresholds)} cell libraries and {partition} as {source}, {stream.cells()} cells, written to {output}")
