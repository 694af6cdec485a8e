# ============================================================================
# placement_picture.py  PNG of a placement, coloured by unit
# ============================================================================
# Usage: python3 scripts/placement_picture.py BOXES PNG [WIDTH]

import re
import struct
import sys
import zlib

import numpy as np

# Colours and key labels by instance name, first match wins
UNITS = [
    (r"^u_forward\.", None, "forward path, stages 0 to 17"),
    (r"^u_est\..*u_ram$", (110, 110, 110), "SRAM macros"),
    (r"^u_est\.u_basis", (46, 139, 87), "basis generators"),
    (r"^u_est\.lag", (60, 179, 113), "lag correlators"),
    (r"^u_est\.(u_weight|replica)", (32, 178, 170), "weight correlator, energies"),
    (r"^u_est\.u_lms", (154, 205, 50), "LMS unit"),
    (r"^u_est\.u_track", (107, 142, 35), "delay tracker"),
    (r"^u_est\.", (143, 188, 143), "readout, capture, sequencer"),
    (r"^u_ring", (255, 140, 0), "ring node and registers"),
    (r"^u_coef_bank", (218, 165, 32), "coefficient bank"),
]
OTHER = ((200, 200, 200), "clock tree and top buffers")
LAST_STAGE = 17

# 5 x 7 glyphs of the key, one 5-bit row each, top row first, with an
# eighth row for descenders
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A),
    "y": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
}


def forward_colour(name):
    stage = re.search(r"st(\d\d)_", name)
    if stage is None:
        return (100, 149, 237)
    return stage_colour(int(stage.group(1)))


def stage_colour(stage):
    shade = stage / float(LAST_STAGE)
    return (int(30 + 60 * shade), int(60 + 120 * shade), int(200 + 55 * shade))


def colour(name):
    for pattern, value, _ in UNITS:
        if re.search(pattern, name):
            return forward_colour(name) if value is None else value
    return OTHER[0]


# ----------------------------------------------------------------------------
# Key
# ----------------------------------------------------------------------------

def draw_text(image, text, left, top):
    for index, character in enumerate(text):
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(5):
                if bits & (0x10 >> column):
                    image[top + row, left + 6 * index + column] = 0


# The key stands in a band under the die, in rows of three entries, so that
# it covers no cell
def key_band(width):
    entries = [(value, label) for _, value, label in UNITS] + [OTHER]
    columns = 3
    rows = (len(entries) + columns - 1) // columns
    band = np.full((rows * 11 + 6, width, 3), 255, dtype=np.uint8)
    for index, (value, label) in enumerate(entries):
        left = 6 + (index % columns) * (width // columns)
        top = 4 + (index // columns) * 11
        if value is None:
            for stage in range(LAST_STAGE + 1):
                band[top:top + 7, left + stage:left + stage + 1] = stage_colour(stage)
        else:
            band[top:top + 7, left:left + 18] = value
        draw_text(band, label, left + 24, top)
    return band


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    boxes, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    lines = open(boxes).read().split("\n")
    fields = lines[0].split()
    if fields[0] != "die":
        raise SystemExit("no die line in %s" % boxes)
    x0, y0, x1, y1 = map(float, fields[1:5])
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    for line in lines[1:]:
        if not line:
            continue
        kind, name, bx0, by0, bx1, by1 = line.split()
        if kind in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        left = int((float(bx0) - x0) * scale)
        right = max(left + 1, int((float(bx1) - x0) * scale))
        top = height - int((float(by1) - y0) * scale)
        bottom = max(top + 1, height - int((float(by0) - y0) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour(name)

    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    image = np.concatenate([image, key_band(width)])
    write_png(png, image)
    print("wrote %s (%d x %d)" % (png, width, image.shape[0]))


if __name__ == "__main__":
    main()
