# Pins of a block's GDS
import re
import sys

import pya

# Read the options given on the command line with -rd NAME=VALUE
gds_file = globals()["gds"]
technology_file = globals()["lyt"]

# Take the pin, label and outline layers from the kit's DEF layer map
with open(technology_file) as technology:
    layer_map = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
pin_layers = {}
label_layers = {}
outline_layer = None
for name, layer, datatype in layer_map:
    key = (int(layer), int(datatype))
    if name.endswith(".PIN"):
        pin_layers[key] = name[:-4]
    elif name.endswith(".LABEL"):
        label_layers[key] = name[:-6]
    elif name == "DIEAREA":
        outline_layer = key
if not pin_layers or not label_layers or outline_layer is None:
    print(f"error {technology_file} maps no pin, label or die area layers")
    sys.exit(1)

# Read the top cell
layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"error {gds_file} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
unit = layout.dbu

# Print the outline, each pin shape with the name it carries, and each label
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    shapes = top.shapes(index)
    if key == outline_layer:
        for shape in shapes.each():
            box = shape.bbox()
            print(f"outline {box.left * unit:.4f} {box.bottom * unit:.4f} {box.right * unit:.4f} {box.top * unit:.4f}")
    elif key in pin_layers:
        for shape in shapes.each():
            box = shape.bbox()
            name = shape.property(1)
            if name is None:
                name = "-"
            print(f"pin {name} {pin_layers[key]} {box.left * unit:.4f} {box.bottom * unit:.4f} "
                  f"{box.right * unit:.4f} {box.top * unit:.4f}")
    elif key in label_layers:
        for shape in shapes.each(pya.Shapes.STexts):
            text = shape.text
            print(f"label {text.string} {label_layers[key]} {text.x * unit:.4f} {text.y * unit:.4f}")
print(f"done {top.name}")
