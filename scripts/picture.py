# usage: python3 picture.py --level LEVEL --def DEF --out PNG --lef LEF..
#          [--partition NAME=DEF..] [--width PIXELS]

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

UNITS = {
    "spc_top": [
        (r"g_chain\[\d\]\.u_input_station\.", "input stations", "#1f77b4"),
        (r"g_chain\[\d\]\.u_output_station\.", "output stations", "#2ca02c"),
        (r"g_chain\[\d\]\.u_power_meter\.", "power meters", "#d62728"),
        (r"u_fabric\.", "configuration fabric", "#9467bd"),
        (r"u_sequencer\.", "TDD sequencer", "#e377c2"),
        (r"u_axi\.", "AXI4-Lite slave", "#ff7f0e"),
        (r"u_(register_file|handshake)\.", "register file", "#bcbd22"),
        (r"u_reset\.", "reset synchronizers", "#17becf"),
    ],
    "spc_chain": [
        (r"u_rls\.g_lane\[", "MAC lanes", "#1f77b4"),
        (r"u_rls\.u_reciprocal\.", "reciprocal", "#17becf"),
        (r"u_rls\.", "RLS engine", "#aec7e8"),
        (r"u_replica\.", "replica engine", "#2ca02c"),
        (r"u_canceller\.", "canceller", "#d62728"),
        (r"u_buffer\.", "basis buffer", "#ff7f0e"),
        (r"u_pbanks\.", "P bank ports", "#9467bd"),
        (r"u_ports\.", "port registers", "#8c564b"),
        (r"u_control\.", "controller", "#e377c2"),
    ],
    "spc_basis": [
        (r"u_(west|east)\.u_(upper|lower)\.u_(even|odd)_amplitude\.", "phase-to-amplitude units", "#1f77b4"),
        (r"u_(west|east)\.u_(upper|lower)\.u_(even|odd)_ring\.", "phase accumulators", "#2ca02c"),
        (r"u_(west|east)\.u_(upper|lower)\.u_(even|odd)_table\.", "wave table ports", "#9467bd"),
        (r"u_(west|east)\.u_(upper|lower)\.", "basis transmitters", "#ff7f0e"),
        (r"u_context\.", "context table", "#d62728"),
        (r"u_config\.", "configuration", "#e377c2"),
    ],
}
CLOCK_COLOUR = "#7f7f7f"
UNNAMED_COLOUR = "#d9d9d9"
MACRO_COLOUR = "#303030"
PARTITION_COLOUR = "#c6d4e1"
SKIPPED = re.compile(r"^(FILLER|PHY_|TAP_)")
CLOCK = re.compile(r"^(clkbuf|clock_)")
# pins that join every register of a chain or a tree, and say nothing of
# the unit
BROAD_PINS = {"CLK", "SI", "SE", "GCLK", "ENA"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    nets = []
    die = None
    dbu = 1000
    section = None
    net_pins = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name = words[1].replace("\\", "")
                    components.append((name, words[2], int(match[1]), int(match[2]), match[3]))
            elif section == "NETS":
                if words[0] == "-":
                    net_pins = []
                    nets.append(net_pins)
                if words[0] in ("-", "("):
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                        if instance != "PIN":
                            net_pins.append((instance.replace("\\", ""), pin))
    return dbu, die, components, nets


def unit_of(name, units):
    for index, (pattern, _, _) in enumerate(units):
        if re.match(pattern, name):
            return index
    return None


# Synthesis keeps only the registers' names, so a gate without one takes the
# unit that most of its signal nets lead to, from the registers outward.
def assign_units(components, nets, units):
    unit = {}
    for name, master, *_ in components:
        if SKIPPED.match(name):
            continue
        if CLOCK.match(name):
            unit[name] = "clock"
        else:
            unit[name] = unit_of(name, units)
    neighbours = collections.defaultdict(list)
    for pins in nets:
        members = [instance for instance, pin in pins if pin not in BROAD_PINS and instance in unit]
        if len(members) < 2 or len(members) > 64:
            continue
        for instance in members:
            neighbours[instance].append(members)
    for _ in range(12):
        changed = {}
        for name, known in unit.items():
            if known is not None:
                continue
            votes = collections.Counter()
            for members in neighbours[name]:
                for other in members:
                    if other != name and isinstance(unit.get(other), int):
                        votes[unit[other]] += 1
            if votes:
                changed[name] = votes.most_common(1)[0][0]
        if not changed:
            break
        unit.update(changed)
    return unit


def oriented(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def place_box(x, y, width, height, dbu):
    return db.Box(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))


def child_box(box, parent_origin, parent_size, orient, dbu):
    # a box in a partition's own frame, placed at its instance in the top
    px, py = parent_origin
    width = int(round(parent_size[0] * dbu))
    if orient == "FN":
        return db.Box(px + width - box.right, py + box.bottom, px + width - box.left, py + box.top)
    return db.Box(px + box.left, py + box.bottom, px + box.right, py + box.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.level)
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def draw_level(level, def_file, origin=(0, 0), frame_size=None, orient="N"):
        units = UNITS[level]
        dbu, die, components, nets = read_def(def_file)
        unit = assign_units(components, nets, units) if not frame_size else {}
        for name, master, x, y, cell_orient in components:
            if SKIPPED.match(name) or master not in sizes or master in UNITS:
                continue
            width, height = oriented(*sizes[master], cell_orient)
            box = place_box(x, y, width, height, dbu)
            if frame_size:
                box = child_box(box, origin, frame_size, orient, dbu)
            if master.startswith("fake"):
                key = "macro"
            elif frame_size:
                key = "partition cells"
            elif unit.get(name) == "clock":
                key = "clock"
            elif unit.get(name) is None:
                key = "unnamed"
            else:
                key = (level, unit[name])
            top.shapes(layer(key)).insert(box)
        return die, components

    die, components = draw_level(args.level, args.def_file)
    top.shapes(layer("die")).insert(db.Box(*die))

    generator = db.TextGenerator.default_generator()
    partition_defs = dict(item.split("=", 1) for item in args.partition)
    for name, master, x, y, orient in components:
        if master not in partition_defs:
            continue
        size = sizes[master]
        draw_level(master, partition_defs[master], (x, y), size, orient)
        outline = place_box(x, y, size[0], size[1], 1000)
        top.shapes(layer("partition")).insert(outline)
        label = generator.text(name, layout.dbu, (die[2] - die[0]) / 1000 / 75)
        centre = outline.center() - label.bbox().center()
        top.shapes(layer("text")).insert(label.moved(centre.x, centre.y))

    # legend below the die: a square and a name for each colour drawn
    entries = []
    for index, (_, name, colour) in enumerate(UNITS[args.level]):
        if (args.level, index) in layers:
            entries.append(((args.level, index), name, colour))
    entries += [("clock", "clock tree", CLOCK_COLOUR), ("unnamed", "cells of no unit", UNNAMED_COLOUR),
                ("partition cells", "partition cells", PARTITION_COLOUR), ("macro", "SRAM macros", MACRO_COLOUR)]
    entries = [entry for entry in entries if entry[0] in layers]
    die_width = die[2] - die[0]
    columns = 4
    pitch_x = die_width // columns
    text_height = die_width / 1000 / 70
    pitch_y = int(text_height * 1000 * 1.8)
    for number, (key, name, _) in enumerate(entries):
        x = die[0] + (number % columns) * pitch_x
        y = die[1] - (number // columns + 1) * pitch_y - pitch_y // 2
        side = int(text_height * 1000)
        top.shapes(layer(key)).insert(db.Box(x, y, x + side, y + side))
        text = generator.text(name, layout.dbu, text_height).moved(x + int(side * 1.5), y)
        top.shapes(layer("text")).insert(text)
    bottom = die[1] - (len(entries) // columns + 2) * pitch_y

    # colours, drawn in this order, so that later layers lie on top
    styles = [("die", "#ffffff", "#000000", 1)]
    for key, _, colour in sorted(entries, key=lambda entry: entry[0] == "macro"):
        styles.append((key, colour, colour, 0))
    styles += [("partition", None, "#000000", 2), ("text", "#000000", "#000000", 0)]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for key, fill, frame, width in styles:
        if key not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        node.frame_color = int(frame[1:], 16)
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = die_width // 100
    area = db.Box(die[0] - margin, bottom - margin, die[2] + margin, die[3] + margin).to_dtype(layout.dbu)
    view.zoom_box(area)
    height = int(args.width * area.height() / area.width())
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out} {args.width} x {height}")


if __name__ == "__main__":
    main()
