#!/usr/bin/env python3
"""Proof for the top's functional-mode false path to the partitions' scan inputs.

The top's functional constraints cut every path that ends on a partition's
scan_in pin, because with scan_en at 0 no flop reads SI. That holds only while
each scan_in pin reaches, through buffers, the SI pin of exactly one scan flop
and nothing else. This check reads a partition's final netlist and fails on any
other load of a scan_in bit: a D pin, a gate, an inverter, a port, or a second
scan input.
"""
import argparse
import sys

from layouts import LEVELS, REVISIONS, final_netlists
from scan_chains import NetlistError, cell_kind, read_netlists


def scan_input_loads(modules, top):
    """For each scan_in bit: the SI pins and the other loads that it reaches through buffers."""
    module = modules[top]
    if "scan_in" not in module.ports:
        raise NetlistError(f"{top} has no scan_in port")
    output_nets = {module.net(bit) for name, (direction, *_rest) in module.ports.items()
                   if direction == "output" for bit in module.port_bits(name)}
    found = {}
    for start in module.port_bits("scan_in"):
        scan_pins = []
        others = []
        pending = [module.net(start)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_nets:
                others.append(f"output port on net {net}")
            for position, pin in module.loads.get(net, []):
                master, name, pins = module.instances[position]
                kind = cell_kind(master, modules)
                if kind == "buffer" and pin == "A" and "Y" in pins:
                    pending.append(module.net(pins["Y"]))
                elif kind == "flop" and pin == "SI":
                    scan_pins.append(f"{name}/SI")
                elif pin in ("Y", "QN", "Q"):
                    continue
                else:
                    others.append(f"{name}/{pin} ({master})")
        found[start] = (scan_pins, others)
    return found


def main():
    parser = argparse.ArgumentParser(description="check that each scan_in bit reaches one SI pin and nothing else")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="*", help="netlists; the revision's final one of a partition when none are given")
    parser.add_argument("--revision", choices=REVISIONS, default="a0")
    args = parser.parse_args()
    if not args.netlists and args.top not in LEVELS:
        parser.error(f"give the netlists of {args.top}")
    netlists = args.netlists or final_netlists(args.top, args.revision)
    title = args.top if args.revision == "a0" else f"{args.top} {args.revision}"
    try:
        modules = read_netlists(netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in the netlists")
        found = scan_input_loads(modules, args.top)
    except NetlistError as error:
        print(f"SCAN INPUTS FAIL: {title}: {error}")
        return 1
    failures = 0
    for start, (scan_pins, others) in found.items():
        if len(scan_pins) == 1 and not others:
            continue
        failures += 1
        listed = ", ".join(others[:3]) + (f" and {len(others) - 3} more" if len(others) > 3 else "")
        print(f"{start}: {len(scan_pins)} scan inputs" + (f", other loads {listed}" if others else ""))
    if not found:
        print(f"SCAN INPUTS FAIL: {title}: no scan_in bit")
        return 1
    verdict = "FAIL" if failures else "PASS"
    print(f"SCAN INPUTS {verdict}: {title}: {len(found) - failures} of {len(found)} scan_in bits reach "
          f"one SI pin and nothing else")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
