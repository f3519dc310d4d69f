#!/usr/bin/env python3
"""Close view of a filled layout, run with klayout -zz."""
import sys

import pya

names = globals()
gds = names["gds"]
output = names["out"]
window = [float(value) for value in names["window"].split(",")]
width = int(names.get("width", "900"))
layers = names.get("layers", "")

view = pya.LayoutView()
view.load_layout(gds, names["lyp"], True)
view.max_hier()
if layers:
    # Only the named layer numbers, drawn and fill
    keep = {int(number) for number in layers.split(",")}
    view.clear_layers()
    for number in sorted(keep):
        for datatype, frame, dither in ((0, "#d0d0d0", 1), (22, "#ff9a2e", 5)):
            node = pya.LayerPropertiesNode()
            node.source = f"{number}/{datatype}@1"
            node.frame_color = node.fill_color = int(frame[1:], 16)
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

left, bottom, right, top = window
if right <= left or top <= bottom:
    sys.exit(f"fill_picture: empty window {window}")
view.zoom_box(pya.DBox(left, bottom, right, top))
height = int(width * (top - bottom) / (right - left))
view.set_config("background-color", "#101418")
view.save_image(output, width, height)
print(f"{output}: {right - left:.0f} x {top - bottom:.0f} um at ({left:.0f}, {bottom:.0f})")
