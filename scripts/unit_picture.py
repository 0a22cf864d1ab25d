#!/usr/bin/env python3
"""Placement picture of a DEF with the standard cells coloured by unit."""

import argparse
import os
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db

CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef",
              "fakeregfile_64x64.lef"]

# unit groups in data-flow order
UNITS = [
    ("ingress", "ingress", "", (31, 119, 180)),
    ("enqueue", "enqueue", "", (23, 190, 207)),
    ("footprints", "footprints", "queue lists", (255, 127, 14)),
    ("free", "free lists", "node pool, alloc", (44, 160, 44)),
    ("release", "release queue", "", (214, 39, 40)),
    ("copy", "copy engine", "", (148, 103, 189)),
    ("queue", "other queue logic", "credit, clock gates, ties", (140, 86, 75)),
    ("pick", "pick", "", (227, 119, 194)),
    ("dwell", "dwell", "other than pick", (188, 189, 34)),
    ("regs", "registers", "", (20, 30, 110)),
]
BUFFER_COLOUR = (150, 150, 150)
UNASSIGNED_COLOUR = (210, 210, 210)
SPARE_COLOUR = (0, 0, 0)

UNIT_PREFIXES = [
    ("u_ingress.", "ingress"),
    ("u_queue.u_footprints.", "footprints"),
    ("u_queue.u_node_pool.", "free"),
    ("u_queue.u_alloc.", "free"),
    ("u_queue.u_release_queue.", "release"),
    ("u_queue.u_enqueue.", "enqueue"),
    ("u_queue.u_copy.", "copy"),
    ("u_queue.", "queue"),
    ("u_dwell.u_pick.", "pick"),
    ("u_dwell.", "dwell"),
    ("u_regs.", "regs"),
]
BUFFER_NAME = re.compile(r"(clkbuf|clkload|cts|load_slew|fanout|hold|input|output|rebuffer|split|wire|"
                         r"max_length|max_cap|repeater)\d*(_|$)")
FILL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"spare_(.+?)_(\d+|tie_high|tie_low)$")
MACRO_ROLE = re.compile(r"(node|desc|bits|plan)(\d+)")

# Nets above this many cell pins (clock, reset, scan enable) would join every
# unit into one, so they are left out of the unit inference.
MAX_NET_PINS = 32

CORE_PIXELS = 700
SAMPLES = 3
MARGIN = 20
TITLE_HEIGHT = 44
LEGEND_WIDTH = 250
BACKGROUND = (255, 255, 255)


class PictureError(Exception):
    pass


def read_lefs(folder):
    sizes = {}
    for name in CELL_LEFS + MACRO_LEFS:
        path = os.path.join(folder, name)
        try:
            handle = open(path)
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path, with_nets):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f"cannot read DEF {path}: {getattr(error, 'strerror', None) or error}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not (design and units and die):
        raise PictureError(f"{path} is not a DEF with DESIGN, UNITS and DIEAREA")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise PictureError(f"{path} ends before END DESIGN")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        raise PictureError(f"{path}: DIEAREA has fewer than two points")
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    die_box = (min(xs), min(ys), max(xs), max(ys))

    body = section(text, "COMPONENTS")
    if body is None:
        raise PictureError(f"{path} has no COMPONENTS section")
    components = []
    unplaced = []
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            unplaced.append(name)
            continue
        components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
    if not components and not unplaced:
        raise PictureError(f"{path}: the COMPONENTS section is empty")
    if unplaced:
        raise PictureError(f"{path}: components not placed: {len(unplaced)} (first {unplaced[0]})")

    nets = []
    if with_nets:
        body = section(text, "NETS")
        if body is None:
            raise PictureError(f"{path} has no NETS section to take units from (use --by-name)")
        for statement in body.split(";"):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            pins = [instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if instance != "PIN"]
            if len(pins) > 1:
                nets.append(pins)
    return design.group(1), int(units.group(1)), die_box, components, nets


def unit_of(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def classify(components, sizes, dbu):
    cells = []
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise PictureError(f"master {master} of component {name} has no SIZE in the kit LEFs")
        width, height = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if FILL_MASTER.match(master):
            continue
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            macros.append((name, master, box))
            continue
        if name.startswith("spare_"):
            kind = "spare"
        elif BUFFER_NAME.match(name):
            kind = "buffer"
        else:
            kind = unit_of(name)
        cells.append([name, kind, box])
    return cells, macros


def infer_units(cells, nets):
    index = {cell[0]: number for number, cell in enumerate(cells)}
    neighbours = defaultdict(list)
    for pins in nets:
        members = [index[name] for name in pins if name in index]
        if len(members) < 2 or len(members) > MAX_NET_PINS:
            continue
        for member in members:
            neighbours[member].append(members)

    label = {number: cell[1] for number, cell in enumerate(cells)
             if cell[1] not in (None, "buffer", "spare")}
    order = {unit[0]: rank for rank, unit in enumerate(UNITS)}
    frontier = set(label)
    while frontier:
        candidates = set()
        for number in frontier:
            for members in neighbours[number]:
                candidates.update(member for member in members
                                  if member not in label and cells[member][1] != "spare")
        found = {}
        for number in candidates:
            votes = Counter(label[member] for members in neighbours[number]
                            for member in members if member in label)
            if votes:
                found[number] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        label.update(found)
        frontier = set(found)

    for number, cell in enumerate(cells):
        if cell[1] is None and number in label:
            cell[1] = label[number]


def macro_role(name, master):
    if master == "fakeram_256x128":
        return "group table"
    match = MACRO_ROLE.search(name)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    return master


# text drawing

GLYPHS = db.TextGenerator.default_generator()


def text_mask(text, height, vertical=False):
    pitch = 900.0 / height
    region = GLYPHS.text(text.upper(), 0.001, 1.0)
    columns = int(np.ceil((600 * len(text) + 100) / pitch))
    rows = int(np.ceil(900 / pitch))
    area = region.rasterize(db.Point(-100, -100), db.Vector(pitch, pitch), db.Vector(pitch, pitch),
                            columns, rows)
    mask = np.clip(np.array(area, dtype=np.float32)[::-1] / (pitch * pitch), 0.0, 1.0)
    return np.rot90(mask) if vertical else mask


def text_width(text, height):
    return int(np.ceil((600 * len(text) + 100) * height / 900.0))


def paint(image, mask, left, top, colour):
    rows, columns = mask.shape
    top_clip, left_clip = max(0, -top), max(0, -left)
    bottom = min(rows, image.shape[0] - top)
    right = min(columns, image.shape[1] - left)
    if bottom <= top_clip or right <= left_clip:
        return
    part = mask[top_clip:bottom, left_clip:right, None]
    target = image[top + top_clip:top + bottom, left + left_clip:left + right]
    target[:] = target * (1 - part) + np.array(colour, dtype=np.float32) * part


def halo(mask):
    grown = np.pad(mask, 1)
    result = np.zeros_like(grown)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            result = np.maximum(result, np.roll(np.roll(grown, dy, 0), dx, 1))
    return result


def write_text(image, text, left, top, height, colour, vertical=False, outline=False):
    mask = text_mask(text, height, vertical)
    if outline:
        paint(image, halo(mask), left - 1, top - 1, BACKGROUND)
    paint(image, mask, left, top, colour)


def rectangle(image, left, top, right, bottom, colour, width=1):
    colour = np.array(colour, dtype=np.float32)
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour


def ring(image, centre_x, centre_y, radius, width, colour):
    reach = int(radius + width) + 2
    ys, xs = np.mgrid[-reach:reach + 1, -reach:reach + 1]
    distance = np.hypot(xs + 0.5 - (centre_x % 1), ys + 0.5 - (centre_y % 1))
    mask = np.clip(width / 2 + 0.5 - np.abs(distance - radius), 0.0, 1.0).astype(np.float32)
    left, top = int(centre_x) - reach, int(centre_y) - reach
    paint(image, np.clip(halo(mask) - np.pad(mask, 1), 0, 1), left - 1, top - 1, BACKGROUND)
    paint(image, mask, left, top, colour)


def write_png(path, image):
    pixels = np.clip(np.rint(image), 0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# picture

def draw(design, source, die_box, cells, macros, by_name):
    die_left, die_bottom, die_right, die_top = die_box
    pitch = int(np.ceil(max(die_right - die_left, die_top - die_bottom) / (CORE_PIXELS * SAMPLES)))
    core_width = int(np.ceil((die_right - die_left) / (pitch * SAMPLES)))
    core_height = int(np.ceil((die_top - die_bottom) / (pitch * SAMPLES)))
    core_left, core_top = MARGIN, TITLE_HEIGHT

    def to_pixel(x, y):
        return (core_left + (x - die_left) / (pitch * SAMPLES),
                core_top + (die_top - y) / (pitch * SAMPLES))

    # cells on the sample grid
    keys = [unit[0] for unit in UNITS] + ["buffer", None, "spare"]
    colours = [unit[3] for unit in UNITS] + [BUFFER_COLOUR, UNASSIGNED_COLOUR, SPARE_COLOUR]
    code = {key: number + 1 for number, key in enumerate(keys)}
    grid = np.zeros((core_height * SAMPLES, core_width * SAMPLES), dtype=np.uint8)
    for layer in (False, True):
        for _, kind, (x0, y0, x1, y1) in cells:
            if (kind == "spare") != layer:
                continue
            left = int(round((x0 - die_left) / pitch))
            right = max(left + 1, int(round((x1 - die_left) / pitch)))
            top = int(round((die_top - y1) / pitch))
            bottom = max(top + 1, int(round((die_top - y0) / pitch)))
            grid[top:bottom, left:right] = code[kind]

    # Spare cells are a few sites each, so they are drawn opaque at their
    # full share of a pixel instead of fading into the units around them.
    palette = np.array([(0, 0, 0)] + colours, dtype=np.float32)
    blocks = (core_height, SAMPLES, core_width, SAMPLES)
    filled = (grid > 0).reshape(blocks).sum(axis=(1, 3)).astype(np.float32)
    spare = (grid == code["spare"]).reshape(blocks).any(axis=(1, 3))
    colour = np.stack([palette[grid, channel].reshape(blocks).sum(axis=(1, 3))
                       for channel in range(3)], axis=-1) / np.maximum(filled, 1)[..., None]
    alpha = np.minimum(1.0, 2.5 * filled / (SAMPLES * SAMPLES))
    alpha[spare] = 1.0
    colour[spare] = SPARE_COLOUR

    # spare clusters and legend contents
    clusters = defaultdict(list)
    for name, kind, (x0, y0, x1, y1) in cells:
        if kind == "spare":
            match = SPARE_NAME.match(name)
            clusters[match.group(1) if match else name[len("spare_"):]].append(
                ((x0 + x1) / 2, (y0 + y1) / 2))

    counts = Counter(kind for _, kind, _ in cells)
    entries = [(unit[1], unit[2], unit[3], counts[unit[0]]) for unit in UNITS]
    if counts["buffer"]:
        entries.append(("buffers", "clock tree and repair", BUFFER_COLOUR, counts["buffer"]))
    if counts[None]:
        entries.append(("unassigned logic", "unnamed gates" if by_name else "no named cell near",
                        UNASSIGNED_COLOUR, counts[None]))
    if counts["spare"]:
        entries.append(("spare cells", f"{len(clusters)} clusters, ringed", SPARE_COLOUR,
                        counts["spare"]))
    notes = ["macros outlined", "taps and fill not drawn", "counts are cells"]
    if not by_name:
        notes += ["unnamed gates take the unit", "of the named cells they", "connect to"]
    legend_height = sum(44 if entry[1] else 30 for entry in entries) + 10 + 15 * len(notes)

    title = f"{design} placement by unit ({os.path.basename(source)})"
    legend_left = core_left + core_width + 24
    width = max(legend_left + LEGEND_WIDTH, MARGIN + text_width(title, 16)) + MARGIN
    height = max(core_height, legend_height) + core_top + MARGIN
    image = np.empty((height, width, 3), dtype=np.float32)
    image[:] = BACKGROUND
    core = image[core_top:core_top + core_height, core_left:core_left + core_width]
    core[:] = core * (1 - alpha[..., None]) + colour * alpha[..., None]
    rectangle(image, core_left - 1, core_top - 1, core_left + core_width + 1,
              core_top + core_height + 1, (90, 90, 90))

    # macros
    for name, master, (x0, y0, x1, y1) in macros:
        left, top = (int(round(value)) for value in to_pixel(x0, y1))
        right, bottom = (int(round(value)) for value in to_pixel(x1, y0))
        image[top:bottom, left:right] = (236, 236, 240)
        rectangle(image, left, top, right, bottom, (40, 40, 40), 2)
        role = macro_role(name, master)
        for size in (13, 11, 9):
            if text_width(role, size) <= right - left - 6:
                write_text(image, role, (left + right - text_width(role, size)) // 2,
                           (top + bottom - size) // 2, size, (20, 20, 20))
                break
            if text_width(role, size) <= bottom - top - 6:
                write_text(image, role, (left + right - size) // 2,
                           (top + bottom - text_width(role, size)) // 2, size, (20, 20, 20),
                           vertical=True)
                break

    # spare cluster rings
    for tag, centres in sorted(clusters.items()):
        x, y = to_pixel(sum(c[0] for c in centres) / len(centres),
                        sum(c[1] for c in centres) / len(centres))
        ring(image, x, y, 7, 2, SPARE_COLOUR)
        write_text(image, tag, int(x) + 10, int(y) - 4, 9, SPARE_COLOUR, outline=True)

    # title and legend
    write_text(image, title, MARGIN, 14, 16, (20, 20, 20))

    top = core_top + 4
    for label, detail, swatch, count in entries:
        image[top:top + 18, legend_left:legend_left + 18] = swatch
        rectangle(image, legend_left, top, legend_left + 18, top + 18, (60, 60, 60))
        write_text(image, label, legend_left + 28, top + 2, 13, (20, 20, 20))
        number = str(count)
        write_text(image, number, legend_left + LEGEND_WIDTH - text_width(number, 11), top + 3, 11,
                   (90, 90, 90))
        if detail:
            write_text(image, detail, legend_left + 28, top + 20, 10, (90, 90, 90))
            top += 14
        top += 30

    top += 6
    for line in notes:
        write_text(image, line, legend_left, top, 10, (90, 90, 90))
        top += 15
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--by-name", action="store_true",
                        help="colour only the cells whose own name gives the unit")
    arguments = parser.parse_args()
    start = time.time()

    try:
        sizes = read_lefs(arguments.lef_dir)
        design, dbu, die_box, components, nets = read_def(arguments.def_file, not arguments.by_name)
        cells, macros = classify(components, sizes, dbu)
        if not arguments.by_name:
            infer_units(cells, nets)
        image = draw(design, arguments.def_file, die_box, cells, macros, arguments.by_name)
        write_png(arguments.png_file, image)
    except PictureError as error:
        print(f"unit_picture: error: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"unit_picture: error: cannot write {arguments.png_file}: {error.strerror}", file=sys.stderr)
        return 1

    counts = Counter(kind for _, kind, _ in cells)
    for key, label in [(unit[0], unit[1]) for unit in UNITS] + [
            ("buffer", "buffers"), (None, "unassigned logic"), ("spare", "spare cells")]:
        print(f"{label:20s} {counts[key]:6d}")
    print(f"{len(macros)} macros, {arguments.png_file} written in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
