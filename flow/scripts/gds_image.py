"""Renders a GDS as a PNG with KLayout.

Run as: klayout -zz -rd gds=FILE -rd image=FILE -r flow/scripts/gds_image.py
"""
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metals above the cells only, so the routing and the grid show
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(name.startswith(f"{number}/") for number in ("20", "30", "40", "50", "60", "70", "80", "90"))
view.zoom_fit()
view.save_image(image, 1100, 1600)
