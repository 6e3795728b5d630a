# Layout picture of a placed or routed level, for runs/ and the README
#
# Run as: klayout -zz -r flow/common/picture.py -rd layout=D -rd lefs="A B" -rd png=P -rd width=W -rd height=H
# Supply straps are left out so that the cells and macros can be seen.
# With -rd colour=unit, every cell is drawn as a filled box in the colour of
# its RTL unit instead, the first part of its hierarchical instance name,
# with a legend to the right of the die.
import pya

by_unit = globals().get("colour") == "unit"

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.macro_resolution_mode = 1
if by_unit:
    lefdef.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(layout, options, True)

if by_unit:
    placed = view.active_cellview()
    die = placed.cell.bbox()

    # Cells by unit; instances without a name are the routing's vias
    cells = {}
    for inst in placed.cell.each_inst():
        name = inst.property("name")
        if name is None:
            continue
        if inst.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            unit = "taps and fill"
        elif "/" in name:
            unit = name.split("/")[0]
        else:
            unit = "top level"
        cells.setdefault(unit, []).append(inst.bbox())
    units = sorted(unit for unit in cells if unit not in ("top level", "taps and fill"))
    units += [unit for unit in ("top level", "taps and fill") if unit in cells]
    palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
               0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0xad494a]
    greys = {"top level": 0x606060, "taps and fill": 0xc8c8c8}
    colours = [greys.get(unit, palette[index % len(palette)]) for index, unit in enumerate(units)]

    # Window of the picture: the die on the left, the legend on the right
    pixel = die.height() * 1.08 / int(height)
    window = pya.Box(die.left - int(die.height() * 0.04), die.bottom - int(die.height() * 0.04),
                     die.left - int(die.height() * 0.04) + int(pixel * int(width)), die.top + int(die.height() * 0.04))
    legend_x = die.right + int(24 * pixel)
    if window.right - legend_x < 200 * pixel:
        raise RuntimeError("picture: %s x %s pixels leave no room for the legend" % (width, height))

    picture = pya.Layout()
    picture.dbu = placed.layout().dbu
    top = picture.create_cell(placed.cell.name)
    top.shapes(picture.layer(0, 0)).insert(die)
    labels = picture.layer(1, 0)
    for index, unit in enumerate(units):
        layer = picture.layer(index + 2, 0)
        for box in cells[unit]:
            top.shapes(layer).insert(box)
        row_y = die.top - int((index + 0.5) * 22 * pixel)
        top.shapes(layer).insert(pya.Box(legend_x, row_y - int(7 * pixel), legend_x + int(14 * pixel), row_y + int(7 * pixel)))
        label = pya.Text("%s  %s cells" % (unit, format(len(cells[unit]), ",")), pya.Trans(legend_x + int(22 * pixel), row_y))
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(labels).insert(label)

    view = pya.LayoutView()
    view.show_layout(picture, False)
    view.clear_layers()
    # The labels' layer has a white frame, which hides the mark that KLayout
    # draws at each text's origin. The texts take text-color.
    for layer, colour, solid in [(0, 0x000000, False), (1, 0xffffff, True)] + \
            [(index + 2, colours[index], True) for index in range(len(units))]:
        node = pya.LayerPropertiesNode()
        node.source = "%d/0" % layer
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.zoom_box(window.to_dtype(picture.dbu))
else:
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.zoom_fit()
view.save_image(png, int(width), int(height))
