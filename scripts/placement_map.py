#!/usr/bin/env python3
"""Placement picture: cells coloured by the part of the pipeline they belong to, macros in grey."""

import sys

import numpy as np

from congestion_map import write_png

GROUPS = [
    ("front end", ("u_link", "u_merge", "u_distributor"), (70, 130, 255)),
    ("reader and rows", ("u_reader", "u_row"), (80, 200, 90)),
    ("back end", ("u_bank", "u_splitter", "u_averager", "u_collector"), (255, 150, 40)),
    ("APB side", ("u_bridge", "u_regs", "u_pclk_reset"), (230, 70, 220)),
    ("wrappers", ("u_queue", "u_map"), (60, 230, 230)),
]
OTHER = (150, 150, 150)
TAP = (60, 60, 60)


def colour_of(module):
    for _, prefixes, colour in GROUPS:
        if module.startswith(prefixes):
            return colour
    return TAP if module == "(tap)" else OTHER


def main():
    cells_path, picture = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    macros, cells = [], []
    with open(cells_path) as handle:
        for line in handle:
            name, *box = line.split()
            box = [float(value) for value in box]
            if name == "die":
                die = box
            elif name == "macro":
                macros.append(box)
            else:
                cells.append((name, box))

    die_x0, die_y0, die_x1, die_y1 = die
    scale = width / (die_x1 - die_x0)
    height = int(round((die_y1 - die_y0) * scale))
    legend = 22

    def to_pixels(x0, y0, x1, y1):
        left = int((x0 - die_x0) * scale)
        right = max(left + 1, int(round((x1 - die_x0) * scale)))
        top = int((die_y1 - y1) * scale)
        bottom = max(top + 1, int(round((die_y1 - y0) * scale)))
        return left, right, top, bottom

    # Each pixel takes the colour of the group with the most cell area in it, mixed with the dark background
    # in eight steps by the share of the pixel that cells cover. Few colours keep the file small.
    def coverage(low, high):
        first = int(np.floor(low))
        last = max(first + 1, int(np.ceil(high)))
        edges = np.arange(first, last + 1, dtype=float)
        return first, np.clip(np.minimum(edges[1:], high) - np.maximum(edges[:-1], low), 0.0, 1.0)

    colours = [colour for _, _, colour in GROUPS] + [OTHER, TAP]
    area = np.zeros((len(colours), height, width))
    for name, (x0, y0, x1, y1) in cells:
        left, across = coverage((x0 - die_x0) * scale, (x1 - die_x0) * scale)
        top, down = coverage((die_y1 - y1) * scale, (die_y1 - y0) * scale)
        weight = np.outer(down, across)[:height - top, :width - left]
        index = colours.index(colour_of(name))
        area[index, top:top + weight.shape[0], left:left + weight.shape[1]] += weight

    # A row of cells is under two pixels high, so a light vertical blur takes out the beat between rows and
    # pixels.
    area[:, 1:-1] = 0.25 * area[:, :-2] + 0.5 * area[:, 1:-1] + 0.25 * area[:, 2:]
    fill = np.round(np.clip(area.sum(axis=0), 0.0, 1.0) * 8) / 8
    dominant = np.array(colours, dtype=float)[area.argmax(axis=0)]
    pixels = np.full((height + legend, width, 3), 18.0)
    pixels[:height] = 18.0 * (1.0 - fill[..., None]) + dominant * fill[..., None]
    for box in macros:
        left, right, top, bottom = to_pixels(*box)
        pixels[top:bottom, left:right] = (95, 95, 110)

    # legend: one swatch a group along the bottom
    x = 8
    for label, _, colour in GROUPS + [("other, repair", (), OTHER)]:
        pixels[height + 6:height + 16, x:x + 30] = colour
        x += width // 6
    write_png(picture, pixels.astype(np.uint8))
    print("legend, left to right:", ", ".join(label for label, _, _ in GROUPS), ", other and repair cells")


if __name__ == "__main__":
    main()
