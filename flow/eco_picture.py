# ============================================================================
# eco_picture.py: layout picture with the ECO and spare cells marked
# ============================================================================

# Run as klayout -b -r flow/eco_picture.py -rd gds=... -rd cells=... -rd png=...
# The cell list is the rewire stage's table of spare cells: a spare that the
# patch used is marked as the patch's (blue), a free one as spare (red).

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (250, 0)
PATCH_LAYER = (251, 0)
MARK_HALF_UM = 1.2

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
cell_view = view.active_cellview()
layout = cell_view.layout()
top = cell_view.cell

# Markers on two layers of their own
spare_index = layout.layer(*MARK_LAYER)
patch_index = layout.layer(*PATCH_LAYER)
counts = {"spare": 0, "patch": 0}
with open(cells) as table:
    next(table)
    for line in table:
        name, master, x, y, use = line.split()
        kind = "patch" if use == "used" else "spare"
        box = db.DBox(float(x) - MARK_HALF_UM, float(y) - MARK_HALF_UM,
                      float(x) + MARK_HALF_UM, float(y) + MARK_HALF_UM)
        top.shapes(spare_index if kind == "spare" else patch_index).insert(box)
        counts[kind] += 1
if counts["spare"] == 0:
    raise SystemExit("eco_picture: no spare cells in %s" % cells)

# The design's layers are drawn faint, the markers solid on top.
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    source = (properties.source_layer, properties.source_datatype)
    if source == MARK_LAYER:
        properties.fill_color = properties.frame_color = 0xFF2020
        properties.dither_pattern = 0
    elif source == PATCH_LAYER:
        properties.fill_color = properties.frame_color = 0x20A0FF
        properties.dither_pattern = 0
    else:
        properties.transparent = True
        properties.fill_color = properties.frame_color = 0x909090
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png, 700, 700)
print("eco_picture: %d spare and %d patch cells marked in %s" % (counts["spare"], counts["patch"], png))
