#!/usr/bin/env python3
"""Print the port and clock figures of doc/integration.rst from the flat timing of the views.

Reads the flat-side figure files that `make check-views` writes (build/views/check/flat_ss.txt
and flat_ff.txt; a flat_tt.txt is read where present) and prints, per corner, each clock's
insertion delay, each input interface's setup and hold and each output interface's
clock-to-output, the worst over the interface's ports and both edges. It also prints how far
the block's own derates and the clock ports' drivers move them. Every timed port of each
interface must have figures; a missing file, an unparsed line or an empty interface fails.
"""
import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")

INPUTS = (
    ("bin_*", re.compile(r"bin_")),
    ("AHB inputs", re.compile(r"(hsel|haddr|htrans|hwrite|hsize|hwdata|hready)(\[|$)")),
    ("hresetn", re.compile(r"hresetn$")),
    ("scan_in[14:0]", re.compile(r"scan_in\[([0-9]|1[0-4])\]$")),
    ("scan_in[15]", re.compile(r"scan_in\[15\]$")),
)
OUTPUTS = (
    ("llr_*", re.compile(r"llr_")),
    ("hreadyout, hresp, hrdata", re.compile(r"(hreadyout|hresp|hrdata)(\[|$)")),
    ("scan_out[14:0]", re.compile(r"scan_out\[([0-9]|1[0-4])\]$")),
    ("scan_out[15]", re.compile(r"scan_out\[15\]$")),
)


def fail(message):
    sys.exit(f"integration_tables: FAIL, {message}")


def read_figures(path):
    figures = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] in ("load", "port"):
            continue
        if fields[0] != "figure" or len(fields) != 6:
            fail(f"{path}:{number}: unparsed line '{line}'")
        _, name, check, edge, clock, value = fields
        figures.append((name, check, edge, clock, float(value)))
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def pick(figures, pattern, check):
    values = [value for name, kind, _, _, value in figures if kind == check and pattern.match(name)]
    if not values:
        fail(f"no {check} figure for ports matching {pattern.pattern}")
    return values


def main():
    folder = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "build/views/check")
    corners = {}
    for corner in CORNERS:
        path = folder / f"flat_{corner}.txt"
        if path.is_file():
            corners[corner] = read_figures(path)
        elif corner != "tt":
            fail(f"{path} is missing")

    print("insertion delay from the clock pin, rising edge, ps (earliest, latest)")
    for clock in ("clk", "hclk"):
        row = []
        for corner, figures in corners.items():
            earliest = [v for n, k, e, _, v in figures if n == clock and k == "insertion_min" and e == "rise"]
            latest = [v for n, k, e, _, v in figures if n == clock and k == "insertion_max" and e == "rise"]
            driver = [v for n, k, e, _, v in figures if n == clock and k == "insertion_max_driver" and e == "rise"]
            if not earliest or not latest:
                fail(f"no insertion delay of {clock} at {corner}")
            extra = f" (+{driver[0] - latest[0]:.1f} with the port driver)" if driver else ""
            row.append(f"{corner.upper()} {earliest[0]:.1f} {latest[0]:.1f}{extra}")
        print(f"  {clock:8s} " + "; ".join(row))

    print("input requirements at the pin, ps (setup, hold; worst of the interface)")
    for label, pattern in INPUTS:
        row = []
        for corner, figures in corners.items():
            setup = max(pick(figures, pattern, "setup"))
            hold = max(pick(figures, pattern, "hold"))
            row.append(f"{corner.upper()} {setup:.1f} {hold:.1f}")
        print(f"  {label:26s} " + "; ".join(row))

    print("clock-to-output, ps (latest, earliest)")
    for label, pattern in OUTPUTS:
        row = []
        for corner, figures in corners.items():
            latest = max(pick(figures, pattern, "output_max"))
            earliest = min(pick(figures, pattern, "output_min"))
            row.append(f"{corner.upper()} {latest:.1f} {earliest:.1f}")
        print(f"  {label:26s} " + "; ".join(row))

    print("growth with the block's own derates, ps (largest over the ports)")
    for corner, figures in corners.items():
        plain = {(n, k, e, c): v for n, k, e, c, v in figures}
        growth = {}
        for (name, kind, edge, clock), value in plain.items():
            if not kind.endswith("_ocv"):
                continue
            base = plain.get((name, kind[: -len("_ocv")], edge, clock))
            if base is None:
                continue
            key = kind[: -len("_ocv")]
            delta = value - base if key != "output_min" else base - value
            growth[key] = max(growth.get(key, delta), delta)
        if not growth:
            fail(f"no derated figures at {corner}")
        print(f"  {corner.upper()} " + ", ".join(f"{k} {v:.1f}" for k, v in sorted(growth.items())))


if __name__ == "__main__":
    main()
