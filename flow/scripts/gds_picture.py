"""A small picture of the final GDS, drawn with KLayout.

Run as: klayout -zz -r gds_picture.py -rd gds=GDS -rd out=PNG
Only the upper routing layers M5 to M7, which cross the SRAM columns, and the
cell and macro boundaries are drawn, so that the picture stays readable and
small; M2 to M4 cover the rows almost solidly at this scale.
"""
import pya

WIDTH_PX = 1600
# ASAP7 GDS layers: M2 to M7 and the boundary layer
SHOWN = {"boundary": (100, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
COLORS = {"boundary": 0x404040, "M5": 0x3080ff, "M6": 0xff8020, "M7": 0x40ff40}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None:
    raise SystemExit(f"gds_picture: no top cell in {gds}")
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for name, (layer, datatype) in SHOWN.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = COLORS[name]
    properties.frame_color = COLORS[name]
    properties.dither_pattern = 1 if name == "boundary" else 0  # 0 solid, 1 hollow
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
die = top.dbbox()
view.zoom_box(die.enlarged(1, 1))
height = int(WIDTH_PX * (die.height() + 2) / (die.width() + 2)) + 1
view.save_image(out, WIDTH_PX, height)
print(f"gds_picture: written {out} ({WIDTH_PX} x {height})")
