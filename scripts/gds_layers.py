#!/usr/bin/env python3
"""Compare two GDS files of one top cell layer by layer and list the layers whose masks differ."""

import argparse
import glob
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

NAME = "gds_layers"
POLYGONS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
INTERCONNECT = re.compile(r"^[MV]\d+\b")


def fail(message):
    print(f"{NAME}: {message}", file=sys.stderr)
    sys.exit(2)


# layer names from the KLayout tech folder

def default_layer_map():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
    for pattern in ("*.lyt", "*.lyp"):
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if found:
            return found[0]
    return None


def read_lyp(path, names):
    for node in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), label)


def read_layer_names(path):
    """(layer, datatype) -> name from a .lyp, or from a .lyt with its .lyp and LEF/DEF layer map."""
    names = {}
    try:
        if path.endswith(".lyt"):
            root = ElementTree.parse(path).getroot()
            properties = root.findtext("layer-properties_file")
            if properties:
                read_lyp(os.path.join(os.path.dirname(path), properties), names)
            # the LEF/DEF map names layers that the .lyp leaves blank (235/0 DIEAREA)
            for mapping in root.iter("layer-map"):
                for label, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
                    names.setdefault((int(layer), int(datatype)), label)
        else:
            read_lyp(path, names)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    return names


# layouts

def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    return layout


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def um(value, dbu):
    return f"{value * dbu:.4f}".rstrip("0").rstrip(".")


def placement_text(trans, dbu):
    mirror = " mirrored" if trans.is_mirror() else ""
    return f"({um(trans.disp.x, dbu)}, {um(trans.disp.y, dbu)}) r{trans.angle:g}{mirror}"


# cell contents

def cell_texts(cell, index):
    if index is None:
        return Counter()
    return Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def cell_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def cell_instances(cell):
    placed = Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        for trans in instance.cell_inst.each_cplx_trans():
            placed[(name, str(trans))] += 1
    return placed


def local_differences(old_cell, new_cell, old_layers, new_layers):
    """Reasons why two cells of the same name differ in their own shapes or instances."""
    reasons = []
    for key in sorted(set(old_layers) | set(new_layers)):
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        if not (cell_region(old_cell, old_index) ^ cell_region(new_cell, new_index)).is_empty():
            reasons.append(f"shapes on {key[0]}/{key[1]}")
        elif cell_texts(old_cell, old_index) != cell_texts(new_cell, new_index):
            reasons.append(f"texts on {key[0]}/{key[1]}")
    if cell_instances(old_cell) != cell_instances(new_cell):
        reasons.append("instances")
    return reasons


def children(layout, name):
    cell = layout.cell(name)
    return {layout.cell(index).name for index in cell.each_child_cell()} if cell else set()


def bottom_up(old, new):
    """Cell names of both layouts, every child ahead of its parents."""
    graph = {}
    for layout in (old, new):
        for cell in layout.each_cell():
            graph.setdefault(cell.name, set()).update(children(layout, cell.name))
    order, seen = [], set()

    def visit(name):
        seen.add(name)
        for child in sorted(graph[name]):
            if child not in seen:
                visit(child)
        order.append(name)

    for name in sorted(graph):
        if name not in seen:
            visit(name)
    return order


def compare_cells(old, new, top_name, interconnect):
    """Which cells are equal in both files, and which are library cells.

    A library cell is a leaf with device layers or with no layout at all (an
    abstract-only macro), or a cell that holds one (a partition). Leaves with
    interconnect layers only are the router's vias and are flattened.
    """
    old_layers, new_layers = layer_indexes(old), layer_indexes(new)
    names = bottom_up(old, new)
    differing, identical, library = {}, set(), set()
    for name in names:
        old_cell, new_cell = old.cell(name), new.cell(name)
        below = children(old, name) | children(new, name)
        if any(child in library for child in below):
            library.add(name)
        elif not below:
            for layout, cell in ((old, old_cell), (new, new_cell)):
                if cell is None:
                    continue
                used = [layout.get_info(index) for index in layout.layer_indexes()
                        if not cell.shapes(index).is_empty()]
                if not used or any((info.layer, info.datatype) not in interconnect for info in used):
                    library.add(name)
        if name == top_name:
            continue
        if old_cell is None or new_cell is None:
            differing[name] = ["only in the " + ("new" if old_cell is None else "old") + " file"]
            continue
        reasons = local_differences(old_cell, new_cell, old_layers, new_layers)
        changed_children = sorted(child for child in below if child not in identical)
        if changed_children:
            reasons.append("holds changed cells " + ", ".join(changed_children[:5])
                           + (" ..." if len(changed_children) > 5 else ""))
        if reasons:
            differing[name] = reasons
        else:
            identical.add(name)
    library.discard(top_name)
    return differing, identical, library


# library placements

def collect_placements(layout, top_name, boxed):
    """(instance path, cell name, absolute ICplxTrans) of every boxed cell placed below the top.

    The walk descends through cells that are not boxed but hold boxed cells.
    """
    boxed_index = {layout.cell(name).cell_index() for name in boxed if layout.has_cell(name)}
    feeds = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if index not in boxed_index and any(child in boxed_index or child in feeds
                                            for child in cell.each_child_cell()):
            feeds.add(index)
    found = []

    def walk(cell, outer, path):
        for instance in cell.each_inst():
            index = instance.cell_index
            if index not in boxed_index and index not in feeds:
                continue
            label = instance.property(1) if instance.prop_id else None
            label = f"{path}{label}" if label is not None else None
            elements = list(instance.cell_inst.each_cplx_trans())
            for number, trans in enumerate(elements):
                name = label if label is None or len(elements) == 1 else f"{label}[{number}]"
                absolute = outer * trans
                if index in boxed_index:
                    found.append((name, instance.cell.name, absolute))
                else:
                    walk(instance.cell, absolute, f"{name}/" if name else path)

    walk(layout.cell(top_name), db.ICplxTrans(), "")
    return found


def match_placements(old, new, identical):
    """Cancel equal placements of identical cells and sort the rest into moves, swaps, removals and additions."""
    pool, removed_pool, added_pool = defaultdict(list), [], []
    for entry in old:
        if entry[1] in identical:
            pool[(entry[1], str(entry[2]))].append(entry)
        else:
            removed_pool.append(entry)
    for entry in new:
        bucket = pool.get((entry[1], str(entry[2]))) if entry[1] in identical else None
        if bucket:
            bucket.pop()
        else:
            added_pool.append(entry)
    removed_pool += [entry for bucket in pool.values() for entry in bucket]

    # pair the rest by instance name
    new_by_name = {entry[0]: entry for entry in added_pool if entry[0] is not None}
    found = {"moved": [], "swapped": [], "changed": [], "removed": [], "added": []}
    paired = set()
    for entry in removed_pool:
        partner = new_by_name.pop(entry[0], None) if entry[0] is not None else None
        if partner is None:
            found["removed"].append(entry)
            continue
        paired.add(id(partner))
        if partner[1] != entry[1]:
            found["swapped"].append((entry, partner))
        elif str(partner[2]) != str(entry[2]):
            found["moved"].append((entry, partner))
        else:
            found["changed"].append((entry, partner))
    found["added"] = [entry for entry in added_pool if id(entry) not in paired]
    return removed_pool, added_pool, found


def spare_cell(layout, entries):
    """A scratch cell that holds the unmatched placements, so one iterator flattens them."""
    cell = layout.create_cell(f"{NAME}_unmatched")
    for _, name, trans in entries:
        cell.insert(db.CellInstArray(layout.cell(name).cell_index(), trans))
    return cell


# compared part of the top, per layer

class Part:
    def __init__(self, layout, top_name, boxed, unmatched, keys):
        self.layout = layout
        self.top = layout.cell(top_name)
        self.boxed = {layout.cell(name).cell_index() for name in boxed if layout.has_cell(name)}
        self.spare = spare_cell(layout, unmatched)
        self.layers = {key: layout.layer(db.LayerInfo(*key)) for key in keys}
        self.text_layers = {index for cell in layout.each_cell() for index in self.layers.values()
                            if any(True for _ in cell.shapes(index).each(db.Shapes.STexts))}
        self.routed_counts = self.multiplicity(self.top, self.boxed)
        self.spare_counts = self.multiplicity(self.spare, set())

    def multiplicity(self, root, skip):
        """How often every cell below root is placed, flat, without descending into skip."""
        counts = defaultdict(int)
        counts[root.cell_index()] = 1
        for index in self.layout.each_cell_top_down():
            if not counts.get(index):
                continue
            for instance in self.layout.cell(index).each_inst():
                if instance.cell_index not in skip:
                    counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
        return counts

    def shape_count(self, key):
        index = self.layers[key]
        total = 0
        for counts in (self.routed_counts, self.spare_counts):
            for cell_index, placed in counts.items():
                shapes = self.layout.cell(cell_index).shapes(index)
                if not shapes.is_empty():
                    total += placed * (shapes.size() - sum(1 for _ in shapes.each(db.Shapes.STexts)))
        return total

    def iterators(self, key, flags):
        index = self.layers[key]
        routed = db.RecursiveShapeIterator(self.layout, self.top, index)
        routed.unselect_cells(list(self.boxed))
        unmatched = db.RecursiveShapeIterator(self.layout, self.spare, index)
        for iterator in (routed, unmatched):
            iterator.shape_flags = flags
        return routed, unmatched

    def texts(self, key):
        found = Counter()
        if self.layers[key] not in self.text_layers:
            return found
        for iterator in self.iterators(key, db.Shapes.STexts):
            for item in iterator.each():
                found[str(item.trans() * item.shape().text)] += 1
        return found

    def full_region(self, key, area):
        """Every shape of the whole top (library cells included) that touches area."""
        iterator = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], area, False)
        iterator.shape_flags = POLYGONS
        return db.Region(iterator)


def tiled_xor(old_part, new_part, key, threads, tile):
    processor = db.TilingProcessor()
    processor.dbu = old_part.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    for prefix, part in (("old", old_part), ("new", new_part)):
        routed, unmatched = part.iterators(key, POLYGONS)
        processor.input(f"{prefix}_routed", routed)
        processor.input(f"{prefix}_unmatched", unmatched)
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, (old_routed + old_unmatched) ^ (new_routed + new_unmatched))")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return result


def compare_layer(old_part, new_part, key, threads, tile):
    shapes_old, shapes_new = old_part.shape_count(key), new_part.shape_count(key)
    candidate = tiled_xor(old_part, new_part, key, threads, tile) if shapes_old or shapes_new else db.Region()

    # Matched library placements were left out of both sides, so the XOR can
    # hold area that such a placement covers in both files. Recompute it from
    # the full layouts inside the candidate area to drop that area. This also
    # joins the polygons that the tiles cut.
    exact = candidate
    if not candidate.is_empty():
        exact = (old_part.full_region(key, candidate) ^ new_part.full_region(key, candidate)) & candidate
    old_texts, new_texts = old_part.texts(key), new_part.texts(key)
    return {
        "shapes_old": shapes_old,
        "shapes_new": shapes_new,
        "texts_old": sum(old_texts.values()),
        "texts_new": sum(new_texts.values()),
        "text_changes": sum(((old_texts - new_texts) + (new_texts - old_texts)).values()),
        "area": exact.area(),
        "polygons": exact.count(),
        "bbox": exact.bbox(),
        "hidden": candidate.area() - exact.area(),
    }


def listing(title, lines, limit):
    if not lines:
        return
    print(f"{title}: {len(lines)}")
    for line in lines[:limit]:
        print(f"  {line}")
    if len(lines) > limit:
        print(f"  ... {len(lines) - limit} more")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell layer by layer.")
    parser.add_argument("--old", required=True, help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of the later release")
    parser.add_argument("--top", default="bhs_top")
    parser.add_argument("--layers", "--lyp", dest="layers",
                        help="KLayout .lyp or .lyt for layer names (default: the ASAP7 tech folder under $FLOW_HOME)")
    parser.add_argument("--out", required=True, help="TSV report, one row per layer")
    parser.add_argument("--threads", type=int, default=4, help="threads for the XOR")
    parser.add_argument("--tile", type=float, default=50.0, help="XOR tile size in um")
    parser.add_argument("--list-limit", type=int, default=100, help="lines printed per list of cells or placements")
    args = parser.parse_args()
    start = time.time()

    layer_map = args.layers or default_layer_map()
    names = read_layer_names(layer_map) if layer_map else {}
    if not names:
        print(f"{NAME}: warning: no layer names found, so via cells are compared as placed cells")
    interconnect = {key for key, label in names.items() if INTERCONNECT.match(label)}

    old = read_layout(args.old, args.top)
    new = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ ({old.dbu} and {new.dbu} um)")
    dbu = old.dbu
    loaded = time.time()

    # cells
    differing, identical, library = compare_cells(old, new, args.top, interconnect)
    placed_old = {old.cell(index).name for index in old.cell(args.top).called_cells()}
    placed_new = {new.cell(index).name for index in new.cell(args.top).called_cells()}
    unplaced = sorted((set(differing) | identical) - placed_old - placed_new)
    empty = sorted(name for name in identical & library
                   if old.cell(name).is_empty() and not old.cell(name).child_cells())
    print(f"{NAME}: {args.old} against {args.new}, top {args.top}")
    # Library cells that are equal, and library leaves that differ, are kept
    # whole and compared by placement. Every other cell is flattened into the top.
    boxed = {name for name in library if name in identical or not (children(old, name) | children(new, name))}
    print(f"cells: {len(identical)} equal, {len(differing)} differ, {len(boxed)} kept whole as library cells, "
          f"{len(identical) + len(differing) - len(boxed)} flattened (vias and changed cells)")
    listing("cells that differ", [f"{name}: {'; '.join(reasons)}" for name, reasons in sorted(differing.items())],
            args.list_limit)

    # placements
    old_placements = collect_placements(old, args.top, boxed)
    new_placements = collect_placements(new, args.top, boxed)
    removed_pool, added_pool, found = match_placements(old_placements, new_placements, identical)
    print(f"library placements: {len(old_placements)} old, {len(new_placements)} new, "
          f"{len(old_placements) - len(removed_pool)} equal")
    listing("moved", [f"{entry[0]} {entry[1]} {placement_text(entry[2], dbu)} -> {placement_text(other[2], dbu)}"
                      for entry, other in found["moved"]], args.list_limit)
    listing("cell changed", [f"{entry[0]} {entry[1]} -> {other[1]} at {placement_text(other[2], dbu)}"
                             + ("" if str(entry[2]) == str(other[2]) else f" (was {placement_text(entry[2], dbu)})")
                             for entry, other in found["swapped"]], args.list_limit)
    listing("placed cell differs in content", [f"{entry[0]} {entry[1]} {placement_text(entry[2], dbu)}"
                                               for entry, other in found["changed"]], args.list_limit)
    listing("removed", [f"{entry[0] or '(unnamed)'} {entry[1]} {placement_text(entry[2], dbu)}"
                        for entry in found["removed"]], args.list_limit)
    listing("added", [f"{entry[0] or '(unnamed)'} {entry[1]} {placement_text(entry[2], dbu)}"
                      for entry in found["added"]], args.list_limit)

    # layers
    keys = sorted(set(layer_indexes(old)) | set(layer_indexes(new)))
    old_part = Part(old, args.top, boxed, removed_pool, keys)
    new_part = Part(new, args.top, boxed, added_pool, keys)
    rows = []
    for key in keys:
        result = compare_layer(old_part, new_part, key, args.threads, args.tile)
        result["differs"] = result["polygons"] > 0 or result["text_changes"] > 0
        rows.append((key, result))

    with open(args.out, "w") as handle:
        handle.write("layer\tname\tshapes_old\tshapes_new\txor_area_um2\txor_polygons"
                     "\ttexts_old\ttexts_new\ttext_changes\tdiffers\n")
        for key, result in rows:
            handle.write(f"{key[0]}/{key[1]}\t{names.get(key, '')}\t{result['shapes_old']}\t{result['shapes_new']}"
                         f"\t{result['area'] * dbu * dbu:.6f}\t{result['polygons']}\t{result['texts_old']}"
                         f"\t{result['texts_new']}\t{result['text_changes']}\t{'yes' if result['differs'] else 'no'}\n")

    print("layers:")
    changed = 0
    for key, result in rows:
        if result["differs"]:
            changed += 1
            box = result["bbox"]
            where = (f" within ({um(box.left, dbu)}, {um(box.bottom, dbu)}) to ({um(box.right, dbu)}, "
                     f"{um(box.top, dbu)})" if result["polygons"] else "")
            print(f"  {key[0]}/{key[1]} {names.get(key, '(unnamed)')}: XOR {result['area'] * dbu * dbu:.4f} um2 "
                  f"in {result['polygons']} polygons{where}, {result['text_changes']} text changes, "
                  f"shapes {result['shapes_old']} -> {result['shapes_new']}")
        elif result["hidden"]:
            print(f"  {key[0]}/{key[1]} {names.get(key, '(unnamed)')}: mask unchanged, "
                  f"{result['hidden'] * dbu * dbu:.4f} um2 of changed shapes lie inside equal library cells")
    print(f"{changed} of {len(rows)} layers differ")

    # not compared
    uncompared = []
    if empty:
        uncompared.append("cells with no layout in either file (placement compared, content not): " + ", ".join(empty))
    if unplaced:
        uncompared.append("cells not placed below the top (not part of its masks): " + ", ".join(unplaced))
    others = sorted({cell.name for layout in (old, new) for cell in layout.top_cells()}
                    - {args.top, old_part.spare.name, new_part.spare.name})
    if others:
        uncompared.append("other top cells: " + ", ".join(others))
    uncompared.append("properties (instance and net names) are not compared as layout")
    listing("not compared", uncompared, args.list_limit)

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"read {loaded - start:.1f} s, total {time.time() - start:.1f} s, peak memory {memory:.0f} MB")
    print(f"report: {args.out}")


if __name__ == "__main__":
    main()
