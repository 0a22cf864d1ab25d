#!/usr/bin/env python3
"""Write a revision's patch from the base files and an edited copy.

The whole patch is built in memory and written to its file in one step, so an
interrupted run leaves the old patch in place and no partial or temporary file.
"""

import argparse
import os
import subprocess
import sys


def file_diff(base, edited, name):
    old = os.path.join(base, name)
    new = os.path.join(edited, name)
    if not os.path.exists(new):
        sys.exit(f"revision_diff: {new} is missing")
    label_old = "/dev/null" if not os.path.exists(old) else f"a/{name}"
    result = subprocess.run(
        ["diff", "-u", "--label", label_old, "--label", f"b/{name}",
         old if os.path.exists(old) else "/dev/null", new],
        capture_output=True, text=True)
    if result.returncode not in (0, 1):
        sys.exit(f"revision_diff: diff failed on {name}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder that holds the base files (the checkout)")
    parser.add_argument("--edited", required=True, help="folder that holds the edited copies")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+", help="files relative to both folders, such as rtl/bhs_hop_age.sv")
    args = parser.parse_args()

    text = "".join(file_diff(args.base, args.edited, name) for name in sorted(args.names))
    if not text:
        sys.exit(f"revision_diff: no change in {' '.join(args.names)}, {args.out} not written")
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
