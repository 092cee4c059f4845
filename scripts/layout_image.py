"""Floorplan picture of a layout"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Shades of each region from empty to full, and of the cells outside the regions
SHADES = {
    "west strip": [0xDCE8F6, 0xB3CDEA, 0x86AEDC, 0x5A8FCB, 0x2F6DB0],
    "word channel": [0xDDF0D8, 0xB5DDAA, 0x8CC97D, 0x62B352, 0x3F8F33],
    "east region": [0xFBE6D0, 0xF5C795, 0xEEA65B, 0xE0852B, 0xB8651A],
    "elsewhere": [0xFFFFFF, 0xDDDDDD, 0xBBBBBB, 0x999999, 0x777777],
}
DENSITY_STEPS = [0.10, 0.25, 0.40, 0.55]
MACRO = 0x4A5568
PIN_FACE = 0xF6C945
INK = 0x1A202C
PIN_GROUPS = [
    ("traversal pins", re.compile(r"trv_b\d_"), 0x1F4E8C),
    ("fetch pins", re.compile(r"trv_fetch_"), 0xC53030),
    ("memory pins", re.compile(r"mem_"), 0xB8651A),
    ("command pins", re.compile(r"cmd_"), 0x2F855A),
    ("configuration pins", re.compile(r"apb_"), 0x805AD5),
    ("test, clock and reset pins", re.compile(r"scan_|clk$|rst_n$"), 0x4A5568),
]
# Rows between die and core, from the floorplan
CORE_MARGIN = 2.16
PIN_DEPTH = 5.0


def read_lef(paths):
    """Size and class of every macro in the LEF files"""
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    return masters


def read_def(path):
    """Units, die, components and pin positions of a DEF"""
    design = {"die": None, "units": None, "components": [], "pins": []}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    placed = re.compile(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
            elif section == "PINS":
                match = re.match(r"^\s*-\s+(\S+)\s", line)
                if match:
                    pin = match.group(1)
                match = placed.search(line)
                if match and pin:
                    design["pins"].append((pin, int(match.group(1)), int(match.group(2))))
                    pin = None
    if design["die"] is None or design["units"] is None:
        sys.exit(f"layout_image: {path} has no DIEAREA or UNITS")
    return design


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a layout: macros, regions, cell density, pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=300, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=4.32, help="side of a density bin in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = float(design["units"])
    print(f"layout_image: {len(design['components'])} components and {len(design['pins'])} pins in {args.def_file}")

    # Sort the components into bank macros and placed logic
    macros = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"layout_image: {name} is a {master}, which no LEF gives")
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            match = re.search(r"g_bank\\?\[(\d)\\?\]\.u_bank\.u_(stack|ray|state)\.", name)
            if not match:
                sys.exit(f"layout_image: macro {name} names no bank and role")
            macros.append((int(match.group(1)), match.group(2), x / units, y / units, width, height, orient))
        elif masters[master]["class"] == "CORE":
            cells.append((x / units + width / 2, y / units + height / 2, width * height))
    if len(macros) != 12:
        sys.exit(f"layout_image: expected 12 bank macros, found {len(macros)}")
    print(f"layout_image: {len(macros)} macros, {len(cells)} standard cells")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    styles = []

    def layer(name, fill, frame=None, width=0, hollow=False):
        index = layout.layer(len(styles) + 1, 0, name)
        styles.append((index, fill, fill if frame is None else frame, width, hollow))
        return top.shapes(index)

    # Find the three regions beside the macro columns
    die_left, die_bottom, die_right, die_top = (value / units for value in design["die"])
    core = db.DBox(die_left + CORE_MARGIN, die_bottom + CORE_MARGIN, die_right - CORE_MARGIN, die_top - CORE_MARGIN)
    columns = {role: [x for _, kind, x, *_ in macros if kind == role] for role in ("stack", "ray", "state")}
    macro_width = macros[0][4]
    regions = {
        "west strip": (core.left, min(columns["stack"])),
        "word channel": (max(columns["ray"]) + macro_width, min(columns["state"])),
        "east region": (max(columns["state"]) + macro_width, core.right),
    }

    def region_of(x):
        for name, (left, right) in regions.items():
            if left <= x < right:
                return name
        return "elsewhere"

    # Tint each region, then shade each bin by the cell area in it
    bins = {}
    for x, y, area in cells:
        key = (int((x - die_left) / args.bin), int((y - die_bottom) / args.bin))
        bins[key] = bins.get(key, 0.0) + area
    for name, (left, right) in regions.items():
        layer(f"{name} 0", SHADES[name][0]).insert(db.DBox(left, core.bottom, right, core.top))
    shapes = {}
    for (column, row), area in bins.items():
        level = sum(1 for step in DENSITY_STEPS if area / args.bin ** 2 >= step)
        if not level:
            continue
        left = die_left + column * args.bin
        name = region_of(left + args.bin / 2)
        if (name, level) not in shapes:
            shapes[(name, level)] = []
        bottom = die_bottom + row * args.bin
        shapes[(name, level)].append(db.DBox(left, bottom, left + args.bin, bottom + args.bin) & core)
    for (name, level), boxes in sorted(shapes.items()):
        target = layer(f"{name} {level}", SHADES[name][level])
        for box in boxes:
            target.insert(box)

    # Draw the macros with their pin faces and bank and role
    # The LEF puts every pin on the west face, so a mirrored macro faces east.
    outlines = layer("macros", MACRO, INK, 1)
    faces = layer("pin faces", PIN_FACE)
    labels = layer("labels", 0xFFFFFF)
    face_width = 2.5
    for bank, role, left, bottom, width, height, orient in macros:
        outlines.insert(db.DBox(left, bottom, left + width, bottom + height))
        face = left + width - face_width if orient in ("FN", "MY") else left
        faces.insert(db.DBox(face, bottom, face + face_width, bottom + height))
        for text, offset in ((f"B{bank}", 6.0), (role, -6.0)):
            label = db.DText(text, db.DTrans(left + width / 2, bottom + height / 2 + offset))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            labels.insert(label)

    # Mark each pin with a tick outside its edge
    ticks = {}
    for pin, x, y in design["pins"]:
        group = next((entry for entry in PIN_GROUPS if entry[1].match(pin)), None)
        if group is None:
            continue
        x /= units
        y /= units
        if x <= die_left + 0.5:
            box = db.DBox(die_left - PIN_DEPTH, y - 0.3, die_left - 0.6, y + 0.3)
        elif x >= die_right - 0.5:
            box = db.DBox(die_right + 0.6, y - 0.3, die_right + PIN_DEPTH, y + 0.3)
        elif y >= die_top - 0.5:
            box = db.DBox(x - 0.3, die_top + 0.6, x + 0.3, die_top + PIN_DEPTH)
        else:
            box = db.DBox(x - 0.3, die_bottom - PIN_DEPTH, x + 0.3, die_bottom - 0.6)
        ticks.setdefault(group, []).append(box)
    for (name, _, colour), boxes in ticks.items():
        target = layer(name, colour)
        for box in boxes:
            target.insert(box)
    layer("die", 0xFFFFFF, INK, 1, hollow=True).insert(db.DBox(die_left, die_bottom, die_right, die_top))

    # Name the regions and the pin faces below the die
    swatch = 6.0
    legend_top = die_bottom - PIN_DEPTH - 2.0
    entries = [(name, SHADES[name][3]) for name in regions] + [("macro pin face", PIN_FACE)]
    legend = layer("legend", INK)
    for number, (name, colour) in enumerate(entries):
        left = die_left + 2.0 + (number % 2) * (die_right - die_left) / 2
        top_edge = legend_top - (number // 2) * (swatch + 3.0)
        layer(f"swatch {name}", colour).insert(db.DBox(left, top_edge - swatch, left + swatch, top_edge))
        text = db.DText(name, db.DTrans(left + swatch + 2.0, top_edge - swatch / 2))
        text.valign = db.VAlign.VAlignCenter
        legend.insert(text)
    legend_bottom = legend_top - 2 * swatch - 3.0

    # Render the die with its pins and the legend
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, width, hollow in styles:
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    area = db.DBox(die_left - PIN_DEPTH - 1.0, legend_bottom - 2.0, die_right + PIN_DEPTH + 1.0,
                   die_top + PIN_DEPTH + 1.0)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0.0, area, False)
    print(f"layout_image: {args.out} {args.width} x {height}")


if __name__ == "__main__":
    main()
