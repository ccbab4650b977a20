import klayout.db as db
import klayout.lay as lay

from check_targets import footprint


# SHAPES
def new_layout(design, cell_name, names):
    layout = db.Layout()
    layout.dbu = 1.0 / design.units
    top = layout.create_cell(cell_name)
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    return layout, top, layers


def placed_cells(design, masters):
    for name, component in design.components.items():
        master = masters.get(component["master"])
        if master is None or component["location"] is None:
            continue
        if master.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        yield name, master, db.Box(*footprint(component, master, design.units))


def draw_memory(top, layers, name, box, units):
    top.shapes(layers["memories"]).insert(box)
    label = name.split(".")[0].removeprefix("u_").removesuffix("_ram")
    rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    text = db.Text(label, db.Trans(rotation, box.center()), round(4 * units), -1)
    text.halign = db.HAlign.HAlignCenter
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(text)


# PICTURE
def save_picture(layout, top, layers, colours, die, width, output):
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", colours["labels"])
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell(top.name).cell_index(), index)
    for name, layer_index in layers.items():
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(colours[name][1:], 16)
        properties.frame_color = int(colours[name][1:], 16)
        properties.dither_pattern = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(output, width, height)
