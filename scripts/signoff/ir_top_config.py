#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def load(path, seen):
    path = (ROOT / path).resolve()
    if path in seen:
        raise SystemExit(f"ir_top_config: {path} includes itself")
    seen.add(path)
    with open(path, "rb") as stream:
        tables = [tomllib.load(stream)]
    included = tables[0].get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables += load(name, seen)
    return tables


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: ir_top_config.py CONFIGURATION")
    try:
        tables = load(sys.argv[1], set())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"ir_top_config: {error}")

    limits = [table["limits"]["ir_drop_pct"] for table in tables
              if "ir_drop_pct" in table.get("limits", {})]
    if not limits:
        raise SystemExit(f"ir_top_config: {sys.argv[1]} and its includes set no ir_drop_pct")
    # A configuration can only tighten an included limit.
    print(f"limit {min(limits)}")

    sources = [table["power"]["sources"] for table in tables if "sources" in table.get("power", {})]
    if len(sources) != 1:
        raise SystemExit(f"ir_top_config: {sys.argv[1]} needs exactly one [power] sources table")
    for net in ("VDD", "VSS"):
        points = sources[0].get(net)
        if not points:
            raise SystemExit(f"ir_top_config: no [power] sources for {net} in {sys.argv[1]}")
        for point in points:
            if (len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                raise SystemExit(f"ir_top_config: {net} source {point} is not [layer, x, y]")
            print(f"source {net} {point[0]} {point[1]} {point[2]}")


if __name__ == "__main__":
    main()
