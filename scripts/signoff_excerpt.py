#!/usr/bin/env python3
"""A short text excerpt of a sign-off report.json: its identity (name, verdict,
signoff version and, as the report holds no run stamp, the file's time), the
verdict line as the sign-off command prints it, and the main figures (those
held to the run record, else every figure). A missing key stops it."""

import json
import sys
from datetime import datetime, timezone
from pathlib import Path


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        sys.exit(f"signoff-excerpt: {where} has no key '{key}'")
    return mapping[key]


def main():
    path = Path(sys.argv[1])
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"signoff-excerpt: cannot read {path}: {error}")
    name, verdict, version = (need(report, key, path) for key in ("name", "verdict", "version"))
    checks, not_run, every = (need(report, key, path) for key in ("checks", "not_run", "figures"))
    written = datetime.fromtimestamp(path.stat().st_mtime, timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    print(f"{name} {verdict}, signoff {version}, report written {written}")

    status = {check: need(result, "status", f"{path} check {check}") for check, result in checks.items()}
    parts = [f"{sum(state == 'pass' for state in status.values())} passed"]
    for words, states in (("failed", ("fail", "error")), ("open", ("open",)), ("not applicable", ("n/a",))):
        named = [check for check, state in status.items() if state in states]
        if named:
            parts.append(f"{words}: {', '.join(named)}")
    if not_run:
        parts.append(f"not run: {', '.join(not_run)}")
    print(f"SIGNOFF {verdict} {name}{'' if verdict == 'PASS' else ' (not signed off)'}: {'; '.join(parts)}")

    figures = {}
    for check, result in checks.items():
        for figure, entry in need(result, "figures", f"{path} check {check}").items():
            where = f"{path} figure {figure}"
            figures[figure] = (need(entry, "value", where), need(entry, "recorded", where))
    main_figures = {figure: value for figure, (value, recorded) in figures.items() if recorded}
    for figure, value in sorted((main_figures or every).items()):
        print(f"  {figure} = {value:.6g}")


if __name__ == "__main__":
    main()
