# GDS whose span valid pin and label stand one metal higher
import pya

# Read the options given on the command line with -rd NAME=VALUE
source = globals()["gds"]
output = globals()["out"]
pin_name = "span_valid"

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Move the pin shape and its label from metal n (layer 10 n) to metal n + 1
moved = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype not in (2, 251):
        continue
    target = layout.layer(info.layer + 10, info.datatype)
    for shape in list(top.shapes(index).each()):
        named = shape.property(1) == pin_name if info.datatype == 251 else shape.is_text() and shape.text.string == pin_name
        if named:
            top.shapes(target).insert(shape)
            top.shapes(index).erase(shape)
            moved += 1
if moved != 2:
    raise SystemExit(f"moved {moved} shapes of {pin_name}, not its pin and label")
layout.write(output)
print(f"moved the pin and label of {pin_name} one metal up in {output}")
