"""Draws the floorplan picture: the macros by unit, the standard-cell rows and the pin edges of a DEF."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 860
MARGIN = 16.0
FONT = db.TextGenerator.default_generator()

# Unit of a macro from its instance name, with its fill colour
UNITS = [
    (r"^u_rmap\.g_way\\?\[(\d+)", "rmap {}", "#9ec5e8"),
    (r"^u_fmap\.g_way\\?\[(\d+)", "fmap {}", "#a8d8b0"),
    (r"^u_tracker\.g_bank\\?\[(\d+)", "bank {}", "#f3c98b"),
    (r"^u_ring\.u_base_", "ring base", "#d7b5e3"),
    (r"^u_ring\.u_pointer_", "ring ptr", "#d7b5e3"),
    (r"^u_writer\.g_staging\\?\[(\d+)", "staging {}", "#f0a8a0"),
]

# Port groups along the edges
PORT_GROUPS = [
    (r"^pr_", "pr_ requests", "#1f5fa8"),
    (r"^rp_", "rp_ responses", "#2e8b57"),
    (r"^cq_", "cq_ guest responses", "#2e8b57"),
    (r"^fw_", "fw_ descriptors", "#c0392b"),
    (r"^(scan_in|scan_en|test_mode)", "scan_in", "#7f7f7f"),
    (r"^(core_clk|reg_clk|core_rst_n|reg_rst_n)$", "clocks, resets", "#000000"),
    (r"^reg_(req|write|addr|wdata)", "reg_ in", "#8e44ad"),
    (r"^reg_(ack|rdata)", "reg_ out", "#8e44ad"),
    (r"^evt_", "evt_", "#d35400"),
    (r"^scan_out", "scan_out", "#7f7f7f"),
]


def read_def(path):
    die, rows, macros, pins = None, [], [], []
    section, pin = None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and re.match(r"fake(ram|regfile)_", words[2]):
                at = words.index("(")
                macros.append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            elif section == "PINS" and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pins.append((pin, int(words[3]), int(words[4])))
    return die, rows, macros, pins


def macro_size(master):
    # The macro LEFs give their size in um.
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", master + ".lef")
    with open(path) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000)


def text(region, string, height, x, y, vertical=False):
    # Glyphs as polygons, centred on (x, y) in um, so they scale with the picture.
    glyphs = FONT.text(string, 0.001, height / 0.8)
    box = glyphs.bbox()
    glyphs.move(-box.center().x, -box.center().y)
    if vertical:
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(round(x * 1000), round(y * 1000))
    region.insert(glyphs)
    return glyphs.bbox()


def main(def_path, png_path):
    die, rows, macros, pins = read_def(def_path)
    width, height = die[2] / 1000, die[3] / 1000

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(name, fill, frame, solid=True, line=1):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((index, fill, frame, solid, line))
        return top.shapes(index)

    # Standard-cell rows, merged
    cells = db.Region([db.Box(x, y, right, y + 270) for x, y, right in rows])
    cells.merge()
    layer("standard cells", "#e4e4e4", "#b0b0b0").insert(cells)

    # Macros by unit
    labels = db.Region()
    unit_shapes = {}
    for name, master, x, y, orient in macros:
        label, colour = master, "#cccccc"
        for pattern, unit, unit_colour in UNITS:
            found = re.match(pattern, name)
            if found:
                label, colour = unit.format(*found.groups()), unit_colour
                break
        if colour not in unit_shapes:
            unit_shapes[colour] = layer(colour, colour, "#202020", line=2)
        w, h = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        unit_shapes[colour].insert(db.Box(x, y, x + w, y + h))
        size = min(3.2, w / 1000 * 0.45)
        text(labels, label, size, (x + w / 2) / 1000, (y + h / 2) / 1000, vertical=h > w)

    # Logic between the two maps
    rmap = [(x + macro_size(master)[0], y + macro_size(master)[1] / 2)
            for name, master, x, y, orient in macros if name.startswith("u_rmap")]
    fmap = [x for name, master, x, y, orient in macros if name.startswith("u_fmap")]
    if rmap and fmap:
        gap = (max(right for right, middle in rmap) + min(fmap)) / 2000
        text(labels, "standard cells", 3.2, gap, rmap[0][1] / 1000, vertical=True)

    # Pin edges: one bar for each run of pins of one group, and its label outside
    runs = {"W": [], "E": [], "N": [], "S": []}
    for name, x, y in pins:
        if name in ("VDD", "VSS"):
            continue
        edge = "W" if x < 200 else "E" if x > die[2] - 200 else "N" if y > die[3] - 200 else "S"
        group = next((index for index, (pattern, label, colour) in enumerate(PORT_GROUPS)
                      if re.match(pattern, name)), None)
        runs[edge].append((x if edge in "NS" else y, group))
    bars = {}
    for edge, found in runs.items():
        segments = []
        for position, group in sorted(found):
            if segments and segments[-1][0] == group:
                segments[-1][2] = position
            else:
                segments.append([group, position, position])
        # Long runs are labelled first, so a short run's label is the one moved out.
        placed = []
        for group, start, end in sorted(segments, key=lambda segment: segment[1] - segment[2]):
            label, colour = PORT_GROUPS[group][1:] if group is not None else ("other", "#cccccc")
            if colour not in bars:
                bars[colour] = layer("pins " + colour, colour, colour)
            start, end = start - 400, end + 400
            centre = (start + end) // 2
            if edge == "W":
                bar = db.Box(-1800, start, -300, end)
            elif edge == "E":
                bar = db.Box(die[2] + 300, start, die[2] + 1800, end)
            else:
                bar = db.Box(start, die[3] + 300, end, die[3] + 1800)
            bars[colour].insert(bar)

            # A label stays within its edge, and one that would run into its neighbour's moves one
            # line further out, on a leader.
            half = text(db.Region(), label, 3.6, 0, 0).width() / 2000 + 1.0
            along = min(max(centre / 1000, half), (height if edge in "WE" else width) - half)
            line = 0
            while True:
                offset = 5.0 + 5.0 * line
                where = {"W": (-offset, along, True), "E": (width + offset, along, True),
                         "N": (along, height + offset, False), "S": (along, -offset, False)}[edge]
                box = text(db.Region(), label, 3.6, *where)
                gap = (0, 3000) if edge in "WE" else (3000, 0)
                if not any(box.overlaps(other.enlarged(*gap)) for other in placed):
                    break
                line += 1
            placed.append(text(labels, label, 3.6, *where))
            if line:
                leader = {"W": db.Box(box.right + 600, centre - 150, bar.left, centre + 150),
                          "E": db.Box(bar.right, centre - 150, box.left - 600, centre + 150),
                          "N": db.Box(centre - 150, bar.top, centre + 150, box.bottom - 600),
                          "S": db.Box(centre - 150, box.top + 600, centre + 150, bar.bottom)}[edge]
                bars[colour].insert(leader)
    if not runs["S"]:
        text(labels, "south edge: no signal pins, abuts the PHY", 3.6, width / 2, -5.0)
    layer("labels", "#000000", "#000000").insert(labels)
    layer("die", "#ffffff", "#000000", solid=False, line=2).insert(db.Box(*die))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, solid, line in styles:
        node = lay.LayerProperties()
        node.source = "%d/0" % layout.get_info(index).layer
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 0 if solid else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = db.DBox(-MARGIN, -MARGIN / 2, width + MARGIN, height + MARGIN)
    pixels_high = round(WIDTH_PX * area.height() / area.width())
    view.save_image_with_options(png_path, WIDTH_PX, pixels_high, 1, 3, 0, area, False)
    print("floorplan picture: %d macros, %d pins, %d x %d px, %s" % (len(macros), len(pins), WIDTH_PX, pixels_high,
                                                                    png_path))


if __name__ == "__main__":
    main(*sys.argv[1:3])
