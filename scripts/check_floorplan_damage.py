#!/usr/bin/env python3
"""Write damaged copies of a placed hopper DEF, each named after the check of
scripts/check_floorplan.tcl that must refuse it: a group table turned to face
the core edge, a scan output pin moved to the north edge, a pin moved by one
track along its edge, a scan chain cut at one flop, and one spare gate
removed."""
import re
import sys
from pathlib import Path


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    folder.mkdir(parents=True, exist_ok=True)

    # the group table in R0, its pins against the west core edge
    turned, count = re.subn(r"(fakeram_256x128 \+ \w+ \( \d+ \d+ \)) FN ;", r"\1 N ;", text)
    assert count == 1, "no group table in FN orientation"
    (folder / "macro_orientation.def").write_text(turned)

    # scan_out[0] on the north edge
    die_top = int(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1))
    moved, count = re.subn(
        r"(- scan_out\[0\] .*?\+ PLACED \( )\d+ \d+( \) )\w+ ;",
        lambda m: f"{m.group(1)}60000 {die_top - 12}{m.group(2)}N ;",
        text, count=1, flags=re.S)
    assert count == 1, "no placed scan_out[0]"
    (folder / "pin_sides.def").write_text(moved)

    # bc_valid one M5 track (48 nm) east along the north edge
    shifted, count = re.subn(
        r"(- bc_valid .*?\+ PLACED \( )(\d+)( \d+ \) )",
        lambda m: f"{m.group(1)}{int(m.group(2)) + 48}{m.group(3)}",
        text, count=1, flags=re.S)
    assert count == 1, "no placed bc_valid"
    (folder / "frozen_pins.def").write_text(shifted)

    # one flop's SI taken off its net
    cut, count = re.subn(r" \( [^ ]+ SI \)", "", text, count=1)
    assert count == 1, "no SI connection"
    (folder / "scan_chains.def").write_text(cut)

    # the first spare gate gone from the components and from its nets
    gate = re.search(r"^ *- (spare_\w+_\d+) (?!SDF|TIE)\w+ \+.*\n", text, flags=re.M)
    assert gate, "no spare gate"
    removed = text[:gate.start()] + text[gate.end():]
    removed, count = re.subn(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;",
                             removed, count=1, flags=re.M)
    assert count == 1, "no COMPONENTS count"
    removed, count = re.subn(rf"[ \t]*\( {re.escape(gate.group(1))} \w+ \)", "", removed)
    assert count > 0, f"{gate.group(1)} is on no net"
    (folder / "spares.def").write_text(removed)


if __name__ == "__main__":
    main()
