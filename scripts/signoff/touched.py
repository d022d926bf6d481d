#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

ROOT = Path(__file__).resolve().parent.parent.parent
LEVELS = ("drp_slice", "drp_switch", "civet_drp")
TOUCHED_LIMIT = 4.0

A0_VARIANT = {"drp_slice": "a0", "drp_switch": "a0", "civet_drp": "a0"}

PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)")


class Failed(Exception):
    pass


def database(path, level):
    if not path.is_file():
        raise Failed(f"database {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None or block.getName() != level:
        raise Failed(f"{path} holds no {level}")
    return block


# INSTANCES
def instances(block):
    """{name: (master, x, y, orientation)} without fillers and taps."""
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        found[inst.getName()] = (master.getName(), *inst.getLocation(), inst.getOrient())
    return found


def changes(start, final):
    was, now = instances(start), instances(final)
    added = sorted(now.keys() - was.keys())
    removed = sorted(was.keys() - now.keys())
    kept = was.keys() & now.keys()
    resized = sorted(name for name in kept if was[name][0] != now[name][0])
    moved = sorted(name for name in kept if was[name][0] == now[name][0] and was[name] != now[name])
    return len(was), {"added": added, "resized": resized, "moved": moved, "removed": removed}


# FROZEN OBJECTS
def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def supply_wiring(block):
    wiring = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes.add(("via", via.getName() if via else "", *box.getViaXY()))
                else:
                    shapes.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        wiring[net.getName()] = shapes
    return wiring


def clock_nets(block, ports):
    """Nets from the clock ports through buffers, inverters and clock gates."""
    pending = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName() in ports and bterm.getNet()]
    nets = {}
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not CLOCK_CELL.match(inst.getMaster().getName()):
                continue
            pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return nets


def wire_shapes(net):
    shapes = set()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.add(("via", via.getName() if via else "", *shape.getViaXY()))
            else:
                shapes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def clock_tree(block, ports):
    """{net: (its pins with their masters and places, its wire shapes)}"""
    tree = {}
    for name, net in clock_nets(block, ports).items():
        pins = set()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins.add((inst.getName(), iterm.getMTerm().getName(), inst.getMaster().getName(), *inst.getLocation()))
        tree[name] = (pins, wire_shapes(net))
    return tree


def differences(was, now):
    return sorted(name for name in was.keys() | now.keys() if was.get(name) != now.get(name))


def listing(names, count=3):
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="instances that the B0 ECO touched, and what it must keep")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--start", help="A0 database")
    parser.add_argument("--final", help="B0 database")
    args = parser.parse_args()

    results = ROOT / "build" / args.level / "results" / "asap7" / args.level
    start_path = Path(args.start or results / A0_VARIANT[args.level] / "6_final.odb")
    final_path = Path(args.final or results / "b0" / "6_final.odb")
    try:
        design = json.loads((ROOT / "designs" / f"{args.level}.json").read_text())
        ports = {clock["port"] for clock in design.get("clocks", [])}
        if not ports:
            raise Failed(f"designs/{args.level}.json names no clock port")
        start = database(start_path, args.level)
        final = database(final_path, args.level)

        total, changed = changes(start, final)
        if not total:
            raise Failed(f"{start_path} holds no instance")
        touched = sum(len(names) for names in changed.values())
        share = 100.0 * touched / total
        print(f"instances of {args.level} in {start_path}, fillers and taps aside: {total}")
        for kind, names in changed.items():
            print(f"  {kind:8} {len(names):6}  {listing(names)}".rstrip())

        # A removed instance counts as touched too, since its neighbours' wiring
        # changes as much as for a moved one.
        failures = []
        print(f"touched {touched} of {total} ({share:.2f}%, at most {TOUCHED_LIMIT:.0f}%)")
        if share > TOUCHED_LIMIT:
            failures.append(f"{share:.2f}% of the instances touched")

        kept = {"macros": (macros(start), macros(final)),
                "supply nets": (supply_wiring(start), supply_wiring(final)),
                "clock nets": (clock_tree(start, ports), clock_tree(final, ports))}
        for what, (was, now) in kept.items():
            if not was:
                raise Failed(f"{start_path} holds no {what}")
            names = differences(was, now)
            print(f"{what:12} {len(was):5}  {'changed: ' + listing(names) if names else 'unchanged'}")
            if names:
                failures.append(f"{len(names)} of the {what} changed")
    except Failed as error:
        print(f"TOUCHED FAIL: {args.level}: {error}")
        return 1
    if failures:
        print(f"TOUCHED FAIL: {args.level}: {', '.join(failures)}")
        return 1
    print(f"TOUCHED PASS: {args.level}")
    return 0


sys.exit(main())
