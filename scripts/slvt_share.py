#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level and of the die."""

import argparse
import gzip
import re
import sys
from collections import Counter

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def physical_masters(lefs):
    """Taps, fill and decap cells: no logic, so they stay out of the count."""
    masters = set()
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    if " ".join(words[1:]).rstrip(" ;").startswith(PHYSICAL_CLASSES):
                        masters.add(name)
                    name = None
    return masters


def masters_of(path):
    """Master of every instance in a DEF's COMPONENTS or a structural netlist."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if path.endswith((".def", ".def.gz")):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M)
    if not re.search(r"^\s*module\s", text, flags=re.M):
        raise ValueError(f"{path} holds no module")
    text = re.sub(r"//[^\n]*", "", text)
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", text, flags=re.M)
    return [master for master in found if master != "module"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' classes")
    parser.add_argument("--level", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--die", help="module of the die, whose blocks are counted by their own level")
    parser.add_argument("--limit", type=float, default=35.0)
    arguments = parser.parse_args()

    def verdict(text, passed):
        print(f"slvt-share: {text} {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    try:
        physical = physical_masters(arguments.lef)
        if not physical:
            raise ValueError("the LEF files name no tap or fill cells")
        counts = {}
        blocks = {}
        files = {}
        for entry in arguments.level:
            module, path = entry.split("=", 1)
            files[module] = path
            cells = Counter()
            others = Counter()
            for master in masters_of(path):
                match = VT.search(master)
                if master in physical:
                    continue
                if match:
                    cells[match.group(1)] += 1
                else:
                    others[master] += 1
            if not cells:
                raise ValueError(f"{path} holds no standard cell")
            counts[module] = cells
            blocks[module] = others
    except (OSError, ValueError) as error:
        return verdict(f"cannot count cells: {error}", False)

    if arguments.die:
        if arguments.die not in counts:
            return verdict(f"no level {arguments.die} for the die", False)
        die = Counter(counts[arguments.die])
        for block, copies in blocks[arguments.die].items():
            if block in counts:
                for vt, number in counts[block].items():
                    die[vt] += copies * number
        counts["die"] = die

    failed = []
    shares = []
    for name, cells in counts.items():
        total = sum(cells.values())
        share = 100.0 * cells["SL"] / total
        source = f" ({files[name]})" if name in files else ""
        print(f"{name}{source}: {total} standard cells, LVT {cells['L']}, RVT {cells['R']}, SLVT {cells['SL']} ({share:.1f}%)")
        shares.append(f"{name} {share:.1f}%")
        if share > arguments.limit:
            failed.append(name)
    return verdict(f"SLVT share {', '.join(shares)} (limit {arguments.limit:g}%)", not failed)


if __name__ == "__main__":
    sys.exit(main())
