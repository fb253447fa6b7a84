"""Draws a routed layout for the README: macros by unit, cell density, spare cells and pin edges."""
import argparse
import sys
import os
import re

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 1100
FONT = db.TextGenerator.default_generator()
BIN = 2700

# Unit of a macro from its instance name, with its fill colour
UNITS = [
    (r"^u_rmap\.g_way\\?\[(\d+)", "rev map {}", "#9ec5e8"),
    (r"^u_fmap\.g_way\\?\[(\d+)", "fwd map {}", "#a8d8b0"),
    (r"^u_tracker\.g_bank\\?\[(\d+)", "bank {}", "#f3c98b"),
    (r"^u_ring\.u_base_", "ring base", "#d7b5e3"),
    (r"^u_ring\.u_pointer_", "ring ptr", "#d7b5e3"),
    (r"^u_writer\.g_staging\\?\[(\d+)", "staging {}", "#f5b7b1"),
]

# Port groups along the edges, whose bars take two shades in turn
PORT_GROUPS = [
    (r"^pr_", "pr_ requests"),
    (r"^rp_", "rp_ responses"),
    (r"^cq_", "cq_ guest responses"),
    (r"^fw_", "fw_ descriptors"),
    (r"^(scan_in|scan_en|test_mode)", "scan in"),
    (r"^(core_clk|reg_clk|core_rst_n|reg_rst_n)$", "clocks"),
    (r"^reg_(req|write|addr|wdata)", "reg_ in"),
    (r"^reg_(ack|rdata)", "reg_ out"),
    (r"^evt_", "evt_"),
    (r"^scan_out", "scan out"),
]
PIN_SHADES = ["#2f3f4f", "#8796a5"]

# Cell density over the rows of a bin, as upper bounds with their shades
DENSITY = [(0.4, "#f4f4f4"), (0.6, "#e2e2e2"), (0.8, "#cdcdcd"), (9.9, "#b4b4b4")]
FREE_SPARE = "#1f4e9c"
USED_SPARE = "#e8251f"
CHANGED = "#f08c00"

# Spares by the names that the spare script gives them. A spare is in use once one of its pins
# has left its cluster's tie net.
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
TIE_NET = re.compile(r"^spare_\d+_tie\d+_net$")


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) > 3 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_def(path):
    die, rows, components, pins = None, [], [], []
    on_nets = {}
    section, pin, net, connecting = None, None, None, False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "NETS":
                if words[0] == "-":
                    net, connecting = words[1], True
                elif words[0] == "END" and words[1] == "NETS":
                    section = None
                    continue
                if connecting:
                    head = line.split("+", 1)[0]
                    for inst, _ in connection.findall(head):
                        if SPARE.match(inst):
                            on_nets.setdefault(inst, set()).add(net)
                    connecting = "+" not in line
                continue
            if words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
                at = words.index("(")
                components.append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            elif section == "PINS" and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pins.append((pin, int(words[3]), int(words[4])))
    return die, rows, components, pins, on_nets


def text(region, string, height, x, y, vertical=False, anchor="centre"):
    # Glyphs as polygons in um, so they scale with the picture
    glyphs = FONT.text(string, 0.001, height / 0.8)
    box = glyphs.bbox()
    left = box.left if anchor == "left" else box.center().x
    glyphs.move(-left, -box.center().y)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(round(x * 1000), round(y * 1000))
    region.insert(glyphs)
    return glyphs.bbox()


def text_width(string, height):
    return FONT.text(string, 0.001, height / 0.8).bbox().width() / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--title", default="")
    parser.add_argument("--changed", help="file of the cells that a late change placed, one name a line")
    args = parser.parse_args()
    changed_names = set()
    if args.changed:
        with open(args.changed) as handle:
            changed_names = {line.strip() for line in handle if line.strip()}
        if not changed_names:
            sys.exit(f"layout_image.py: no cells in {args.changed}")

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_sizes([os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
                        if name.startswith(("asap7sc7p5t_28_", "fakeram_", "fakeregfile_"))])
    die, rows, components, pins, on_nets = read_def(args.def_path)
    width, height = die[2] / 1000, die[3] / 1000

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    styles = []

    def layer(fill, frame, line=1, solid=True):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, line, solid))
        return top.shapes(index)

    # Sort the instances
    macros, free, used, changed = [], [], [], []
    cell_area = {}
    for name, master, x, y, orient in components:
        if master.startswith("fake"):
            macros.append((name, master, x, y, orient))
            continue
        if master.startswith("FILLER"):
            continue
        w, h = sizes[master]
        key = ((x + w // 2) // BIN, (y + h // 2) // BIN)
        cell_area[key] = cell_area.get(key, 0) + w * h
        if name.replace("\\", "") in changed_names:
            changed.append(db.Box(x, y, x + w, y + h))
        if SPARE.match(name):
            box = db.Box(x, y, x + w, y + h)
            if any(not TIE_NET.match(net) for net in on_nets.get(name, ())):
                used.append(box)
            else:
                free.append(box)

    # Cell density, drawn on the rows alone
    row_area = {}
    row_region = db.Region()
    for left, y, right in rows:
        row_region.insert(db.Box(left, y, right, y + 270))
        for column in range(left // BIN, (right - 1) // BIN + 1):
            span = min(right, (column + 1) * BIN) - max(left, column * BIN)
            key = (column, y // BIN)
            row_area[key] = row_area.get(key, 0) + span * 270
    # Each bin shows the mean of its own and its eight neighbours, which keeps the shading calm.
    levels = [db.Region() for _ in DENSITY]
    for column, row in row_area:
        near = [(column + dx, row + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]
        density = sum(cell_area.get(key, 0) for key in near) / sum(row_area.get(key, 0) for key in near)
        level = next(index for index, (bound, _) in enumerate(DENSITY) if density < bound)
        levels[level].insert(db.Box(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN))
    row_region.merge()
    for region, (_, shade) in zip(levels, DENSITY):
        layer(shade, shade).insert(region & row_region)

    # Macros by unit
    labels = db.Region()
    unit_layers = {}
    for name, master, x, y, orient in macros:
        label, colour = master, "#cccccc"
        for pattern, unit, unit_colour in UNITS:
            found = re.match(pattern, name)
            if found:
                label, colour = unit.format(*found.groups()), unit_colour
                break
        if colour not in unit_layers:
            unit_layers[colour] = layer(colour, "#303030", line=2)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        unit_layers[colour].insert(db.Box(x, y, x + w, y + h))
        size = min(3.4, min(w, h) / 1000 * 0.42)
        text(labels, label, size, (x + w / 2) / 1000, (y + h / 2) / 1000, vertical=h > w)

    # Spares, each grown to a dot that shows at this scale, a used one to a larger dot
    layer(FREE_SPARE, FREE_SPARE).insert(db.Region(free).sized(350).merged())
    layer(USED_SPARE, "#7a0000").insert(db.Region(used).sized(1300).merged())
    if args.changed and not changed:
        sys.exit(f"layout_image.py: none of the cells in {args.changed} is in {args.def_path}")
    layer(CHANGED, "#8a4b00").insert(db.Region(changed).sized(350).merged())

    # Pin edges: a bar for each run of one group's pins, labelled outside it
    runs = {"W": [], "E": [], "N": [], "S": []}
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        edge = "W" if x < 200 else "E" if x > die[2] - 200 else "N" if y > die[3] - 200 else "S"
        group = next((index for index, (pattern, _) in enumerate(PORT_GROUPS) if re.match(pattern, name)), None)
        runs[edge].append((x if edge in "NS" else y, group))
    bars = [layer(shade, shade) for shade in PIN_SHADES]
    label_size = 3.4
    for edge, found in runs.items():
        segments = []
        for position, group in sorted(found):
            if segments and segments[-1][0] == group:
                segments[-1][2] = position
            else:
                segments.append([group, position, position])

        # Long runs are labelled first, so a short run's label is the one that moves out.
        placed = []
        for order, (group, start, end) in sorted(enumerate(segments), key=lambda item: item[1][1] - item[1][2]):
            label = PORT_GROUPS[group][1] if group is not None else "other"
            shapes = bars[order % 2]
            start, end = start - 400, end + 400
            centre = (start + end) // 2
            bar = {"W": db.Box(-2000, start, -300, end), "E": db.Box(die[2] + 300, start, die[2] + 2000, end),
                   "N": db.Box(start, die[3] + 300, end, die[3] + 2000),
                   "S": db.Box(start, -2000, end, -300)}[edge]
            shapes.insert(bar)
            half = text_width(label, label_size) / 2 + 1.0
            along = min(max(centre / 1000, half), (height if edge in "WE" else width) - half)
            line = 0
            while True:
                offset = 5.0 + 5.0 * line
                where = {"W": (-offset, along, True), "E": (width + offset, along, True),
                         "N": (along, height + offset, False), "S": (along, -offset, False)}[edge]
                box = text(db.Region(), label, label_size, *where)
                gap = (0, 3000) if edge in "WE" else (3000, 0)
                if not any(box.overlaps(other.enlarged(*gap)) for other in placed):
                    break
                line += 1
            placed.append(text(labels, label, label_size, *where))
            if line:
                leader = {"W": db.Box(box.right + 600, centre - 150, bar.left, centre + 150),
                          "E": db.Box(bar.right, centre - 150, box.left - 600, centre + 150),
                          "N": db.Box(centre - 150, bar.top, centre + 150, box.bottom - 600),
                          "S": db.Box(centre - 150, box.top + 600, centre + 150, bar.bottom)}[edge]
                shapes.insert(leader)

    # Scale bar
    legend_size = 3.0
    ink = layer("#000000", "#000000")
    y = -16.0 if runs["S"] else -6.0
    ink.insert(db.Box(0, round(y * 1000) - 300, 20000, round(y * 1000) + 300))
    for tick in (0, 10000, 20000):
        ink.insert(db.Box(tick - 150, round(y * 1000) - 1200, tick + 150, round(y * 1000) + 1200))
    text(labels, "20 um", legend_size, 23.0, y, anchor="left")

    # Legend: swatch and words, left to right, on a new line where the die ends
    # The font's percent sign is too faint at this size, so the unit is spelt out.
    entries = [(None, "cell density, percent")]
    entries += [(shade, label) for (_, shade), label in zip(DENSITY, ("< 40", "40-60", "60-80", "> 80"))]
    entries.append((FREE_SPARE, "free spare ({:,})".format(len(free))))
    if used:
        entries.append((USED_SPARE, "spare in use ({:,})".format(len(used))))
    if changed:
        entries.append((CHANGED, "placed by the late change ({:,})".format(len(changed))))
    swatches = {}
    x = 45.0
    for colour, label in entries:
        swatch = 4.4 if colour else 0.0
        if x + swatch + text_width(label, legend_size) > width:
            x, y = 45.0, y - 5.5
        if colour:
            if colour not in swatches:
                swatches[colour] = layer(colour, "#303030")
            swatches[colour].insert(db.Box(round(x * 1000), round((y - 1.6) * 1000), round((x + 3.2) * 1000),
                                           round((y + 1.6) * 1000)))
        text(labels, label, legend_size, x + swatch, y, anchor="left")
        x += swatch + text_width(label, legend_size) + 4.0
    if args.title:
        text(labels, args.title, legend_size, 0.0, y - 5.5, anchor="left")

    layer("#000000", "#000000").insert(labels)
    layer("#ffffff", "#000000", line=2, solid=False).insert(db.Box(*die))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, line, solid in styles:
        node = lay.LayerProperties()
        node.source = "%d/0" % layout.get_info(index).layer
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0 if solid else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = top.dbbox().enlarged(2.0, 2.0)
    pixels_high = round(WIDTH_PX * area.height() / area.width())
    view.save_image_with_options(args.png_path, WIDTH_PX, pixels_high, 1, 3, 0, area, False)
    print("layout picture: %d macros, %d free and %d used spares, %d x %d px, %s"
          % (len(macros), len(free), len(used), WIDTH_PX, pixels_high, args.png_path))


if __name__ == "__main__":
    main()
