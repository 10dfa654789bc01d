#!/usr/bin/env python3
"""Where the detailed router's violations lie.

Reads one DRC report that detailed_route writes (-output_drc, one report a
pass with -drc_report_iter_step 1) and prints the markers by kind and layer,
the densest tiles of the die, and, given the macros' boxes, how many markers
lie on or beside a macro. It reports; it judges nothing. A line that it does
not know stops it, so that a changed report format is never read as fewer
markers.

    scripts/drc_map.py REPORT [--macros FILE] [--tile UM] [--margin UM]

FILE holds one macro a line: name x0 y0 x1 y1, in um.
"""

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:")
BOX = re.compile(
    r"^\s*bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)"
    r"\s*on Layer\s+(\S+)\s*$")
KNOWN = re.compile(r"^\s*(congestion information:.*|comment:.*)?$")


def read_report(path):
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = VIOLATION.match(line)
            if match:
                kind = match.group(1)
                continue
            if SOURCES.match(line):
                continue
            match = BOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"drc_map: {path}:{number}: a box before any violation type")
                x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if KNOWN.match(line):
                continue
            sys.exit(f"drc_map: {path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"drc_map: {path}: the last violation has no box")
    return markers


def read_macros(path):
    macros = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                sys.exit(f"drc_map: {path}:{number}: want name x0 y0 x1 y1")
            macros.append((fields[0], *(float(value) for value in fields[1:])))
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--macros")
    parser.add_argument("--tile", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=3.0)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    markers = read_report(args.report)
    print(f"{len(markers)} markers in {args.report}")
    if not markers:
        return

    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    layers = sorted({layer for _, layer, _, _ in markers}, key=lambda name: (len(name), name))
    kinds = sorted({kind for kind, _, _, _ in markers})
    print("\nBy kind and layer")
    print(f"  {'kind':<24}" + "".join(f"{layer:>8}" for layer in layers) + f"{'total':>9}")
    for kind in kinds:
        row = [by_kind[(kind, layer)] for layer in layers]
        print(f"  {kind:<24}" + "".join(f"{count:>8}" for count in row) + f"{sum(row):>9}")

    tiles = collections.Counter((int(x // args.tile), int(y // args.tile)) for _, _, x, y in markers)
    print(f"\nDensest {args.tile:g} um tiles (x0, y0 in um)")
    for (column, row), count in tiles.most_common(args.top):
        kinds_here = collections.Counter(
            kind for kind, _, x, y in markers
            if int(x // args.tile) == column and int(y // args.tile) == row)
        leading = ", ".join(f"{kind} {number}" for kind, number in kinds_here.most_common(3))
        print(f"  ({column * args.tile:6.1f}, {row * args.tile:6.1f})  {count:6d}  {leading}")

    if args.macros:
        macros = read_macros(args.macros)
        near = 0
        per_macro = collections.Counter()
        for _, _, x, y in markers:
            for name, x0, y0, x1, y1 in macros:
                if x0 - args.margin <= x <= x1 + args.margin and y0 - args.margin <= y <= y1 + args.margin:
                    near += 1
                    per_macro[name] += 1
                    break
        area = sum((x1 - x0 + 2 * args.margin) * (y1 - y0 + 2 * args.margin) for _, x0, y0, x1, y1 in macros)
        print(f"\nOn or within {args.margin:g} um of a macro: {near} of {len(markers)} markers "
              f"({100.0 * near / len(markers):.1f}%), over {area:.0f} um2")
        for name, count in per_macro.most_common(args.top):
            print(f"  {name:<40} {count:6d}")


if __name__ == "__main__":
    main()
