# Layout picture
# Run as: klayout -zz -rd source=DEF -rd png=PNG -rd lefs="LEF ..." -r flow/image.py
# Cells are drawn from their LEF, since the kit's LEFs name a FOREIGN cell that only a GDS would fill.
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_obstructions = True
config.produce_via_geometry = False
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# Show cells, macros, blockages, top straps and pins
# Only the SRAM macros have M4 obstructions. The die's own outline is left out of the cell outlines.
# Layers later in the list are painted over earlier ones.
styles = {
    "OUTLINE": (0xaec6e4, 0xaec6e4, 0),
    "PLACEMENT_BLK": (0x7f8c8d, 0xbfc9ca, 8),
    "M8": (0x8e44ad, 0x8e44ad, 1),
    "M9": (0xb7950b, 0xb7950b, 1),
}
# Add the signal layers for a routed picture
if "wires" in globals() and wires == "1":
    styles.update({
        "M2": (0x5dade2, 0x5dade2, 1),
        "M3": (0x48c9b0, 0x48c9b0, 1),
        "M4": (0xf4d03f, 0xf4d03f, 1),
        "M5": (0xeb984e, 0xeb984e, 1),
        "M6": (0xec7063, 0xec7063, 1),
        "M7": (0xaf7ac5, 0xaf7ac5, 1),
    })
    del styles["OUTLINE"]

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split(" ")[0].split("@")[0]
    if name in styles:
        frame, fill, pattern = styles[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        properties.visible = True
        if name == "OUTLINE":
            properties.lower_hier_level = 1
    elif name.endswith(".PIN") and name != "M9.PIN":
        properties.frame_color = 0x1e8449
        properties.fill_color = 0x1e8449
        properties.dither_pattern = 0
        properties.visible = True
    else:
        properties.visible = False
    layer.next()

# Paint the macros last, over the cell outlines
macros = pya.LayerPropertiesNode()
macros.source = "18/3@1"
macros.frame_color = 0xb9770e
macros.fill_color = 0xf0b27a
macros.dither_pattern = 0
macros.lower_hier_level = 1
view.insert_layer(view.end_layers(), macros)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 1300)
print("image: wrote " + png)
