#!/usr/bin/env python3
import argparse
import struct
import zlib

UNIT_COLORS = [
    ("u_est.u_sad", (214, 39, 40)),
    ("u_est.u_window", (255, 127, 14)),
    ("u_est.u_vsel", (188, 189, 34)),
    ("u_est", (227, 119, 194)),
    ("u_wrp.u_slicer", (23, 190, 207)),
    ("u_wrp", (31, 119, 180)),
    ("u_axi_rd", (44, 160, 44)),
    ("u_axi_wr", (152, 223, 138)),
    ("u_apb", (148, 103, 189)),
    ("u_cdc", (148, 103, 189)),
    ("u_sched", (140, 86, 75)),
]
OTHER = (127, 127, 127)
MACRO = (40, 40, 40)


def color_of(kind, name):
    if kind == "block":
        return MACRO
    for prefix, color in UNIT_COLORS:
        if name.startswith(prefix):
            return color
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    with open(args.boxes) as source:
        lines = [line.split() for line in source if line.strip()]
    _, x0, y0, x1, y1 = lines[0][:5]
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    scale = args.width / (x1 - x0)
    width = args.width
    height = int((y1 - y0) * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    # macros first, cells on top
    boxes = sorted(lines[1:], key=lambda fields: fields[0] != "block")
    for kind, bx0, by0, bx1, by1, name in boxes:
        color = color_of(kind, name)
        left = int((int(bx0) - x0) * scale)
        right = max(left + 1, int((int(bx1) - x0) * scale))
        top = height - 1 - int((int(by1) - y0) * scale)
        bottom = height - 1 - int((int(by0) - y0) * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            line = pixels[row]
            for column in range(max(0, left), min(width, right)):
                line[3 * column:3 * column + 3] = color
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
