import re
import struct
import sys
import zlib


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO (\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    parts = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    parts.append((name, master, int(x) / units, int(y) / units, orient))
    return die, parts


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, png_path, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
    colours = {}
    lefs = []
    for item in sys.argv[4:]:
        if "=" in item:
            unit, value = item.split("=")
            colours[unit] = tuple(int(value[i:i + 2], 16) for i in (0, 2, 4))
        else:
            lefs.append(item)
    sizes = read_sizes(lefs)
    die, parts = read_def(def_path)
    scale = width_px / (die[2] - die[0])
    height_px = max(1, int(round((die[3] - die[1]) * scale)))
    pixels = bytearray(width_px * height_px * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width_px, max(left + 1, int((x1 - die[0]) * scale + 0.5)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height_px, max(top + 1, int((die[3] - y0) * scale + 0.5)))
        for row in range(top, bottom):
            start = (row * width_px + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    blocks = []
    cells = []
    for name, master, x, y, orient in parts:
        if master not in sizes or master.startswith("TAPCELL"):
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        if h > 1.0:
            blocks.append((x, y, x + w, y + h))
        else:
            cells.append((name, x, y, x + w, y + h))
    for x0, y0, x1, y1 in blocks:
        fill(x0, y0, x1, y1, (90, 90, 90))
    for name, x0, y0, x1, y1 in cells:
        unit = name.split(".")[0] if "." in name else "(top)"
        fill(x0, y0, x1, y1, colours.get(unit, (200, 200, 200)))
    edge = (255, 255, 255)
    fill(die[0], die[1], die[2], die[1] + 1 / scale, edge)
    fill(die[0], die[3] - 1 / scale, die[2], die[3], edge)
    fill(die[0], die[1], die[0] + 1 / scale, die[3], edge)
    fill(die[2] - 1 / scale, die[1], die[2], die[3], edge)
    write_png(png_path, width_px, height_px, pixels)


if __name__ == "__main__":
    main()
