#!/usr/bin/env python3
"""Congestion map of a trial global route, as a PNG, with overflow by region."""

import re
import struct
import sys
import zlib

import numpy as np


def read_outline(path):
    outline = {"macro": [], "region": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "region":
                outline["region"][fields[1]] = [float(value) for value in fields[2:6]]
            elif fields[0] == "macro":
                outline["macro"].append([float(value) for value in fields[1:5]])
            else:
                outline[fields[0]] = [float(value) for value in fields[1:5]]
    return outline


def read_overflow(path):
    """Overflow of each gcell edge in the router's report, as (x0, y0, x1, y1, capacity, usage)."""
    edges = []
    comment = re.compile(r"capacity:(\d+) usage:(\d+)")
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    capacity = usage = None
    with open(path) as handle:
        for line in handle:
            found = comment.search(line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
                continue
            found = box.search(line)
            if found and capacity is not None:
                edges.append([float(value) for value in found.groups()] + [capacity, usage])
                capacity = None
    return edges


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    report, outline_path, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
    outline = read_outline(outline_path)
    edges = read_overflow(report)

    die_x0, die_y0, die_x1, die_y1 = outline["die"]
    scale = width / (die_x1 - die_x0)
    height = int(round((die_y1 - die_y0) * scale))

    def to_pixels(x0, y0, x1, y1):
        left = int((x0 - die_x0) * scale)
        right = max(left + 1, int((x1 - die_x0) * scale))
        top = int((die_y1 - y1) * scale)
        bottom = max(top + 1, int((die_y1 - y0) * scale))
        return left, right, top, bottom

    # overflow in tracks per pixel, summed over both directions
    heat = np.zeros((height, width))
    for x0, y0, x1, y1, capacity, usage in edges:
        left, right, top, bottom = to_pixels(x0, y0, x1, y1)
        heat[top:bottom, left:right] += usage - capacity

    pixels = np.full((height, width, 3), 24, dtype=np.uint8)
    for box in outline["macro"]:
        left, right, top, bottom = to_pixels(*box)
        pixels[top:bottom, left:right] = (70, 70, 90)
    core_left, core_right, core_top, core_bottom = to_pixels(*outline["core"])
    pixels[core_top, core_left:core_right] = pixels[core_bottom - 1, core_left:core_right] = (160, 160, 160)
    pixels[core_top:core_bottom, core_left] = pixels[core_top:core_bottom, core_right - 1] = (160, 160, 160)

    # one to four tracks over: yellow to red; more: white
    hot = heat > 0
    level = np.clip(heat / 4.0, 0.0, 1.0)
    pixels[hot, 0] = 255
    pixels[hot, 1] = (220 * (1.0 - level[hot])).astype(np.uint8)
    pixels[hot, 2] = 0
    pixels[heat > 8] = (255, 255, 255)
    write_png(picture, pixels)

    total = sum(usage - capacity for *_, capacity, usage in edges)
    print(f"overflow {total} tracks on {len(edges)} gcell edges")
    print(f"{'region':16s} {'overflow':>9s} {'share':>7s} {'hot area':>9s}")
    for name, (x0, y0, x1, y1) in outline["region"].items():
        left, right, top, bottom = to_pixels(x0, y0, x1, y1)
        part = heat[top:bottom, left:right]
        inside = sum(usage - capacity for ex0, ey0, ex1, ey1, capacity, usage in edges
                     if x0 <= (ex0 + ex1) / 2 < x1 and y0 <= (ey0 + ey1) / 2 < y1)
        share = 100.0 * inside / total if total else 0.0
        hot_area = 100.0 * np.count_nonzero(part > 0) / part.size if part.size else 0.0
        print(f"{name:16s} {inside:9d} {share:6.1f}% {hot_area:8.1f}%")


if __name__ == "__main__":
    main()
