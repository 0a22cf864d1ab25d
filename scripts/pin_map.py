#!/usr/bin/env python3
"""Pin map of a block from its abstract LEF: name, direction, layer, edge and position, by edge."""

import argparse
import re
import signal
import sys

EDGES = ("north", "east", "south", "west")
NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^RECT\s+(?:MASK\s+\d+\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


def read_macro(path, wanted):
    """Size and pins of one macro: {name: (direction, use, [(layer, x1, y1, x2, y2)])}."""
    try:
        with open(path) as handle:
            lines = [line.split("#", 1)[0].strip() for line in handle]
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    macros = {}
    macro = pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2 and macro is None:
            macro = {"name": words[1], "size": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            match = re.match(rf"^SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;$", line)
            if not match:
                raise LefError(f"{path}:{number}: cannot read the SIZE line")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1].rstrip(";")
        elif pin is not None and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1].rstrip(";")
        elif pin is not None and words[0] == "LAYER":
            layer = words[1].rstrip(";")
        elif pin is not None and words[0] == "RECT":
            match = RECT.match(line)
            if not match or layer is None:
                raise LefError(f"{path}:{number}: cannot read the shape of pin {pin}")
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            macro["pins"][pin]["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is None and words == ["END", macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
    if macro is not None or pin is not None:
        raise LefError(f"{path}: the file ends inside a MACRO or PIN")
    if not macros:
        raise LefError(f"{path}: no MACRO found")
    if wanted is None:
        if len(macros) > 1:
            raise LefError(f"{path} holds {len(macros)} macros, name one with --macro")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise LefError(f"{path} has no MACRO {wanted}")
    macro = macros[wanted]
    if macro["size"] is None:
        raise LefError(f"{path}: MACRO {wanted} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {wanted} has no pins")
    return macro


def place(shapes, width, height):
    """Edge of a pin and the centre of its shape nearest that edge."""
    best = None
    for layer, x1, y1, x2, y2 in shapes:
        for edge, distance in (("north", height - y2), ("east", width - x2), ("south", y1), ("west", x1)):
            if best is None or distance < best[0]:
                best = (distance, edge, layer, (x1 + x2) / 2, (y1 + y2) / 2)
    distance, edge, layer, x, y = best
    if distance > 1e-6:
        edge = "inside"
    return edge, layer, x, y


def along(edge, x, y):
    return y if edge in ("east", "west") else x


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--macro", help="macro to read, when the LEF holds more than one")
    parser.add_argument("--buses", action="store_true", help="one line per bus and edge, with its span")
    parser.add_argument("--supplies", action="store_true", help="also list the supply pins and their shapes")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 2
    width, height = macro["size"]

    rows = []
    supplies = []
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            print(f"pin_map: {arguments.lef}: pin {name} has no shape", file=sys.stderr)
            return 2
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            supplies.append((name, pin["use"].lower(), ",".join(layers), len(pin["shapes"])))
            continue
        edge, layer, x, y = place(pin["shapes"], width, height)
        direction = (pin["direction"] or "unknown").lower()
        rows.append((name, direction, layer, edge, x, y))

    order = {edge: index for index, edge in enumerate(EDGES + ("inside",))}
    rows.sort(key=lambda row: (order[row[3]], along(row[3], row[4], row[5]), row[0]))

    print(f"# {macro['name']}: {width:.3f} x {height:.3f} um, {len(rows)} signal pins")
    if arguments.buses:
        buses = {}
        for name, direction, layer, edge, x, y in rows:
            match = BIT.match(name)
            base = match.group(1) if match else name
            entry = buses.setdefault((base, edge), {"direction": direction, "layers": set(), "positions": []})
            entry["layers"].add(layer)
            entry["positions"].append(along(edge, x, y))
        lines = sorted(buses.items(), key=lambda item: (order[item[0][1]], min(item[1]["positions"]), item[0][0]))
        print(f"{'edge':<7} {'pins':<20} {'dir':<7} {'bits':>5} {'layer':<6} {'from um':>9} {'to um':>9}")
        for (base, edge), entry in lines:
            print(f"{edge:<7} {base:<20} {entry['direction']:<7} {len(entry['positions']):>5} "
                  f"{','.join(sorted(entry['layers'])):<6} {min(entry['positions']):>9.3f} "
                  f"{max(entry['positions']):>9.3f}")
    else:
        print(f"{'edge':<7} {'pin':<22} {'dir':<7} {'layer':<6} {'x um':>9} {'y um':>9}")
        for name, direction, layer, edge, x, y in rows:
            print(f"{edge:<7} {name:<22} {direction:<7} {layer:<6} {x:>9.3f} {y:>9.3f}")
    if arguments.supplies:
        for name, use, layers, count in sorted(supplies):
            print(f"supply  {name:<22} {use:<7} {layers:<6} {count} shapes over the block")
    return 0


if __name__ == "__main__":
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    sys.exit(main())
