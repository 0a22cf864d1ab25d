#!/usr/bin/env python3
"""Power grid, macros and taps of two revisions' final DEFs compared."""
import argparse
import re
import sys

NAME = "frozen-grid"


def fail(message):
    print(f"{NAME}: {message} FAIL")
    sys.exit(1)


def statements(lines):
    """Joins a DEF section's lines into statements that end with ';'."""
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    if statement:
        raise ValueError("a statement has no closing ';'")


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    sections = {}
    current = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if current is None and words[0] in ("COMPONENTS", "SPECIALNETS", "PINS"):
            current = words[0]
            sections[current] = []
            continue
        if current and words[:2] == ["END", current]:
            current = None
            continue
        if current:
            sections[current].append(line)
    for section in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    die = [line for line in text if line.startswith("DIEAREA")]
    if len(die) != 1:
        fail(f"{path} has no single DIEAREA")

    frozen = {}
    try:
        for statement in statements(sections["COMPONENTS"]):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                if re.match(r"- \S+ \S+", statement) and "UNPLACED" in statement:
                    continue
                raise ValueError(f"component not understood: {statement[:80]}")
            name, master, x, y, orient = match.groups()
            if master.startswith("TAPCELL") or master.startswith("fake"):
                kind = "tap" if master.startswith("TAPCELL") else "macro"
                frozen[name] = (kind, master, int(x), int(y), orient)
        grid = {}
        for statement in statements(sections["SPECIALNETS"]):
            match = re.match(r"- (\S+)", statement)
            if not match:
                raise ValueError(f"special net not understood: {statement[:80]}")
            grid[match.group(1)] = statement
        supply_pins = {}
        for statement in statements(sections["PINS"]):
            match = re.match(r"- (\S+) .*\+ SPECIAL", statement)
            if match:
                supply_pins[match.group(1)] = statement
    except ValueError as error:
        fail(f"{path}: {error}")
    return die[0], frozen, grid, supply_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base revision")
    parser.add_argument("revision", help="final DEF of the other revision")
    args = parser.parse_args()

    base = read_def(args.base)
    other = read_def(args.revision)
    differences = []
    if base[0] != other[0]:
        differences.append(f"outline {base[0]} against {other[0]}")
    for name in sorted(set(base[1]) | set(other[1])):
        if name not in other[1]:
            differences.append(f"{base[1][name][0]} {name} is missing")
        elif name not in base[1]:
            differences.append(f"{other[1][name][0]} {name} is added")
        elif base[1][name] != other[1][name]:
            differences.append(f"{base[1][name][0]} {name} at {base[1][name][1:]} against {other[1][name][1:]}")
    for label, index in (("special net", 2), ("supply pin", 3)):
        for name in sorted(set(base[index]) | set(other[index])):
            if base[index].get(name) != other[index].get(name):
                differences.append(f"{label} {name} differs")
    for line in differences[:40]:
        print(f"{NAME}  {line}")

    macros = sum(1 for item in base[1].values() if item[0] == "macro")
    taps = sum(1 for item in base[1].values() if item[0] == "tap")
    if macros == 0 or taps == 0 or not base[2]:
        fail(f"{args.base} holds {macros} macros, {taps} taps and {len(base[2])} special nets")
    summary = f"{macros} macros, {taps} taps, special nets {', '.join(sorted(base[2]))}"
    if differences:
        fail(f"{len(differences)} differences in {summary}, {args.base} against {args.revision}")
    print(f"{NAME}: {summary} the same in {args.base} and {args.revision} PASS")


if __name__ == "__main__":
    main()
