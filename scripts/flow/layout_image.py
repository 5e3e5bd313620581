# Routed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
SHOWN = ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")


def say(text):
    print(f"layout_image: {text}", flush=True)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py LAYOUT.gds OUT.png")
    layout_path, image_path = sys.argv[1:]
    if not os.path.isfile(layout_path):
        sys.exit(f"layout_image: {layout_path} is missing")
    properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(properties):
        sys.exit(f"layout_image: {properties} is missing")

    # Load the layout with the kit's colors
    say(f"reading {layout_path}")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(layout_path, True)
    view.load_layer_props(properties)
    view.max_hier()

    # Show only the routing metals
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        visible = any(node.name.startswith(name + ".drawing") or node.name == name for name in SHOWN)
        node.visible = visible
        shown += visible
        layer.next()
    if shown == 0:
        sys.exit("layout_image: none of the routing layers is in the layer properties")

    # Write the picture at the die's aspect
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(WIDTH * box.height() / box.width()))
    view.resize(WIDTH, height)
    view.zoom_box(box)
    view.save_image(image_path, WIDTH, height)
    say(f"{image_path} written, {WIDTH} x {height} pixels, {os.path.getsize(image_path) // 1024} KB")


if __name__ == "__main__":
    main()
