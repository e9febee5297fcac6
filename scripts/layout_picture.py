# ============================================================================
# layout_picture.py
# Placement and wire-density picture of a placed level
# ============================================================================
# usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG
#
# The left (or upper) panel shows cells by the share of each pixel they
# cover: standard cells blue, flops orange, taps grey.  Macros are grey with
# their signal pins magenta, I/O pins green, placement blockages hatched
# red and routing obstructions outlined red.  The other panel is the wire
# density of the signal nets (half perimeter spread over each net's box, in
# 2 um bins), in um of wire per um2 on a fixed scale from white through
# yellow to red at RUDY_FULL, so that pictures of different levels compare.

import struct
import sys
import zlib

import numpy as np

PANEL_PIXELS = 1000
SUPERSAMPLE = 4
RUDY_BIN_UM = 2.0
RUDY_FULL = 50.0

CELL = np.array([40, 90, 200])
FLOP = np.array([235, 130, 20])
TAP = np.array([110, 110, 110])
MACRO = np.array([185, 185, 195])
MACRO_PIN = np.array([200, 0, 200])
IO_PIN = np.array([0, 190, 0])
RED = np.array([220, 30, 30])
BLACK = np.array([0, 0, 0])


def read_boxes(path):
    boxes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: expected kind and four figures")
            boxes.setdefault(fields[0], []).append([float(v) for v in fields[1:]])
    for kind in ("die", "core"):
        if kind not in boxes:
            sys.exit(f"{path}: no {kind} box")
    return {kind: np.array(rows) for kind, rows in boxes.items()}


def coverage(rects, origin, scale, shape):
    """Share of each pixel that the rectangles cover, by supersampling."""
    fine = np.zeros((shape[0] * SUPERSAMPLE + 1, shape[1] * SUPERSAMPLE + 1))
    if len(rects):
        step = scale * SUPERSAMPLE
        c0 = np.clip(np.round((rects[:, 0] - origin[0]) * step).astype(int), 0, shape[1] * SUPERSAMPLE)
        r0 = np.clip(np.round((rects[:, 1] - origin[1]) * step).astype(int), 0, shape[0] * SUPERSAMPLE)
        c1 = np.clip(np.round((rects[:, 2] - origin[0]) * step).astype(int), 0, shape[1] * SUPERSAMPLE)
        r1 = np.clip(np.round((rects[:, 3] - origin[1]) * step).astype(int), 0, shape[0] * SUPERSAMPLE)
        np.add.at(fine, (r0, c0), 1)
        np.add.at(fine, (r0, c1), -1)
        np.add.at(fine, (r1, c0), -1)
        np.add.at(fine, (r1, c1), 1)
    fine = fine.cumsum(0).cumsum(1)[:-1, :-1].clip(0, 1)
    return fine.reshape(shape[0], SUPERSAMPLE, shape[1], SUPERSAMPLE).mean(axis=(1, 3))


def pixel_span(box, origin, scale, shape, grow=0):
    c0 = int((box[0] - origin[0]) * scale) - grow
    r0 = int((box[1] - origin[1]) * scale) - grow
    c1 = max(int(np.ceil((box[2] - origin[0]) * scale)), c0 + 1) + grow
    r1 = max(int(np.ceil((box[3] - origin[1]) * scale)), r0 + 1) + grow
    return max(r0, 0), min(r1, shape[0]), max(c0, 0), min(c1, shape[1])


def outline(image, box, origin, scale, colour):
    r0, r1, c0, c1 = pixel_span(box, origin, scale, image.shape)
    image[r0, c0:c1] = image[r1 - 1, c0:c1] = colour
    image[r0:r1, c0] = image[r0:r1, c1 - 1] = colour


def placement_panel(boxes, origin, scale, shape):
    image = np.full(shape + (3,), 255.0)
    shares = {kind: coverage(boxes.get(kind, np.zeros((0, 4))), origin, scale, shape)
              for kind in ("cell", "flop", "tap")}
    # shares in eighths keep the file small
    shares = {kind: np.round(share * 8) / 8 for kind, share in shares.items()}
    total = np.minimum(sum(shares.values()), 1)
    mixed = sum(shares[kind][..., None] * colour
                for kind, colour in (("cell", CELL), ("flop", FLOP), ("tap", TAP)))
    filled = total > 0
    image[filled] = (255 * (1 - total[filled, None]) + mixed[filled])

    for box in boxes.get("macro", []):
        r0, r1, c0, c1 = pixel_span(box, origin, scale, shape)
        image[r0:r1, c0:c1] = MACRO
        outline(image, box, origin, scale, BLACK)
    for box in boxes.get("macro_pin", []):
        r0, r1, c0, c1 = pixel_span(box, origin, scale, shape, grow=1)
        image[r0:r1, c0:c1] = MACRO_PIN

    rows, columns = np.indices(shape)
    hatch = (rows + columns) % 8 < 2
    for box in boxes.get("blockage", []):
        r0, r1, c0, c1 = pixel_span(box, origin, scale, shape)
        image[r0:r1, c0:c1][hatch[r0:r1, c0:c1]] = RED
    for box in boxes.get("obstruction", []):
        outline(image, box, origin, scale, RED)

    for box in boxes.get("pin", []):
        r0, r1, c0, c1 = pixel_span(box, origin, scale, shape, grow=1)
        image[r0:r1, c0:c1] = IO_PIN
    return image


def rudy_panel(boxes, origin, scale, shape):
    die = boxes["die"][0]
    bins = (int(np.ceil((die[3] - die[1]) / RUDY_BIN_UM)), int(np.ceil((die[2] - die[0]) / RUDY_BIN_UM)))
    density = np.zeros((bins[0] + 1, bins[1] + 1))
    nets = boxes.get("net", np.zeros((0, 4)))
    if len(nets):
        # each net's half perimeter spread evenly over the bins it touches
        wire = (nets[:, 2] - nets[:, 0]) + (nets[:, 3] - nets[:, 1])
        c0 = np.clip(((nets[:, 0] - die[0]) / RUDY_BIN_UM).astype(int), 0, bins[1] - 1)
        r0 = np.clip(((nets[:, 1] - die[1]) / RUDY_BIN_UM).astype(int), 0, bins[0] - 1)
        c1 = np.clip(np.ceil((nets[:, 2] - die[0]) / RUDY_BIN_UM).astype(int), c0 + 1, bins[1])
        r1 = np.clip(np.ceil((nets[:, 3] - die[1]) / RUDY_BIN_UM).astype(int), r0 + 1, bins[0])
        value = wire / ((c1 - c0) * (r1 - r0) * RUDY_BIN_UM ** 2)
        np.add.at(density, (r0, c0), value)
        np.add.at(density, (r0, c1), -value)
        np.add.at(density, (r1, c0), -value)
        np.add.at(density, (r1, c1), value)
    density = density.cumsum(0).cumsum(1)[:-1, :-1]

    rows = np.minimum(((np.arange(shape[0]) + 0.5) / scale / RUDY_BIN_UM).astype(int), bins[0] - 1)
    columns = np.minimum(((np.arange(shape[1]) + 0.5) / scale / RUDY_BIN_UM).astype(int), bins[1] - 1)
    level = np.clip(density[np.ix_(rows, columns)] / RUDY_FULL, 0, 1)
    image = np.empty(shape + (3,))
    low = level < 0.5
    share = level / 0.5
    image[..., 0] = 255
    image[..., 1] = np.where(low, 255 - 25 * share, 230 * (2 - share))
    image[..., 2] = np.where(low, 255 * (1 - share), 0)

    for kind in ("macro", "blockage", "obstruction"):
        for box in boxes.get(kind, []):
            outline(image, box, origin, scale, BLACK if kind == "macro" else RED)
    return image, density


def write_png(path, image):
    pixels = image.clip(0, 255).astype(np.uint8)[::-1]
    raw = b"".join(b"\0" + row.tobytes() for row in pixels)

    def chunk(tag, data):
        return (struct.pack(">I", len(data)) + tag + data
                + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py BOXES PNG")
    boxes = read_boxes(sys.argv[1])
    die = boxes["die"][0]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = PANEL_PIXELS / max(die_width, die_height)
    shape = (int(round(die_height * scale)), int(round(die_width * scale)))
    origin = die[:2]

    placed = placement_panel(boxes, origin, scale, shape)
    wires, density = rudy_panel(boxes, origin, scale, shape)
    for panel in (placed, wires):
        outline(panel, die, origin, scale, BLACK)
        outline(panel, boxes["core"][0], origin, scale, np.array([160, 160, 160]))

    # side by side for a tall level, one above the other for a wide one
    if die_height >= die_width:
        gap = np.full((shape[0], 12, 3), 255.0)
        picture = np.concatenate([placed, gap, wires], axis=1)
    else:
        gap = np.full((12, shape[1], 3), 255.0)
        picture = np.concatenate([placed, gap, wires][::-1], axis=0)
    write_png(sys.argv[2], picture)

    inside = density[density > 0]
    peak = float(inside.max()) if inside.size else 0.0
    high = float(np.percentile(inside, 99)) if inside.size else 0.0
    print(f"{sys.argv[2]}: {picture.shape[1]} x {picture.shape[0]} pixels, "
          f"{len(boxes.get('net', []))} nets, wire density peak {peak:.1f}, "
          f"99th percentile {high:.1f} um/um2 (full scale {RUDY_FULL:.0f})")


if __name__ == "__main__":
    main()
