import pya

# PIN SHAPES
# The stream writer puts the ports' shapes on the pin datatype alone. Each is drawn on its metal too, so that a trace
# of the metal reaches every port.
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(metal).insert(shape.polygon)
        copied += 1
layout.write(gds)
print(f"{copied} pin shapes drawn on their metal in {gds}")
