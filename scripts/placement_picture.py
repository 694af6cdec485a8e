# ============================================================================
# placement_picture.py  PNG of a placement, coloured by unit
# ============================================================================
# Usage: python3 scripts/placement_picture.py BOXES PNG [WIDTH]

import re
import struct
import sys
import zlib

import numpy as np

# Colours by instance name
PALETTE = [
    (r"^u_forward\.", None),
    (r"^u_est\..*u_ram$", (110, 110, 110)),
    (r"^u_est\.u_basis", (46, 139, 87)),
    (r"^u_est\.lag", (60, 179, 113)),
    (r"^u_est\.u_weight", (32, 178, 170)),
    (r"^u_est\.u_replica", (32, 178, 170)),
    (r"^u_est\.u_lms", (154, 205, 50)),
    (r"^u_est\.u_track", (107, 142, 35)),
    (r"^u_est\.", (143, 188, 143)),
    (r"^u_ring", (255, 140, 0)),
    (r"^u_coef_bank", (218, 165, 32)),
]
OTHER = (200, 200, 200)


def forward_colour(name):
    stage = re.search(r"st(\d\d)_", name)
    if stage is None:
        return (100, 149, 237)
    shade = int(stage.group(1)) / 17.0
    return (int(30 + 60 * shade), int(60 + 120 * shade), int(200 + 55 * shade))


def colour(name):
    for pattern, value in PALETTE:
        if re.search(pattern, name):
            return forward_colour(name) if value is None else value
    return OTHER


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
    write_png(png, image)
    print("wrote %s (%d x %d)" % (png, width, height))


if __name__ == "__main__":
    main()
