"""Picture of a placed or routed DEF with the cells coloured by unit, the SRAMs and the pins."""

import argparse
import glob
import gzip
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit groups, first match wins, with their fill colours
UNITS = [
    ("banks", r"u_lookup\.g_bank", 0x3f8fff),
    ("request and response ports", r"u_lookup\.g_port", 0xff4040),
    ("crossbar and miss arbiter", r"u_lookup\.", 0xffa020),
    ("walkers", r"u_walk\.g_walker", 0x40d040),
    ("merge and pending-request table", r"u_walk\.(u_merge|u_prt|u_fill_select)", 0xd060ff),
    ("walk engine, walk cache, AXI master", r"u_walk\.", 0x30e0e0),
    ("command, configuration and ring", r"", 0xf0f040),
    ("logic, buffers and clock tree", None, 0x5a5a5a),
]
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM_COLOUR = 0x707070
PIN_COLOUR = 0xffffff


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unit_of(name):
    # synthesis keeps the unit's name on registers only, and logic gates and added buffers have flat names
    plain = name.replace("\\", "")
    if "." not in plain:
        return len(UNITS) - 1
    for index, (_, pattern, _) in enumerate(UNITS[:-1]):
        if re.match(pattern, plain):
            return index
    return len(UNITS) - 2


def read_def(path):
    die = None
    units = 1000
    components = []
    pins = []
    section = None
    with open(path) as text:
        statement = ""
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"^(COMPONENTS|PINS) \d+", stripped):
                section = stripped.split()[0]
                statement = ""
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END PINS"):
                section = None
            elif section:
                statement += " " + stripped
                if stripped.endswith(";"):
                    words = statement.split()
                    if section == "COMPONENTS" and words[0] == "-":
                        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                        if placed:
                            components.append((words[1], words[2], int(placed.group(2)) / units,
                                               int(placed.group(3)) / units, placed.group(4)))
                    elif section == "PINS" and words[0] == "-":
                        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                        box = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                        supply = re.search(r"\+ USE (POWER|GROUND)", statement)
                        if placed and box and not supply:
                            x = int(placed.group(2)) / units
                            y = int(placed.group(3)) / units
                            pins.append((words[1], x, y))
                    statement = ""
    if die is None:
        sys.exit(f"unit_picture: no DIEAREA in {path}")
    return die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    sizes = read_sizes(lef_files)
    if not sizes:
        sys.exit(f"unit_picture: no cell sizes in {args.platform}/lef")
    die, components, pins = read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    sram_layer = layout.layer(100, 0)
    pin_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)
    top.shapes(die_layer).insert(db.DBox(*die))

    counts = [0] * len(UNITS)
    missing = set()
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(sram_layer).insert(box)
            continue
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
    if missing:
        sys.exit(f"unit_picture: no size for {len(missing)} masters, for example {sorted(missing)[0]}")

    # pins drawn larger than life, so that each side's pins show
    mark = 1.2
    for _, x, y in pins:
        top.shapes(pin_layer).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def add(layer_index, colour, frame, pattern):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    add(die_layer, 0x000000, 0xffffff, 1)
    add(sram_layer, SRAM_COLOUR, 0xffffff, 0)
    for layer_index, (_, _, colour) in zip(layers, UNITS):
        add(layer_index, colour, colour, 0)
    add(pin_layer, PIN_COLOUR, PIN_COLOUR, 0)

    view.active_cellview_index = index
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
    height = int(args.width * (die[3] - die[1] + 8) / (die[2] - die[0] + 8))
    view.save_image(args.image, args.width, height)

    for (label, _, colour), count in zip(UNITS, counts):
        print(f"unit_picture: #{colour:06x} {label}: {count} cells")
    print(f"unit_picture: {len(pins)} pins, image {args.image}")


if __name__ == "__main__":
    main()
