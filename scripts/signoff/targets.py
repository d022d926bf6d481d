#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
from layouts import LEVELS, PARTITIONS, REVISIONS, final_layout, final_netlists  # noqa: E402

SLVT_SHARE_LIMIT = 35.0
HOLD_AREA_LIMIT = 10.0
UTILIZATION = {"drp_slice": 52.0, "drp_switch": 46.0}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 12.0
# Cells that a plain channel may hold besides its boundary registers: repeaters, clock buffers and
# inverters, taps, fill and decaps.
CHANNEL_CELLS = ("BUF", "INV", "CKINV", "HB", "TAPCELL", "FILLER", "DECAP")
CHANNEL_LISTED = 10
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
CHAIN_LIMIT = 300

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"(^|/)(hold\d+|eco_hold_\d+|eco_hold_b0_\d+_\d+)$")
DELAY_CELL = re.compile(r"^HB\d")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


class Failed(Exception):
    pass


class Report:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.failures = []

    def figure(self, name, measured, limit, passed, detail=""):
        self.rows.append((name, measured, limit, "ok" if passed else "FAIL", detail))
        if not passed:
            self.failures.append(name)

    def show(self):
        print(f"targets of {self.title}:")
        print(f"  {'target':24} {'measured':>12} {'limit':>14}")
        for name, measured, limit, verdict, detail in self.rows:
            print(f"  {name:24} {measured:>12} {limit:>14}  {verdict}  {detail}".rstrip())


# CELLS

def standard_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        yield inst


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def check_vt(report, block):
    cells = list(standard_cells(block))
    if not cells:
        raise Failed("the database holds no standard cell")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    report.figure("SLVT share", f"{share:.1f}%", f"<= {SLVT_SHARE_LIMIT:.0f}%", share <= SLVT_SHARE_LIMIT,
                  f"{slvt} of {len(cells)} cells")


# Hold repair names its buffers holdN, whatever master it picks, and the ECO
# stage names the hold buffers that it adds where repair left an endpoint
# short eco_hold_N, and the top's B0 edits name theirs eco_hold_b0_R_N. Delay cells
# (HB*) are counted too, under any name, because nothing else inserts them.
def check_hold_buffers(report, block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    hold_area = 0.0
    by_name = 0
    by_master = 0
    masters = {}
    for inst in standard_cells(block):
        master = inst.getMaster()
        area = area_um2(master, dbu)
        cell_area += area
        named = bool(HOLD_NAME.search(inst.getName()))
        delay = bool(DELAY_CELL.match(master.getName()))
        if named or delay:
            hold_area += area
            by_name += named
            by_master += delay and not named
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
    share = 100.0 * hold_area / cell_area
    common = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1])[:3])
    report.figure("hold buffer area", f"{share:.2f}%", f"< {HOLD_AREA_LIMIT:.0f}%", share < HOLD_AREA_LIMIT,
                  f"{hold_area:.1f} of {cell_area:.1f} um2, {by_name} named hold, {by_master} more delay cells"
                  + (f" ({common})" if common else ""))


# The utilization counts cells, taps and macros over the core, without fill
# and decap, as the sign-off figure does.
def check_utilization(report, block, level):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    used = 0.0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        used += area_um2(inst.getMaster(), dbu)
    utilization = 100.0 * used / core_area
    target = UTILIZATION[level]
    report.figure("utilization", f"{utilization:.1f}%", f"{target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%",
                  abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{used:.0f} of {core_area:.0f} um2 of core")


# CHANNELS
# Two partitions face each other across a channel where their spans overlap
# on one axis and the strip between them meets no other partition.
def check_channels(report, block):
    dbu = block.getDbUnitsPerMicron()
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in PARTITIONS:
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if len(boxes) < 2:
        raise Failed(f"the database holds {len(boxes)} partitions")

    def meets(strip, skip):
        return any(name not in skip and box[0] < strip[2] and strip[0] < box[2] and box[1] < strip[3]
                   and strip[1] < box[3] for name, box in boxes.items())

    channels = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                low, high = max(a[other], b[other]), min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                near, far = (a, b) if a[axis] < b[axis] else (b, a)
                gap = far[axis] - near[axis + 2]
                if gap < 0:
                    report.figure("partition overlap", f"{first} {second}", "none", False)
                    continue
                strip = [0, 0, 0, 0]
                strip[axis], strip[axis + 2] = near[axis + 2], far[axis]
                strip[other], strip[other + 2] = low, high
                if not meets(strip, (first, second)):
                    channels.append((gap / dbu, first, second, "vertical" if axis == 0 else "horizontal",
                                     tuple(strip)))
    if not channels:
        raise Failed("no channel between partitions was found")
    widest = max(channels)
    listing = ", ".join(f"{first}-{second} {width:.2f}" for width, first, second, _, _ in sorted(channels))
    report.figure("widest channel", f"{widest[0]:.2f} um", f"<= {CHANNEL_LIMIT_UM:.0f} um",
                  widest[0] <= CHANNEL_LIMIT_UM, listing)

    # A plain channel holds only the repeaters and boundary registers of the wires through it, besides
    # clock buffers, taps and fill.
    area = {index: 0.0 for index in range(len(channels))}
    boundary = {index: [] for index in range(len(channels))}
    logic = {index: [] for index in range(len(channels))}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() in PARTITIONS or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        for index, channel in enumerate(channels):
            strip = channel[4]
            if strip[0] <= x < strip[2] and strip[1] <= y < strip[3]:
                area[index] += area_um2(master, dbu)
                if boundary_register(inst):
                    boundary[index].append(inst)
                elif not master.getName().startswith(CHANNEL_CELLS):
                    logic[index].append(inst)
                break
    for index, (width, first, second, _, _) in enumerate(channels):
        registers = boundary[index]
        register_area = sum(area_um2(inst.getMaster(), dbu) for inst in registers)
        cells = logic[index]
        for inst in cells[:CHANNEL_LISTED]:
            print(f"  channel {first}-{second}: {inst.getName()} ({inst.getMaster().getName()})")
        if len(cells) > CHANNEL_LISTED:
            print(f"  channel {first}-{second}: {len(cells) - CHANNEL_LISTED} more")
        detail = f"{len(registers)} boundary registers of {register_area:.1f} um2"
        if cells:
            detail += f", {len(cells)} other cells, first {cells[0].getName()}"
        report.figure(f"cells in channel {first}-{second}", f"{area[index]:.1f} um2",
                      "repeaters, boundary registers, taps and fill only", not cells, detail)


# A register is a boundary register when its D input comes from a partition output pin, or its output
# reaches a partition input pin, directly or through repeaters only.
def boundary_register(inst):
    if not FLOP.match(inst.getMaster().getName()):
        return False
    data = inst.findITerm("D")
    if data is not None and data.getNet() is not None and driven_by_partition(data.getNet()):
        return True
    outputs = [inst.findITerm(pin) for pin in ("Q", "QN")]
    return feeds_partition([iterm.getNet() for iterm in outputs if iterm is not None and iterm.getNet()])


def driven_by_partition(net):
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        cell = drivers[0].getInst()
        if cell.getMaster().getName() in PARTITIONS:
            return True
        if not REPEATER.match(cell.getMaster().getName()):
            return False
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


def feeds_partition(nets):
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            if cell.getMaster().getName() in PARTITIONS:
                return True
            if REPEATER.match(cell.getMaster().getName()):
                pending += [output.getNet() for output in cell.getITerms()
                            if output.isOutputSignal() and output.getNet() is not None]
    return False


# M7 RESERVATION
def via_spans(via, origin, layer):
    if via is None:
        return []
    return [(box.xMin() + origin[0], box.xMax() + origin[0]) for box in via.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() == layer]


def layer_spans(block, layer):
    """The x extent of every signal wire, supply wire, via enclosure and pin on the layer."""
    spans = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                piece = odb.dbWirePathShape()
                while paths.getNextShape(piece):
                    shape = piece.shape
                    if shape.isVia():
                        spans += [(x0, x1, net.getName()) for x0, x1 in
                                  via_spans(shape.getTechVia() or shape.getVia(), shape.getViaXY(), layer)]
                    elif shape.getTechLayer().getName() == layer:
                        spans.append((shape.xMin(), shape.xMax(), net.getName()))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    spans += [(x0, x1, net.getName()) for x0, x1 in
                              via_spans(box.getTechVia() or box.getBlockVia(), box.getViaXY(), layer)]
                elif box.getTechLayer().getName() == layer:
                    spans.append((box.xMin(), box.xMax(), net.getName()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                    spans.append((box.xMin(), box.xMax(), bterm.getName()))
    return spans


def check_reservation(report, block):
    tech = block.getDb().getTech()
    layer = tech.findLayer(RESERVED_LAYER)
    grid = block.findTrackGrid(layer) if layer is not None else None
    if grid is None or not grid.getGridX():
        raise Failed(f"no {RESERVED_LAYER} track grid in the database")
    tracks = grid.getGridX()
    reserved = sorted(tracks[::RESERVED_EVERY])
    half = layer.getWidth() // 2
    die = block.getDieArea()

    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != RESERVED_LAYER:
            continue
        if box.yMin() > die.yMin() or box.yMax() < die.yMax():
            continue
        blocked.update(x for x in reserved if box.xMin() <= x <= box.xMax())

    spans = layer_spans(block, RESERVED_LAYER)
    detail = (f"{len(reserved)} reserved of {len(tracks)} tracks, {len(blocked)} blocked over the whole outline, "
              f"{len(spans)} shapes on {RESERVED_LAYER}")

    # A shape takes a reserved track when it reaches into the width of a wire centred on it.
    taken = {}
    for x_min, x_max, owner in spans:
        first = bisect.bisect_right(reserved, x_min - half)
        last = bisect.bisect_left(reserved, x_max + half)
        for x in reserved[first:last]:
            taken.setdefault(x, set()).add(owner)
    if taken:
        first = sorted(taken)[:3]
        detail += "; wires on " + ", ".join(
            f"x {x / block.getDbUnitsPerMicron():.3f} ({', '.join(sorted(taken[x])[:2])})" for x in first)
    report.figure(f"{RESERVED_LAYER} tracks taken", f"{len(taken)}", "0", not taken, detail)


# SCAN CHAINS
def check_chains(report, top, netlists):
    try:
        modules = scan_chains.read_netlists(netlists)
        traced = scan_chains.chains(modules, top)
        flops = scan_chains.scan_flop_count(modules, top)
    except scan_chains.NetlistError as error:
        raise Failed(str(error))
    broken = [chain for chain in traced if chain.problem]
    for chain in broken[:5]:
        print(f"  chain from {chain.start}: {chain.problem}")
    longest = max(traced, key=lambda chain: chain.length)
    on_chains = sum(chain.length for chain in traced)
    report.figure("longest scan chain", f"{longest.length}", f"<= {CHAIN_LIMIT}",
                  longest.length <= CHAIN_LIMIT and not broken,
                  f"{len(traced)} chains from {longest.start if traced else '-'}, {len(broken)} broken")
    report.figure("flops on chains", f"{on_chains}", f"{flops}", on_chains == flops)


def main():
    parser = argparse.ArgumentParser(description="targets of one level that sign-off does not measure")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--revision", choices=REVISIONS, default="a0")
    parser.add_argument("--odb", help="final database of the level")
    parser.add_argument("--netlist", nargs="+", help="final netlists; the top's first, then the partitions'")
    args = parser.parse_args()

    path = Path(args.odb or final_layout(args.level, args.revision)[0])
    netlists = args.netlist or final_netlists(args.level, args.revision)
    title = args.level if args.revision == "a0" else f"{args.level} {args.revision}"

    report = Report(title)
    try:
        if not path.is_file():
            raise Failed(f"database {path} is missing")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(path))
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or block.getName() != args.level:
            raise Failed(f"{path} holds no {args.level}")
        check_vt(report, block)
        check_hold_buffers(report, block)
        if args.level in UTILIZATION:
            check_utilization(report, block, args.level)
        else:
            check_channels(report, block)
            check_reservation(report, block)
        check_chains(report, args.level, netlists)
    except Failed as error:
        report.show()
        print(f"TARGETS FAIL: {title}: {error}")
        return 1
    report.show()
    if report.failures:
        print(f"TARGETS FAIL: {title}: {', '.join(report.failures)}")
        return 1
    print(f"TARGETS PASS: {title}")
    return 0


sys.exit(main())
