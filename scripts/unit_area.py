#!/usr/bin/env python3
"""Cells, area and flops of register groups in a flat synthesized netlist.

Each register group is a list of name prefixes. A logic cell belongs to a
group when every register it drives, through logic alone, is in that group;
a cell whose cone reaches several groups is counted as shared. Clock gates
count with the group whose name they carry.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    area = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in area:
                    area[cell] = float(match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?output", line)
                if match and cell and pin:
                    outputs[cell].add(pin)
    return area, outputs


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\);\s*(.*)endmodule", text, re.S).group(1)
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                             body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2)
        instances.append((cell, name.lstrip("\\"), connections))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=PREFIX[,PREFIX...]")
    args = parser.parse_args()

    area, outputs = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    groups = []
    for item in args.group:
        label, prefixes = item.split("=", 1)
        groups.append((label, prefixes.split(",")))

    def group_of(name):
        for label, prefixes in groups:
            if any(name.startswith(prefix) for prefix in prefixes):
                return label
        return None

    driver = {}
    sequential = set()
    for index, (cell, name, connections) in enumerate(instances):
        if cell not in area:
            sys.exit(f"unit_area: no Liberty area for {cell} ({name})")
        if cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")) or cell.startswith("fake"):
            sequential.add(index)
        for pin, net in connections.items():
            if pin in outputs[cell]:
                driver[net] = index

    # walk each register's logic cone back to registers and ports
    owners = defaultdict(set)
    for index in sequential:
        cell, name, connections = instances[index]
        label = group_of(name) or "rest"
        stack = [net for pin, net in connections.items() if pin not in outputs[cell]]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or source in sequential or source in seen:
                continue
            seen.add(source)
            owners[source].add(label)
            source_cell, _, source_connections = instances[source]
            stack.extend(net for pin, net in source_connections.items() if pin not in outputs[source_cell])

    totals = defaultdict(lambda: [0, 0.0, 0])
    for index, (cell, name, _) in enumerate(instances):
        if index in sequential:
            label = group_of(name) or "rest"
            totals[label][0] += 1
            totals[label][1] += area[cell]
            if not cell.startswith(("ICG", "fake")):
                totals[label][2] += 1
            continue
        labels = owners.get(index, {"rest"})
        if len(labels) == 1:
            label = next(iter(labels))
        elif "rest" in labels:
            label = "shared with the rest"
        else:
            label = "shared: " + " ".join(sorted(labels))
        totals[label][0] += 1
        totals[label][1] += area[cell]

    print(f"{'group':48s} {'cells':>7s} {'area um2':>9s} {'flops':>6s}")
    for label in [label for label, _ in groups] + sorted(set(totals) - {label for label, _ in groups}):
        if label in totals:
            cells, cell_area, flops = totals[label]
            print(f"{label:48s} {cells:7d} {cell_area:9.1f} {flops:6d}")
    all_cells = sum(value[0] for value in totals.values())
    all_area = sum(value[1] for value in totals.values())
    print(f"{'total':48s} {all_cells:7d} {all_area:9.1f}")


if __name__ == "__main__":
    main()
