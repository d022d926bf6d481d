#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", *sys.argv])

USAGE = "usage: check_floorplan.py drp_slice|drp_switch DATABASE"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAIN_LIMIT = 300
UTILIZATION_TOLERANCE = 3.0
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6"}
ROUTING_TOP = "M6"

LEVELS = {
    "drp_slice": {"utilization": 52.0, "macro": "fakeram_256x64", "chains": "SLICE_CHAINS"},
    "drp_switch": {"utilization": 46.0, "macro": "fakeregfile_64x64", "chains": "SWITCH_CHAINS"},
}


def package_value(name):
    with open(os.path.join(ROOT, "rtl", "drp_pkg.sv")) as package:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)", package.read())
    if not found:
        raise SystemExit(f"FAIL: {name} is not in drp_pkg.sv")
    return int(found.group(1))


def flow_settings(level):
    settings = {}
    with open(os.path.join(ROOT, "flow", level, "config.mk")) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def pin_shape(bterm):
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            return shape
    return None


def edge_of(box, die):
    if box[1] <= die[1]:
        return "south"
    if box[3] >= die[3]:
        return "north"
    if box[0] <= die[0]:
        return "west"
    if box[2] >= die[2]:
        return "east"
    return "inside"


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def slice_pin_rule(name, box, die):
    middle = (die[0] + die[2]) / 2
    if name.startswith("xbar_") and box[2] > middle:
        return "xbar pins belong in the west part of the south edge"
    if name.startswith("rec_") and box[0] < middle:
        return "rec pins belong in the east part of the south edge"
    return "south"


def switch_pin_rule(name, box, die):
    if name.startswith("beat_"):
        return "west"
    if name.startswith("xbar_"):
        width_bits = {"xbar_valid": 1, "xbar_credit": 1, "xbar_code": 32, "xbar_row": 27}
        bank = bit_of(name) // width_bits[name.split("[")[0]]
        slice_index = bank // 2
        middle = (die[0] + die[2]) / 2
        east_half = box[0] >= middle
        if east_half != (slice_index % 2 == 1):
            return f"xbar pin of slice {slice_index} is in the wrong half"
        return "north" if slice_index < 2 else "south"
    return "north"


PIN_RULES = {"drp_slice": slice_pin_rule, "drp_switch": switch_pin_rule}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_utilization(check, block, level, target):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        used += master.getWidth() * master.getHeight() / dbu**2
    utilization = 100.0 * used / core_area
    print(f"{level}: utilization {utilization:.1f}% of {core_area:.0f} um2 (target {target}%)")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% is more than {UTILIZATION_TOLERANCE} points from {target}%")


def check_macros(check, block, level, macro_name, settings):
    dbu = block.getDbUnitsPerMicron()
    core = box_of(block.getCoreArea())
    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == macro_name),
                    key=lambda inst: inst.getBBox().xMin())
    check.expect(len(macros) == 8, f"{len(macros)} {macro_name} instead of 8")

    for position, inst in enumerate(macros):
        orientation = inst.getOrient()
        wanted = "MY" if position % 2 == 0 else "R0"
        check.expect(orientation == wanted,
                     f"{inst.getName()} is {orientation}, its pair needs {wanted} so the pins face the channel")
    for west, east in zip(macros[0::2], macros[1::2]):
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        check.expect(channel >= 4.0, f"pin channel of {channel:.2f} um after {west.getName()}")
    if level == "drp_slice":
        for inst in macros:
            check.expect(inst.getBBox().yMax() == core[3], f"{inst.getName()} is not flush with the north core edge")
        check.expect(macros[0].getBBox().xMin() == core[0], "the west SRAM is not flush with the core edge")
        check.expect(macros[-1].getBBox().xMax() == core[2], "the east SRAM is not flush with the core edge")

    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                for box in (box_of(inst.getBBox()) for inst in macros)]
    rows_inside = sum(1 for row in block.getRows()
                      if any(overlaps(box_of(row.getBBox()), keepout) for keepout in keepouts))
    check.expect(rows_inside == 0, f"{rows_inside} rows reach into macro keep-outs")
    blocked = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    unblocked = sum(1 for keepout in keepouts if not any(
        blockage[0] <= keepout[0] + halo_x and blockage[2] >= keepout[2] - halo_x for blockage in blocked))
    check.expect(unblocked == 0, f"{unblocked} macro keep-outs have no placement blockage")

    # Global placement leaves cells off the rows, so cells are held to the
    # keep-outs only once they are legalized.
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legalized = all(inst.getLocation()[1] in row_ys for inst in cells)
    if not legalized:
        print(f"{level}: cells are not legalized yet, so keep-outs are judged on rows and blockages")
        return
    intruders = 0
    for inst in cells:
        box = box_of(inst.getBBox())
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
            if intruders <= 5:
                print(f"  in a macro keep-out: {inst.getName()}")
    check.expect(intruders == 0, f"{intruders} cells inside macro keep-outs")


def check_pins_and_layers(check, block, level, settings):
    die = box_of(block.getDieArea())
    rule = PIN_RULES[level]
    check.expect(settings.get("MAX_ROUTING_LAYER") == ROUTING_TOP,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {ROUTING_TOP}")
    misplaced = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            check.expect(layers == {ROUTING_TOP}, f"supply pins of {name} are on {sorted(layers)}")
            continue
        shape = pin_shape(bterm)
        if not check.expect(shape is not None and bterm.getFirstPinPlacementStatus() != "NONE",
                            f"pin {name} is not placed"):
            continue
        layer = shape.getTechLayer().getName()
        check.expect(layer in SIGNAL_PIN_LAYERS, f"pin {name} is on {layer}")
        box = box_of(shape)
        wanted = rule(name, box, die)
        if wanted not in ("north", "south", "east", "west"):
            check.failures.append(f"pin {name}: {wanted}")
        elif edge_of(box, die) != wanted:
            misplaced += 1
            if misplaced <= 5:
                print(f"  pin {name} on the {edge_of(box, die)} edge, wanted {wanted}")
    check.expect(misplaced == 0, f"{misplaced} pins on the wrong edge")


def chain_reach(net):
    flops, ports, seen, pending = [], [], set(), [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif master.startswith(("BUF", "HB")):
                pending.append(inst.findITerm("Y").getNet())
    return flops, ports


def check_chains(check, block, level, chain_count):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops are not scan flops")
    lengths = []
    chained = 0
    for chain in range(chain_count):
        port = block.findBTerm(f"scan_in[{chain}]")
        if not check.expect(port is not None, f"scan_in[{chain}] is missing"):
            continue
        net = port.getNet()
        length = 0
        end = None
        visited = set()
        while net is not None and net.getName() not in visited and length <= len(flops):
            visited.add(net.getName())
            next_flops, ports = chain_reach(net)
            scan_ports = [port for port in ports if port.startswith("scan_out")]
            if scan_ports:
                end = scan_ports[0]
                break
            if len(next_flops) != 1:
                break
            length += 1
            net = next_flops[0].findITerm("QN").getNet()
        check.expect(end == f"scan_out[{chain}]",
                     f"chain {chain} from scan_in[{chain}] ends at {end or 'nothing'} after {length} flops")
        check.expect(length <= CHAIN_LIMIT, f"chain {chain} has {length} flops, over {CHAIN_LIMIT}")
        lengths.append(length)
        chained += length
    print(f"{level}: {len(flops)} scan flops, {chain_count} chains of {min(lengths, default=0)} "
          f"to {max(lengths, default=0)}")
    check.expect(chained == len(flops), f"{chained} of {len(flops)} scan flops are on a chain")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
        raise SystemExit(USAGE)
    level, path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(path):
        print(f"FLOORPLAN CHECK FAIL: {path} is missing")
        sys.exit(1)
    target = LEVELS[level]
    settings = flow_settings(level)

    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    block = db.getChip().getBlock() if db and db.getChip() else None
    if block is None or block.getName() != level:
        print(f"FLOORPLAN CHECK FAIL: {path} holds no {level}")
        sys.exit(1)

    check = Check()
    check_utilization(check, block, level, target["utilization"])
    check_macros(check, block, level, target["macro"], settings)
    check_pins_and_layers(check, block, level, settings)
    check_chains(check, block, level, package_value(target["chains"]))

    for failure in check.failures:
        print(f"FLOORPLAN CHECK FAIL: {failure}")
    if check.failures:
        sys.exit(1)
    print(f"FLOORPLAN CHECK PASS: {level}")


main()
