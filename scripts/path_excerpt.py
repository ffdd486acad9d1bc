#!/usr/bin/env python3
"""Print the worst setup and hold paths of a sign-off run, per mode and corner."""
import pathlib
import re
import sys

PATH_COUNT = 3


def worst_paths(report):
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(None, 1)[1]
        elif line.startswith("Endpoint:"):
            end = line.split(None, 1)[1]
        else:
            match = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match and start and end:
                paths.append((float(match.group(1)) * 1000.0, start, end))
                start = end = None
    if not paths:
        sys.exit(f"path_excerpt: no path in {report}")
    return sorted(paths)[:PATH_COUNT]


def main():
    timing = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/dmap/timing")
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"path_excerpt: {report} is missing")
                print(f"{mode} {corner} {check}")
                for slack, start, end in worst_paths(report):
                    print(f"  {slack:8.1f} ps  {start}  ->  {end}")


if __name__ == "__main__":
    main()
