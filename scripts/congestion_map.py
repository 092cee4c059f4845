#!/usr/bin/env python3
# Routing demand map from global route guides

import argparse
import os
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rsu_layout as layout
from rsu_layout import CheckError, say

# Preferred direction and track pitch (um) of each signal layer
LAYERS = {
    "M2": ("H", 0.039),
    "M3": ("V", 0.036),
    "M4": ("H", 0.048),
    "M5": ("V", 0.048),
    "M6": ("H", 0.064),
    "M7": ("V", 0.064),
}

# Layers that a macro blocks
MACRO_LAYERS = ("M2", "M3", "M4")


def read_guides(path, units):
    """Yield (layer, x1, y1, x2, y2) in um for every guide box."""
    if not os.path.exists(path):
        raise CheckError(f"missing input {path}")
    with open(path) as handle:
        inside = False
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
                continue
            if words[0] == ")":
                inside = False
                continue
            if not inside:
                continue
            if len(words) != 5:
                raise CheckError(f"{path}:{number}: cannot read guide line '{line.strip()}'")
            x1, y1, x2, y2 = (int(w) / units for w in words[:4])
            yield words[4], x1, y1, x2, y2


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(ratio):
    # Blue below half full, green to yellow up to full, red above
    ratio = np.clip(ratio, 0.0, 1.5)
    rgb = np.zeros(ratio.shape + (3,))
    low = ratio < 0.5
    mid = (ratio >= 0.5) & (ratio < 1.0)
    high = ratio >= 1.0
    rgb[low] = np.stack([np.zeros(low.sum()), 255 * ratio[low] * 2, 255 * (1 - ratio[low] * 2)], axis=-1)
    rgb[mid] = np.stack([255 * (ratio[mid] - 0.5) * 2, np.full(mid.sum(), 255), np.zeros(mid.sum())], axis=-1)
    rgb[high] = np.stack([np.full(high.sum(), 255), 255 * np.clip(1.5 - ratio[high], 0, 0.5) * 2,
                          np.zeros(high.sum())], axis=-1)
    return rgb


def main():
    parser = argparse.ArgumentParser(description="Routing demand map from global route guides")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--out", required=True, help="PNG of the demand over capacity")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--tile", type=int, default=4, help="gcells a side of one picture tile")
    args = parser.parse_args()

    try:
        lef = layout.read_lef(layout.platform_lefs())
        design = layout.read_def(args.def_path, lef)
        die = design.die
        columns = int(np.ceil((die[2] - die[0]) / args.gcell))
        rows = int(np.ceil((die[3] - die[1]) / args.gcell))
        demand = {name: np.zeros((rows, columns)) for name in LAYERS}

        # Count the guides over each gcell
        say(f"reading guides {args.guides}")
        boxes = 0
        for name, x1, y1, x2, y2 in read_guides(args.guides, design.units):
            if name not in LAYERS:
                continue
            c1 = int((x1 - die[0]) / args.gcell + 0.01)
            c2 = max(c1 + 1, int(round((x2 - die[0]) / args.gcell)))
            r1 = int((y1 - die[1]) / args.gcell + 0.01)
            r2 = max(r1 + 1, int(round((y2 - die[1]) / args.gcell)))
            demand[name][r1:r2, c1:c2] += 1
            boxes += 1
        if not boxes:
            raise CheckError(f"{args.guides} holds no guide on a signal layer")
        say(f"  {boxes} guide boxes")

        # Take the tracks that macros block off each gcell
        blocked = np.zeros((rows, columns), dtype=bool)
        faces = {}
        for comp in design.components.values():
            macro = lef.macro(comp.master)
            if not layout.is_block(macro):
                continue
            x1, y1 = comp.x, comp.y
            x2, y2 = x1 + macro.width, y1 + macro.height
            c1, c2 = int((x1 - die[0]) / args.gcell), int(np.ceil((x2 - die[0]) / args.gcell))
            r1, r2 = int((y1 - die[1]) / args.gcell), int(np.ceil((y2 - die[1]) / args.gcell))
            blocked[r1:r2, c1:c2] = True
            role = comp.name.split(".u_")[-2] if ".u_" in comp.name else comp.name
            faces.setdefault(role, set()).add(round(x1, 3))
        capacity = {}
        for name, (direction, pitch) in LAYERS.items():
            tracks = np.full((rows, columns), args.gcell / pitch)
            if name in MACRO_LAYERS:
                tracks[blocked] = 0.0
            capacity[name] = tracks

        # Sum the preferred-direction demand and capacity of each gcell
        for direction in ("H", "V"):
            names = [n for n, (d, _) in LAYERS.items() if d == direction]
            used = sum(demand[n] for n in names)
            room = sum(capacity[n] for n in names)
            ratio = np.divide(used, room, out=np.zeros_like(used), where=room > 0)
            say(f"{direction} layers {'+'.join(names)}: {100 * (ratio > 1.0).mean():.1f}% of gcells over capacity, "
                f"worst {ratio.max():.2f}")
            if direction == "H":
                horizontal = ratio
            else:
                vertical = ratio

        # Count the horizontal tracks and guides just inside each macro column's west face
        for role in ("stack", "state"):
            for x in sorted(faces.get(role, ())):
                column = int((x - die[0]) / args.gcell) + 1
                names = [n for n, (d, _) in LAYERS.items() if d == "H"]
                used = sum(demand[n][:, column].sum() for n in names)
                room = sum(capacity[n][:, column].sum() for n in names)
                by_layer = ", ".join(f"{n} {demand[n][:, column].sum():.0f}/{capacity[n][:, column].sum():.0f}"
                                     for n in names)
                say(f"cut at the {role} macros' west face x = {x:.2f} um: {used:.0f} guides on {room:.0f} tracks "
                    f"({100 * used / room:.0f}%), {by_layer}")

        # Draw the worse direction of each tile, north up
        worst = np.maximum(horizontal, vertical)
        tile = args.tile
        tiled_rows, tiled_columns = rows // tile, columns // tile
        tiles = worst[:tiled_rows * tile, :tiled_columns * tile].reshape(tiled_rows, tile, tiled_columns, tile)
        picture = colour(tiles.mean(axis=(1, 3)))[::-1]
        picture = np.repeat(np.repeat(picture, 2, axis=0), 2, axis=1)
        write_png(args.out, picture)
        say(f"map written to {args.out}, {picture.shape[1]} x {picture.shape[0]} pixels")
    except CheckError as error:
        print(f"congestion_map: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
