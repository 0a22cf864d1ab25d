#!/usr/bin/env python3
"""Print a file that a unified diff adds whole, optionally under a new module name."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("diff")
    parser.add_argument("path", help="the added file, such as rtl/bhs_hop_age.sv")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"), help="module name to replace")
    parser.add_argument("--header", default="", help="line to print first")
    args = parser.parse_args()

    text = sys.stdin.read() if args.diff == "-" else open(args.diff).read()
    marker = f"--- /dev/null\n+++ b/{args.path}\n"
    if marker not in text:
        sys.exit(f"patch_file: {args.path} is not added whole by {args.diff}")
    body = text.split(marker, 1)[1]
    lines = body.split("\n")
    if not lines[0].startswith("@@ -0,0 +1,"):
        sys.exit(f"patch_file: unexpected hunk header {lines[0]!r}")
    count = int(re.match(r"@@ -0,0 \+1,(\d+) @@", lines[0]).group(1))
    content = [line[1:] for line in lines[1:1 + count]]
    if len(content) != count or any(not line.startswith("+") for line in lines[1:1 + count]):
        sys.exit(f"patch_file: the hunk of {args.path} is cut short")
    output = "\n".join(content) + "\n"
    if args.rename:
        output, renamed = re.subn(rf"\bmodule {args.rename[0]}\b", f"module {args.rename[1]}", output)
        if renamed != 1:
            sys.exit(f"patch_file: module {args.rename[0]} not found once")
    if args.header:
        output = args.header + "\n" + output
    sys.stdout.write(output)


if __name__ == "__main__":
    main()
