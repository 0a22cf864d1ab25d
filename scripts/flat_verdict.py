"""One verdict for flat timing from the log of its sessions, one a corner."""
import argparse
import re
import sys

CORNER_LINE = re.compile(r"^flat-timing  (\S+): (.*) (PASS|FAIL)$")
FIGURES = re.compile(r"^worst setup (\S+) ps \((\w+)\), worst hold (\S+) ps \((\w+)\), (\d+) loaded nets without parasitics$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("corners", nargs="+")
    args = parser.parse_args()

    results = {}
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = CORNER_LINE.match(line.rstrip("\n"))
            if match:
                results[match.group(1)] = (match.group(2), match.group(3))

    problems = []
    worst = {"setup": (float("inf"), ""), "hold": (float("inf"), "")}
    unannotated = 0
    for corner in args.corners:
        if corner not in results:
            problems.append(f"{corner} gave no result")
            continue
        text, verdict = results[corner]
        figures = FIGURES.match(text)
        if not figures:
            problems.append(f"{corner}: {text}")
            continue
        for kind, slack, mode in (("setup", figures.group(1), figures.group(2)),
                                  ("hold", figures.group(3), figures.group(4))):
            if float(slack) < worst[kind][0]:
                worst[kind] = (float(slack), f"{mode} {corner}")
        unannotated += int(figures.group(5))
        if verdict != "PASS":
            problems.append(f"{corner} failed")

    summary = "; ".join(problems)
    if worst["setup"][1]:
        figures = (f"worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
                   f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}), "
                   f"{unannotated} loaded nets without parasitics")
        summary = f"{figures}; {summary}" if summary else figures
    print(f"flat-timing: {summary} {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
