import sys

import pya


def fail(message):
    print(f"ERROR  {message}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(layout.cell(inst.cell_index).name for inst in cell.each_inst())
    return shapes, children, cell.bbox().to_s()


def copies(layout, parent, child):
    count = 0
    for inst in parent.each_inst():
        if inst.cell_index == child.cell_index():
            count += inst.size() if inst.is_regular_array() else 1
    return count


top_layout = load(top)
lane_layout = load(partition)

tops = [cell.name for cell in top_layout.top_cells()]
if tops != ["bowral_fsc"]:
    fail(f"{top} has top cells {tops}, not bowral_fsc alone")
top_cell = top_layout.cell("bowral_fsc")
lane_in_top = top_layout.cell("frl_lane")
lane_cell = lane_layout.cell("frl_lane")
if lane_in_top is None:
    fail(f"{top} has no cell frl_lane")
if lane_cell is None:
    fail(f"{partition} has no cell frl_lane")

placed = copies(top_layout, top_cell, lane_in_top)
print(f"FIGURE bowral_fsc.frl_lane_copies {placed}")
if placed != 4:
    fail(f"bowral_fsc places {placed} copies of frl_lane, not 4")

# MERGE
# The merged cell must hold the partition's own shapes and children, not an abstract of its pins.
merged = contents(top_layout, lane_in_top)
built = contents(lane_layout, lane_cell)
print(f"FIGURE frl_lane.shapes_in_top {sum(merged[0].values())}")
print(f"FIGURE frl_lane.shapes_in_partition {sum(built[0].values())}")
print(f"FIGURE frl_lane.children_in_top {len(merged[1])}")
print(f"FIGURE frl_lane.children_in_partition {len(built[1])}")
if merged != built:
    differ = sorted(key for key in set(merged[0]) | set(built[0]) if merged[0].get(key) != built[0].get(key))
    fail(f"frl_lane in {top} differs from {partition}: layers {differ[:5]}, "
         f"{len(merged[1])} against {len(built[1])} children, box {merged[2]} against {built[2]}")

# EMPTY CELLS
# The fake memories have no layout of their own (GDS_ALLOW_EMPTY), which the chip team must know.
for cell in top_layout.each_cell():
    if cell.is_empty() or all(cell.bbox_per_layer(index).empty() for index in top_layout.layer_indexes()):
        print(f"FIGURE empty_cell {cell.name}")
print("handoff_gds: the top's GDS holds the partition's layout in all four copies")
