#!/usr/bin/env python3
"""Keep the sign-off feed points in signoff/rrb.toml equal to the power grid step's.

The power grid step writes its feed points (the M9 straps under each bump) to
build/flow/power_sources.toml. This script copies them between the two marker
lines of the [power] table of the sign-off configuration (--write), or fails if
they differ (the default), so that a changed outline can't leave stale points.
"""
import argparse
import pathlib
import sys
import tomllib

BEGIN = "# feed points begin: written by scripts/power_sources.py from the power grid step"
END = "# feed points end"


def points_of(path):
    data = tomllib.loads(path.read_text())
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise ValueError(f"{path}: no [power.sources] table")
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise ValueError(f"{path}: no feed points for {net}")
    return sources


def render(sources):
    lines = [BEGIN]
    for net in sorted(sources):
        lines.append(f"sources.{net} = [")
        points = sources[net]
        for start in range(0, len(points), 4):
            row = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[start:start + 4])
            lines.append(f"    {row},")
        lines.append("]")
    lines.append(END)
    return lines


def split(text, path):
    lines = text.splitlines()
    try:
        first = lines.index(BEGIN)
        last = lines.index(END)
    except ValueError:
        raise ValueError(f"{path}: the feed point markers are missing")
    if last < first:
        raise ValueError(f"{path}: the feed point markers are out of order")
    return lines[:first], lines[first:last + 1], lines[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_points", type=pathlib.Path)
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    try:
        wanted = render(points_of(args.flow_points))
        head, block, tail = split(args.config.read_text(), args.config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1
    if args.write:
        args.config.write_text("\n".join(head + wanted + tail) + "\n")
        print(f"wrote {len(wanted) - 2} lines of feed points into {args.config}")
        return 0
    if block != wanted:
        print(f"FAIL  the feed points in {args.config} differ from {args.flow_points}; "
              f"run {sys.argv[0]} --write")
        return 1
    configured = points_of(args.config)
    print(f"feed points: {', '.join(f'{net} {len(configured[net])}' for net in sorted(configured))}, "
          f"equal to the power grid step's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
