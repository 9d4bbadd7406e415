import sys
import pya

# klayout -zz -r scripts/fill_merge.py -rd in_gds=STREAMED.gds -rd device_fill=Activ.gds -rd top=NAME -rd out_gds=OUT.gds

DEVICE_FILL = {(1, 22), (5, 22)}

layout = pya.Layout()
layout.read(in_gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"fill merge: no cell {top} in {in_gds}")

# metal fill from the DEF, into the top cell
fill_cells = [cell for cell in layout.each_cell() if cell.name.endswith("_DEF_FILL")]
if len(fill_cells) != 1:
    sys.exit(f"fill merge: {len(fill_cells)} DEF fill cells in {in_gds}, 1 expected")
fill_cell = fill_cells[0]
instances = [instance for instance in top_cell.each_inst() if instance.cell_index == fill_cell.cell_index()]
if len(instances) != 1:
    sys.exit(f"fill merge: the DEF fill cell is placed {len(instances)} times, once expected")
metal_shapes = 0
for index in layout.layer_indexes():
    metal_shapes += fill_cell.shapes(index).size()
instances[0].flatten()
layout.delete_cell(fill_cell.cell_index())

# Activ and GatPoly fill
device = pya.Layout()
device.read(device_fill)
device_top = device.cell(top)
if device_top is None or len(device.top_cells()) != 1 or device_top.child_cells() != 0:
    sys.exit(f"fill merge: {device_fill} is not one flat cell {top}")
device_shapes = 0
for index in device.layer_indexes():
    info = device.get_info(index)
    if (info.layer, info.datatype) not in DEVICE_FILL:
        sys.exit(f"fill merge: {device_fill} holds {info.layer}/{info.datatype}")
    target = layout.layer(info.layer, info.datatype)
    for shape in device_top.shapes(index).each():
        top_cell.shapes(target).insert(shape)
        device_shapes += 1

layout.write(out_gds)
print(f"fill merge: {metal_shapes} metal and {device_shapes} Activ and GatPoly fill shapes in the top cell of {out_gds}")
