# Placed layout picture

# Usage: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd png=PNG -rd platform=PLATFORM_DIR -rd views=VIEWS_DIR
# Each unit's cells are drawn in their own colour, the macros in grey.
import os
import klayout.db as db
import klayout.lay as lay

units = [
    ("u_macro", 0x808080),
    ("g_way", 0xff9900),
    ("u_dir_update", 0xe03030),
    ("u_region_table", 0x3070ff),
    ("u_pending_table", 0x30c030),
    ("u_inv_generator", 0x00c0c0),
    ("u_egress_buffer", 0x008080),
    ("u_request_queue", 0xd040d0),
    ("u_ack_queue", 0x9020a0),
    ("u_lookup_issue", 0xe0e000),
    ("u_mem_link", 0xa06030),
    ("u_cfg", 0xffffff),
    ("", 0x505050),
]

# Read the placed DEF with the views it was made with
# LEF paths are taken from the DEF's folder unless they are absolute.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    [os.path.abspath(views) + "/fakeregfile_128x64.lef"]
lefdef.instance_property_name = 1
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
placed = db.Layout()
placed.read(globals()["def"], options)
top = placed.top_cell()

# Draw one box a cell on its unit's layer
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("dir_slice")
layers = [picture.layer(index, 0) for index in range(len(units))]
canvas.shapes(picture.layer(len(units), 0)).insert(top.bbox())
for instance in top.each_inst():
    name = str(instance.property(1) or "")
    if instance.cell.name.startswith(("TAPCELL", "VIA")):
        continue
    for index, (prefix, colour) in enumerate(units):
        if prefix in name:
            canvas.shapes(layers[index]).insert(instance.bbox())
            break
print("layout_image: %d instances read" % top.child_instances())

# Render with solid fills
view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for index, (prefix, colour) in enumerate(units + [("outline", 0x000000)]):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0" % index
    node.fill_color = colour
    node.frame_color = colour if index < len(units) else 0xffffff
    node.dither_pattern = 0 if index < len(units) else 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 320)
print("layout_image: wrote " + png)
