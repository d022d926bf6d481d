#!/usr/bin/env python3
"""Prints the [power] sources of the top for its sign-off configuration.

The chip feeds the block from its upper supply mesh, whose M8 straps are
taken to cross the block every PITCH um and to join each of the top's M7
supply straps where they cross it. Sign-off's solver has nodes on an M7
strap only at its vias, and drops a feed point that holds none without a
word (on the fourth routed top most VDD points, which read 40% of drop). So
each crossing's point moves along the strap to its nearest V6 via, at most
REACH um away (half the 5.4 um pitch of the M6 straps and pins below). That
leaves out at most REACH um of M7 between the crossing and the via.
"""
import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])


def strap_points(block, net_name, layer_name, pitch_um, reach_um):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"power_sources: no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    rows = []
    y = pitch_um / 2
    while y * dbu < die.yMax():
        rows.append(round(y * dbu))
        y += pitch_um
    reach = reach_um * dbu
    straps = []
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                if via.getTopLayer().getName() == layer_name:
                    x = (box.xMin() + box.xMax()) // 2
                    vias.setdefault(x, []).append((box.yMin() + box.yMax()) // 2)
            elif box.getTechLayer().getName() == layer_name and box.getDY() > box.getDX():
                straps.append(box)
    if not straps:
        raise SystemExit(f"power_sources: {net_name} has no {layer_name} strap")
    points = []
    crossings = 0
    for box in straps:
        x = (box.xMin() + box.xMax()) // 2
        for row in rows:
            if not box.yMin() <= row <= box.yMax():
                continue
            crossings += 1
            near = [y for y in vias.get(x, []) if abs(y - row) <= reach and box.yMin() <= y <= box.yMax()]
            if near:
                points.append((x / dbu, min(near, key=lambda y: abs(y - row)) / dbu))
    if not points:
        raise SystemExit(f"power_sources: no {layer_name} strap of {net_name} has a via near an M8 strap")
    return sorted(set(points)), crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--reach", type=float, default=2.7)
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    found = {net_name: strap_points(block, net_name, args.layer, args.pitch, args.reach)
             for net_name in ("VDD", "VSS")}
    print(f"# Feed points where M8 straps of the chip every {args.pitch} um cross the top's {args.layer}")
    print(f"# straps, each on the strap's nearest V6 via within {args.reach} um ("
          + ", ".join(f"{net_name} {len(points)} of {crossings} crossings" for net_name, (points, crossings) in found.items())
          + "),")
    print("# written by scripts/power_sources.py from the top's database.")
    for net_name, (points, _) in found.items():
        text = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net_name} = [{text}]")


if __name__ == "__main__":
    main()
