#!/usr/bin/env python3
"""Compare two abstract LEFs of a block, as two revisions must keep them: the
same macros with the same outline (SIZE, ORIGIN, CLASS, FOREIGN) and the same
pins, each with the same direction, use and port shapes (layer and geometry,
exactly). Obstructions may differ. One line a difference, then the verdict."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

NAME = "abstracts-compare"
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")


class Unreadable(Exception):
    pass


def number(word):
    """A number in one spelling (116.640 and 116.64 alike), any other word as it is."""
    try:
        return format(Decimal(word).normalize(), "f")
    except InvalidOperation:
        return word


class Tokens:
    def __init__(self, path):
        self.words = []
        for line in Path(path).read_text().splitlines():
            self.words += line.split("#", 1)[0].replace(";", " ; ").split()
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable("the file ends inside a statement or block")
        self.at += 1
        return self.words[self.at - 1]

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        if not words:
            raise Unreadable(f"an empty statement at word {self.at}")
        return words

    def end(self, name):
        if self.next() != "END" or self.next() != name:
            raise Unreadable(f"no END {name} where it closes")


def read_geometry(tokens):
    """Shapes of a PORT or OBS up to its END, each as 'LAYER SHAPE NUMBERS'."""
    shapes, layer = [], None
    while tokens.peek() != "END":
        words = tokens.statement()
        if words[0] == "LAYER":
            layer = " ".join(words[1:])
        elif words[0] != "CLASS":
            if layer is None and words[0] != "VIA":
                raise Unreadable(f"a {words[0]} before any LAYER")
            shapes.append(" ".join([layer or "-"] + [number(word) for word in words]))
    tokens.next()
    return tuple(sorted(shapes))


def read_pin(tokens, name):
    pin = {"DIRECTION": "(none)", "USE": "SIGNAL", "ports": []}
    while not (tokens.peek() == "END" and tokens.words[tokens.at + 1:tokens.at + 2] == [name]):
        if tokens.peek() == "PORT":
            tokens.next()
            pin["ports"].append(read_geometry(tokens))
            continue
        words = tokens.statement()
        if words[0] in ("DIRECTION", "USE"):
            pin[words[0]] = " ".join(words[1:])
    tokens.end(name)
    pin["ports"].sort()
    return pin


def read_macro(tokens, name):
    macro = {"ORIGIN": "0 0", "pins": {}}
    while not (tokens.peek() == "END" and tokens.words[tokens.at + 1:tokens.at + 2] == [name]):
        word = tokens.peek()
        if word == "PIN":
            tokens.next()
            pin = tokens.next()
            if pin in macro["pins"]:
                raise Unreadable(f"macro {name} has pin {pin} twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word in ("OBS", "DENSITY"):
            tokens.next()
            read_geometry(tokens)
        else:
            words = tokens.statement()
            if words[0] in OUTLINE:
                macro[words[0]] = " ".join(number(word) for word in words[1:])
    tokens.end(name)
    if "SIZE" not in macro:
        raise Unreadable(f"macro {name} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"macro {name} has no PIN")
    return macro


def read_lef(path):
    tokens, macros = Tokens(path), {}
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.peek() != "END":
                tokens.statement()
            tokens.end(word)
        elif word == "END":
            tokens.next()
        else:
            tokens.at -= 1
            tokens.statement()
    if not macros:
        raise Unreadable("no MACRO")
    return macros


def some(shapes, shown=3):
    more = f" and {len(shapes) - shown} more" if len(shapes) > shown else ""
    return "; ".join(shapes[:shown]) + more


def compare(first, second, names):
    a, b = names
    for name in sorted(first.keys() | second.keys()):
        if name not in second or name not in first:
            yield f"macro {name}: only in {a if name in first else b}"
            continue
        one, two = first[name], second[name]
        for key in OUTLINE:
            if one.get(key) != two.get(key):
                yield f"{name}: {key} {one.get(key, '(none)')} in {a}, {two.get(key, '(none)')} in {b}"
        for pin in sorted(one["pins"].keys() | two["pins"].keys()):
            if pin not in two["pins"] or pin not in one["pins"]:
                yield f"{name} pin {pin}: only in {a if pin in one['pins'] else b}"
                continue
            p, q = one["pins"][pin], two["pins"][pin]
            for key in ("DIRECTION", "USE"):
                if p[key] != q[key]:
                    yield f"{name} pin {pin}: {key} {p[key]} in {a}, {q[key]} in {b}"
            if p["ports"] != q["ports"]:
                mine = Counter(shape for port in p["ports"] for shape in port)
                theirs = Counter(shape for port in q["ports"] for shape in port)
                only_a, only_b = sorted((mine - theirs).elements()), sorted((theirs - mine).elements())
                if only_a or only_b:
                    yield (f"{name} pin {pin}: port shapes differ, {a} has {some(only_a) or 'none other'}, "
                           f"{b} has {some(only_b) or 'none other'}")
                else:
                    yield f"{name} pin {pin}: the same shapes in other ports ({len(p['ports'])} in {a}, {len(q['ports'])} in {b})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="abstract LEF, e.g. the base revision's")
    parser.add_argument("second", help="abstract LEF that must match it, e.g. the aging revision's")
    parser.add_argument("--names", default="base,other", help="words for the two files in the output")
    arguments = parser.parse_args()
    names = arguments.names.split(",", 1)

    def verdict(text, passed):
        print(f"{NAME}: {text} {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    lefs = []
    for path in (arguments.first, arguments.second):
        try:
            lefs.append(read_lef(path))
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            return verdict(f"cannot read {path}: {error}", False)
    differences = list(compare(*lefs, names))
    for line in differences:
        print(f"{NAME}  {line}")
    macros = ", ".join(f"{name} ({len(macro['pins'])} pins)" for name, macro in sorted(lefs[0].items()))
    files = f"{names[0]} {arguments.first} against {names[1]} {arguments.second}"
    if differences:
        count = len(differences)
        return verdict(f"{macros}: {count} difference{'s' * (count != 1)}, {files}", False)
    return verdict(f"{macros}: same outline and pins, {files}", True)


if __name__ == "__main__":
    sys.exit(main())
