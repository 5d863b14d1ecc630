# Layout picture

import os
import re
import struct
import sys
import zlib

import numpy as np


def read_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as design:
        for line in design:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


# Read the placed cells and their sizes
platform = os.environ["PLATFORM_DIR"]
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
lef_files.append(f"{platform}/lef/fakeram_256x64.lef")
sizes = read_sizes(lef_files)
die, cells = read_def(os.environ["PD_PICTURE_DEF"])
if die is None or not cells:
    sys.exit("picture: no die or no placed cells in the DEF")
print(f"picture: {len(cells)} placed instances in a {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um die")

width = int(os.environ.get("PD_PICTURE_WIDTH", "640"))
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))

# Sum the cell area that falls on each pixel, leaving out fill, decap and taps
density = np.zeros((height, width))
clock = np.zeros((height, width))
macros = []
for name, master, x, y, orient in cells:
    size_x, size_y = sizes.get(master, (0.0, 0.0))
    if orient in ("W", "E", "FW", "FE"):
        size_x, size_y = size_y, size_x
    if master.startswith("fakeram"):
        macros.append((x, y, x + size_x, y + size_y, orient))
        continue
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    column = min(int((x + size_x / 2 - die[0]) * scale), width - 1)
    row = min(int((die[3] - y - size_y / 2) * scale), height - 1)
    density[row, column] += size_x * size_y
    if master.startswith(("BUF", "ICG")) and ("clkbuf" in name or "clkload" in name or "clockgate" in name
                                             or "sram_clock" in name or "aclk_delay" in name):
        clock[row, column] += 1

# Average the density over blocks of 4 by 4 pixels, about 2 um, to show utilization, not single cells
block = 4
rows = height // block * block
columns = width // block * block
coarse = density[:rows, :columns].reshape(rows // block, block, columns // block, block).sum(axis=(1, 3))
spread = np.zeros((height, width))
spread[:rows, :columns] = np.kron(coarse, np.ones((block, block))) / block ** 2

# Shade the cell density from white to blue, and draw the clock cells in red
pixel_area = (1.0 / scale) ** 2
share = np.clip(spread / pixel_area, 0.0, 1.0)
image = np.empty((height, width, 3))
for channel, full in enumerate((40, 90, 170)):
    image[:, :, channel] = 255 - share * (255 - full)
image[clock > 0] = (210, 40, 40)

# Draw the macros in grey with their pin edge dark
for x0, y0, x1, y1, orient in macros:
    left = int((x0 - die[0]) * scale)
    right = max(int((x1 - die[0]) * scale), left + 1)
    top = int((die[3] - y1) * scale)
    bottom = max(int((die[3] - y0) * scale), top + 1)
    image[top:bottom, left:right] = (150, 150, 150)
    pin_column = left if orient in ("N", "FS") else right - 1
    image[top:bottom, pin_column] = (60, 60, 60)

# Frame the die
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
write_png(os.environ["PD_PICTURE"], image.astype(np.uint8))
print(f"picture: wrote {os.environ['PD_PICTURE']} ({width} x {height})")
