#!/usr/bin/env python3
"""Prints the [power] sources of the top for its sign-off configuration.

The chip feeds the block from its upper supply mesh, whose M8 straps are
taken to cross the block every PITCH um and to join each of the top's M7
supply straps where they cross it. Each crossing is one feed point.
"""
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])


def strap_points(block, net_name, layer_name, pitch_um):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    y = pitch_um / 2
    while y * dbu < die.yMax():
        rows.append(y)
        y += pitch_um
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            if box.getDY() <= box.getDX():
                continue
            x = (box.xMin() + box.xMax()) / 2 / dbu
            for row in rows:
                if box.yMin() <= row * dbu <= box.yMax():
                    points.append((x, row))
    if not points:
        raise SystemExit(f"power_sources: {net_name} has no {layer_name} strap")
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    print(f"# Feed points where M8 straps of the chip every {args.pitch} um cross the top's")
    print(f"# {args.layer} straps, written by scripts/power_sources.py from the top's database.")
    for net_name in ("VDD", "VSS"):
        points = strap_points(block, net_name, args.layer, args.pitch)
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net_name} = [{text}]")


if __name__ == "__main__":
    main()
