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
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: layout_image.py LAYOUT.gds OUT.png [CLUSTERS.tsv [USED.tsv]]")
    layout_path, image_path = sys.argv[1:3]
    clusters_path = sys.argv[3] if len(sys.argv) >= 4 else None
    used_path = sys.argv[4] if len(sys.argv) == 5 else None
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

    # Frame the spare clusters, from the table that spare_table.py writes
    if clusters_path:
        layout = view.cellview(0).layout()
        top = layout.top_cell()
        marks = layout.layer(db.LayerInfo(10000, 0, "spare_clusters"))
        count = 0
        with open(clusters_path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["region", "x0_um", "y0_um", "x1_um", "y1_um"]:
                sys.exit(f"layout_image: {clusters_path} has no cluster header")
            for line in table:
                region, *values = line.rstrip("\n").split("\t")
                x0, y0, x1, y1 = (float(value) for value in values)
                # A frame 6 um wide, 10 um outside the cluster, so that it shows at this scale
                outer = db.DBox(x0 - 16, y0 - 16, x1 + 16, y1 + 16)
                inner = db.DBox(x0 - 10, y0 - 10, x1 + 10, y1 + 10)
                frame = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
                top.shapes(marks).insert(frame)
                count += 1
        if count == 0:
            sys.exit(f"layout_image: {clusters_path} holds no cluster")
        node = lay.LayerPropertiesNode()
        node.source = "10000/0"
        node.name = "spare clusters"
        node.fill_color = 0xff00ff
        node.frame_color = 0xff00ff
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        say(f"{count} spare clusters framed")

    # Mark the spares that a revision uses, from the boxes that spare_table.py writes
    if used_path:
        layout = view.cellview(0).layout()
        top = layout.top_cell()
        marks = layout.layer(db.LayerInfo(10001, 0, "used_spares"))
        count = 0
        with open(used_path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[-4:] != ["x0_um", "y0_um", "x1_um", "y1_um"]:
                sys.exit(f"layout_image: {used_path} has no box header")
            for line in table:
                x0, y0, x1, y1 = (float(value) for value in line.rstrip("\n").split("\t")[-4:])
                # Grow each cell by 3 um on every side, so that a 2 um wide gate still shows as a few pixels
                top.shapes(marks).insert(db.DBox(x0 - 3, y0 - 3, x1 + 3, y1 + 3))
                count += 1
        if count == 0:
            sys.exit(f"layout_image: {used_path} holds no used spare")
        node = lay.LayerPropertiesNode()
        node.source = "10001/0"
        node.name = "used spares"
        node.fill_color = 0x0000ff
        node.frame_color = 0x000080
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
        say(f"{count} used spares marked")

    # Write the picture at the die's aspect
    box = view.cellview(0).layout().top_cell().dbbox()
    height = max(1, round(WIDTH * box.height() / box.width()))
    view.resize(WIDTH, height)
    view.zoom_box(box)
    view.save_image(image_path, WIDTH, height)
    say(f"{image_path} written, {WIDTH} x {height} pixels, {os.path.getsize(image_path) // 1024} KB")


if __name__ == "__main__":
    main()
