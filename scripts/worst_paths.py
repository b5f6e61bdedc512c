#!/usr/bin/env python3
"""Worst setup and hold path of each mode from a sign-off run's timing reports."""

import argparse
import pathlib
import re
import sys

CHECKS = (("SS", "setup.rpt", "setup"), ("FF", "hold.rpt", "hold"))
MODES = ("func", "shift", "capture")


def worst_path(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint:)", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        found = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            sys.exit(f"{report}: a path without a slack line")
        paths.append((float(found.group(1)), block.rstrip()))
    if not paths:
        sys.exit(f"{report}: no paths")
    return min(paths, key=lambda path: path[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the run's timing folder, such as build/signoff/qde/timing")
    parser.add_argument("--label", required=True, help="the run, as the excerpt names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [
        f"Worst paths of {args.label}",
        "Written by scripts/worst_paths.py from the sign-off run's timing reports: in each mode,",
        "the path of least setup slack at SS and of least hold slack at FF. Times in ns.",
    ]
    for mode in MODES:
        for corner, name, kind in CHECKS:
            report = pathlib.Path(args.timing) / mode / corner / name
            if not report.is_file():
                sys.exit(f"missing {report}")
            slack, block = worst_path(report)
            print(f"{mode:8s} {corner} {kind:5s} worst slack {slack * 1000:8.1f} ps")
            lines += ["", f"=== {mode}, {corner}, {kind}", block]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
