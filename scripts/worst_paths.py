#!/usr/bin/env python3
"""Worst setup and hold paths of whole sign-off runs, read from their timing reports."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
LABEL = re.compile(
    r"(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)"
    r"|(input|output) external delay|clock uncertainty|clock reconvergence pessimism"
    r"|library (setup|hold) time|(max|min)_delay|data (arrival|required) time|slack \((MET|VIOLATED)\))$")
POINT = re.compile(r"(\S+) \((\S+)\)$")
NUMBER = re.compile(r"-?\d+\.\d+$|\d+$")
ROUNDING_NS = 0.00005 + 1e-9


class ReportError(Exception):
    pass


class TimingPath:
    def __init__(self, start, line):
        self.start = start
        self.end = None
        self.kind = None
        self.line = line
        self.points = []
        self.arrival = False
        self.slack = None

    def finish(self, name):
        where = f"{name}:{self.line}"
        if self.end is None or self.kind is None or not self.arrival or self.slack is None:
            raise ReportError(f"{where}: path from {self.start} is incomplete")

        # data path from the launching pin to the endpoint pin
        first = None
        for index, (pin, cell) in enumerate(self.points):
            if pin == self.start or instance(pin, cell) == self.start:
                first = index
        if first is None:
            raise ReportError(f"{where}: startpoint {self.start} is not on its own path")
        last_pin, last_cell = self.points[-1]
        if last_pin != self.end and instance(last_pin, last_cell) != self.end:
            raise ReportError(f"{where}: path does not end at its endpoint {self.end}")

        self.start_pin = self.points[first][0]
        self.end_pin = last_pin
        self.cells = []
        for pin, cell in self.points[first + 1:-1]:
            name = instance(pin, cell)
            if name and name not in self.cells:
                self.cells.append(name)
        return self

    def through(self, prefixes):
        names = [self.start, self.end] + self.cells
        return [any(name.startswith(prefix) for name in names) for prefix in prefixes]


def instance(pin, cell):
    if cell in ("in", "out"):
        return None
    return pin.rsplit("/", 1)[0]


def read_text(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    if not text.strip():
        raise ReportError(f"{path}: empty")
    return text


def read_paths(path, kind):
    paths = []
    current = None
    header = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()

        # path header
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{where}: new path before the slack of the one at line {current.line}")
            current = TimingPath(line.split()[1], number)
            header = "start"
            continue
        if current is None:
            if stripped:
                raise ReportError(f"{where}: cannot parse outside a path: {stripped!r}")
            continue
        if line.startswith("Endpoint: "):
            current.end = line.split()[1]
            header = "end"
            continue
        if header and re.fullmatch(r"\(.*\)", stripped) and line[0] == " ":
            header = None
            continue
        header = None
        if line.startswith("Path Group: "):
            continue
        if line.startswith("Path Type: "):
            current.kind = stripped.split(": ", 1)[1]
            if current.kind != kind:
                raise ReportError(f"{where}: path type {current.kind} in a {kind} report")
            continue
        if not stripped or re.fullmatch(r"-+", stripped) or stripped.split()[:2] == ["Fanout", "Cap"]:
            continue

        # table rows: numbers, an optional edge, then a label or a pin and its cell
        tokens = stripped.split()
        count = 0
        while count < len(tokens) and NUMBER.match(tokens[count]):
            count += 1
        edge = count < len(tokens) and tokens[count] in ("^", "v")
        description = " ".join(tokens[count + edge:])
        if LABEL.match(description) and count in (1, 2):
            if description == "data arrival time" and not current.arrival:
                if not current.points:
                    raise ReportError(f"{where}: data arrival before any pin")
                current.arrival = True
            elif description.startswith("slack "):
                if not current.arrival:
                    raise ReportError(f"{where}: slack before the data arrival")
                current.slack = float(tokens[0])
                paths.append(current.finish(path))
                current = None
            continue
        match = POINT.match(description)
        if match and edge and count in (3, 5):
            if not current.arrival:
                current.points.append(match.groups())
            continue
        raise ReportError(f"{where}: cannot parse: {stripped!r}")

    if current is not None:
        raise ReportError(f"{path}: ends inside the path of line {current.line}")
    if not paths:
        raise ReportError(f"{path}: holds no path")
    return paths


def read_table(path):
    worst = {}
    slacks = []
    lines = read_text(path).splitlines()
    if lines[-1] != "end":
        raise ReportError(f"{path}: no end line, the table is cut short")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7 or fields[2] not in ("setup", "output setup"):
                    raise ValueError
                slacks.append((float(fields[4]), fields[6], fields[5]))
        except (ValueError, IndexError):
            raise ReportError(f"{path}:{number}: cannot parse: {line!r}")
    for kind in ("max", "min"):
        if kind not in worst:
            raise ReportError(f"{path}: no worst {kind} slack")
    return worst, slacks


def read_corner(folder, figures, mode, corner):
    directory = folder / "timing" / mode / corner
    setup = read_paths(directory / "setup.rpt", "max")
    hold = read_paths(directory / "hold.rpt", "min")
    worst, slacks = read_table(directory / "sta.tsv")
    result = {"setup": min(setup, key=lambda p: p.slack), "hold": min(hold, key=lambda p: p.slack)}

    # the worst path of each report must be the run's own worst slack
    for check, kind in (("setup", "max"), ("hold", "min")):
        figure = f"{check}_slack_{mode}_{corner}_ns"
        if figure not in figures:
            raise ReportError(f"{folder}/report.json: no figure {figure}")
        reported = result[check].slack
        if abs(reported - worst[kind]) > ROUNDING_NS or abs(reported - figures[figure]) > ROUNDING_NS:
            raise ReportError(
                f"{directory}: {check}.rpt worst {reported:.4f} ns, sta.tsv {worst[kind]:.6f} ns, "
                f"report.json {figures[figure]:.6f} ns: the reports disagree")
    return result, setup, slacks


def read_run(folder):
    if not folder.is_dir():
        raise ReportError(f"{folder}: no such folder")
    try:
        report = json.loads(read_text(folder / "report.json"))
        name, figures = report["name"], report["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise ReportError(f"{folder}/report.json: cannot parse ({error})")

    timing = folder / "timing"
    modes = sorted(p.name for p in timing.iterdir() if p.is_dir()) if timing.is_dir() else []
    if not modes:
        raise ReportError(f"{timing}: no modes")
    corners = {}
    for mode in modes:
        found = [p.name for p in (timing / mode).iterdir() if p.is_dir()]
        if not found:
            raise ReportError(f"{timing / mode}: no corners")
        corners[mode] = sorted(found, key=lambda c: (CORNERS.index(c) if c in CORNERS else len(CORNERS), c))
    return name, figures, corners


def picoseconds(slack):
    return f"{slack * 1000:+,.1f}"


def worst_table(folder):
    name, figures, corners = read_run(folder)
    rows = []
    for mode, names in corners.items():
        for corner in names:
            result, _, _ = read_corner(folder, figures, mode, corner)
            for check in ("setup", "hold"):
                path = result[check]
                rows.append((mode, corner, check, picoseconds(path.slack), str(len(path.cells)),
                             f"{path.start} -> {path.end}"))
    return [f"{name} ({folder})",
            *columns(("mode", "corner", "check", "slack (ps)", "depth", "startpoint -> endpoint"), rows), ""]


def rst_table(folder):
    name, figures, corners = read_run(folder)
    lines = [f"``{name}``, read from ``{folder}``:", "", ".. list-table::", "   :header-rows: 1", ""]
    for index, cell in enumerate(("Mode", "Corner", "Setup path", "Slack (ps)", "Hold path", "Slack (ps)")):
        lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    for mode, names in corners.items():
        for corner in names:
            result, _, _ = read_corner(folder, figures, mode, corner)
            cells = [mode, corner]
            for check in ("setup", "hold"):
                path = result[check]
                cells += [f"``{path.start}`` -> ``{path.end}``", picoseconds(path.slack)]
            for index, cell in enumerate(cells):
                lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines + [""]


def setup_list(folder, mode, corner, count, prefixes):
    name, figures, corners = read_run(folder)
    if corner not in corners.get(mode, []):
        raise ReportError(f"{folder}: no timing for {mode} at {corner}")
    _, setup, slacks = read_corner(folder, figures, mode, corner)
    reported = {(p.start_pin, p.end_pin): p for p in setup}

    # rank by the table, take depth and cells from the report where it holds the path
    rows = []
    missing = []
    for rank, (slack, start, end) in enumerate(sorted(slacks, key=lambda s: s[0])[:count], 1):
        path = reported.get((start, end))
        if path is not None and abs(path.slack - slack) > ROUNDING_NS:
            raise ReportError(f"{folder}: {start} -> {end} is {path.slack:.4f} ns in setup.rpt "
                              f"but {slack:.6f} ns in sta.tsv")
        if path is None:
            missing.append(rank)
            depth = "-"
            names = [start.rsplit("/", 1)[0], end.rsplit("/", 1)[0]]
            through = [any(n.startswith(prefix) for n in names) for prefix in prefixes]
        else:
            depth = str(len(path.cells))
            through = path.through(prefixes)
        rows.append((str(rank), picoseconds(slack), depth, *("yes" if t else "no" for t in through),
                     f"{start} -> {end}"))

    lines = [f"{name} ({folder}), {mode} at {corner}, {len(rows)} worst setup paths",
             *columns(("rank", "slack (ps)", "depth", *prefixes, "start pin -> end pin"), rows)]
    if missing:
        lines.append(f"Ranks {', '.join(map(str, missing))} are not in setup.rpt, so their depth is unknown "
                     f"and their through columns rest on the start and end names alone.")
    return lines + [""]


def columns(header, rows):
    widths = [max(len(row[i]) for row in [header, *rows]) for i in range(len(header))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header, *rows]]


def main():
    parser = argparse.ArgumentParser(
        description="Worst setup and hold paths of whole sign-off runs. Depth counts the cells "
                    "between the launching pin and the endpoint. Logic cells carry flat names, "
                    "so --through sees hierarchy only in registers, macros and kept instances.")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of whole sign-off runs")
    parser.add_argument("--rst", action="store_true", help="print the Worst paths section of a run record")
    parser.add_argument("--worst", type=int, metavar="N", help="list the N worst setup paths of one mode and corner")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--through", default="", help="comma-separated instance-name prefixes")
    arguments = parser.parse_args()
    prefixes = [p for p in arguments.through.split(",") if p]
    if arguments.worst is not None and arguments.worst < 1:
        parser.error("--worst needs a count of at least 1")

    # nothing is printed unless every folder reads cleanly
    lines = []
    try:
        for folder in arguments.folders:
            if arguments.worst is not None:
                lines += setup_list(folder, arguments.mode, arguments.corner, arguments.worst, prefixes)
            elif arguments.rst:
                lines += rst_table(folder)
            else:
                lines += worst_table(folder)
    except ReportError as error:
        print(f"worst_paths: {error}", file=sys.stderr)
        return 1
    if arguments.rst:
        lines = ["Worst paths", "-----------", "",
                 "Each table gives the worst setup and hold path of every mode and corner, as the",
                 "run's timing reports (``setup.rpt`` and ``hold.rpt``) list them.", ""] + lines
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
