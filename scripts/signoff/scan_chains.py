#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layouts import LEVELS, REVISIONS, final_netlists

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.X)


class NetlistError(Exception):
    pass


# NETLIST

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb), lsb None for a scalar
        self.widths = {}       # wire or port name: (msb, lsb)
        self.instances = []    # (master, name, {pin bit: net})
        self.alias = {}
        self.loads = None

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def bits(self, name):
        """The bits of a whole wire or port, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)

    def index(self):
        """Net to the instance pins on it."""
        self.loads = {}
        for position, (_master, _name, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                self.loads.setdefault(self.net(net), []).append((position, pin))
        return self.loads


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        value = found.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        if self.position + offset < len(self.items):
            return self.items[self.position + offset]
        return ("end", None)

    def take(self, value=None):
        kind, found = self.peek()
        if kind == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if value is not None and found != value:
            raise NetlistError(f"{self.source}: expected '{value}' near token {self.position}, found '{found}'")
        self.position += 1
        return kind, found

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.peek()
            if kind == "end":
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                for target, source in zip(left, right):
                    if target != source:
                        module.alias[target] = source
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: cannot read '{value}' in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            width = self.range_()
        while True:
            name = self.take()[1]
            if width is not None:
                module.widths[name] = width
            if direction in ("input", "output", "inout"):
                module.ports[name] = (direction, *(width or (None, None)))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.source}: cannot read the declaration of {name} in {module.name}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
        if value == ")":
            return []
        self.take()
        if kind == "constant":
            digits = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", value)
            width = int(digits.group(1) or 32)
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits.group(2).lower()]
            text = digits.group(3).replace("_", "")
            if re.search(r"[xXzZ?]", text):
                return [f"1'b{text[-1].lower()}"] * width
            number = int(text, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind == "number":
            return [f"1'b{(int(value) >> bit) & 1}" for bit in range(31, -1, -1)]
        if self.peek()[1] == "[" and kind == "name":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"netlist {path} is missing")
        modules.update(Parser(path.read_text(errors="replace"), str(path)).modules())
    # Bus pins of a hierarchical instance become one entry per bit, as named inside the module.
    for module in modules.values():
        expanded = []
        for master, name, pins in module.instances:
            bits = {}
            for pin, nets in pins.items():
                if master in modules:
                    inner = modules[master].port_bits(pin)
                    if len(inner) != len(nets):
                        raise NetlistError(f"{module.name}/{name}: pin {pin} of {master} has {len(inner)} bits, "
                                           f"{len(nets)} connected")
                    bits.update(zip(inner, nets))
                elif len(nets) == 1:
                    bits[pin] = nets[0]
                else:
                    bits.update((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
            expanded.append((master, name, bits))
        module.instances = expanded
        module.index()
    return modules


# CHAINS

class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.problem = None


def cell_kind(master, modules):
    if master in modules:
        return "module"
    if SCAN_FLOP.match(master):
        return "flop"
    if BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    return "other"


def reach(module, net, modules):
    """Scan inputs, module outputs and partition pins that a net reaches through buffers and inverters."""
    found = []
    pending = [(module.net(net), 0, [])]
    seen = set()
    output_ports = {bit: name for name, (direction, *_rest) in module.ports.items() if direction == "output"
                    for bit in module.port_bits(name)}
    output_nets = {}
    for bit in output_ports:
        output_nets.setdefault(module.net(bit), []).append(bit)
    while pending:
        current, inversions, buffers = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for bit in output_nets.get(current, []):
            found.append(("port", bit, inversions, buffers))
        for position, pin in module.loads.get(current, []):
            master, name, pins = module.instances[position]
            kind = cell_kind(master, modules)
            if kind == "flop" and pin == "SI":
                found.append(("flop", position, inversions, buffers))
            elif kind == "module" and re.sub(r"\[\d+\]$", "", pin) == "scan_in":
                found.append(("enter", (position, pin), inversions, buffers))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                pending.append((module.net(pins["Y"]), inversions + (kind == "inverter"), buffers + [name]))
    return found


def trace(modules, top, start):
    """Follows one chain from an input port of the top module to an output port."""
    chain = Chain(start)
    stack = []
    module = modules[top]
    net = module.net(start)
    path = ""
    visited = set()
    while True:
        key = (path, net)
        if key in visited:
            chain.problem = f"loops back to net {net}"
            return chain
        visited.add(key)
        endpoints = [end for end in reach(module, net, modules)
                     if not (end[0] == "port" and not end[1].startswith("scan_out"))]
        if len(endpoints) != 1:
            where = f"{path}{net}"
            chain.problem = (f"net {where} reaches no scan input or scan output" if not endpoints else
                             f"net {where} reaches {len(endpoints)} scan inputs or outputs")
            return chain
        kind, target, inversions, _buffers = endpoints[0]
        chain.inversions += inversions
        if kind == "flop":
            master, name, pins = module.instances[target]
            chain.length += 1
            chain.inversions += 1
            chain.flops.append(path + name)
            if "QN" not in pins:
                chain.problem = f"scan flop {path}{name} has no QN connection"
                return chain
            net = module.net(pins["QN"])
        elif kind == "enter":
            position, pin = target
            master, name, pins = module.instances[position]
            stack.append((module, path, position))
            module = modules[master]
            path = f"{path}{name}/"
            net = module.net(pin)
        else:
            if not stack:
                chain.end = target
                return chain
            module, path, position = stack.pop()
            master, name, pins = module.instances[position]
            if target not in pins:
                chain.problem = f"output {target} of {path}{name} is not connected"
                return chain
            net = module.net(pins[target])


def scan_flop_count(modules, top):
    count = 0
    for master, _name, _pins in modules[top].instances:
        if master in modules:
            count += scan_flop_count(modules, master)
        elif SCAN_FLOP.match(master):
            count += 1
    return count


def chains(modules, top):
    if top not in modules:
        raise NetlistError(f"no module {top} in the netlists")
    starts = [bit for bit in modules[top].port_bits("scan_in")] if "scan_in" in modules[top].ports else []
    if not starts:
        raise NetlistError(f"{top} has no scan_in port")
    traced = []
    for start in sorted(starts, key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)) if "[" in bit else 0):
        chain = trace(modules, top, start)
        if chain.problem is None and chain.end != start.replace("scan_in", "scan_out"):
            chain.problem = f"ends at {chain.end}, not at {start.replace('scan_in', 'scan_out')}"
        if chain.problem is None and chain.length == 0:
            chain.problem = "holds no scan flop"
        traced.append(chain)
    return traced


# SHIFT BENCH

def port_tie(name, direction):
    if direction != "input":
        return None
    if name == "scan_en":
        return "1'b1"
    if name.endswith("clk"):
        return "clock"
    if name.endswith("_n"):
        return "'1"
    return "'0"


def cell_models(modules, top, model_files):
    """Empty modules for cells without signal pins, and a model of each clock gate used."""
    have = set()
    for path in model_files:
        have.update(re.findall(r"^\s*module\s+(\S+?)\s*\(", Path(path).read_text(), re.M))
    used = {}
    pending = [top]
    while pending:
        for master, _name, pins in modules[pending.pop()].instances:
            if master in modules:
                pending.append(master)
            else:
                used.setdefault(master, set()).update(pins)
    text = []
    for master in sorted(used):
        if master in have:
            continue
        if master.startswith("ICG"):
            # The kit's Liberty gives the clock gate as a state table, which yosys leaves out.
            text += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                     "  reg enable;",
                     "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;",
                     "  assign GCLK = CLK & enable;",
                     "endmodule"]
        elif not used[master]:
            text.append(f"module {master} (); endmodule")
        else:
            raise NetlistError(f"no simulation model for {master}")
    return "\n".join(text) + "\n"


def bench(modules, top, traced, extra):
    module = modules[top]
    count = len(traced)
    longest = max(chain.length for chain in traced)
    lengths = ", ".join(str(chain.length) for chain in traced)
    inverted = ", ".join(str(chain.inversions % 2) for chain in traced)
    connections = []
    for name, (direction, *_rest) in module.ports.items():
        value = "scan_in" if name == "scan_in" else "scan_out" if name == "scan_out" else port_tie(name, direction)
        connections.append(f"    .{name}({value or ''})")
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  localparam int CHAINS = {count};
  localparam int EDGES = {longest + extra};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit seen [CHAINS][EDGES + 1];
  int mismatches [CHAINS];

  {top} dut (
{(","+chr(10)).join(connections)}
  );

  always #5 clock = ~clock;

  function automatic bit pattern(int chain, int edge_number);
    int unsigned value;
    value = chain * 32'd2654435761 + edge_number * 32'd2246822519 + 32'd374761393;
    value = value ^ (value >> 15);
    value = value * 32'd2246822507;
    value = value ^ (value >> 13);
    return value[7];
  endfunction

  // Delay and inversion at which a chain's output matches what went in, or -1
  function automatic int measured_length(int chain);
    for (int delay = 0; delay < EDGES - 16; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit matched;
        matched = 1'b1;
        for (int edge_number = delay + 1; edge_number <= EDGES; edge_number++) begin
          if (seen[chain][edge_number] != (pattern(chain, edge_number - delay) ^ flip[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          return delay * 2 + flip;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int sent;
    int found;
    failed = 0;
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent = edge_number - LENGTH[chain];
        seen[chain][edge_number] = scan_out[chain];
        if (sent >= 1 && scan_out[chain] != (pattern(chain, sent) ^ INVERTED[chain])) begin
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, edge_number);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        found = measured_length(chain);
        failed++;
        if (found < 0) begin
          $display("SHIFT chain %0d: %0d of %0d bits wrong, the output matches no shift of the input",
                   chain, mismatches[chain], EDGES - LENGTH[chain]);
        end else begin
          $display("SHIFT chain %0d: %0d of %0d bits wrong, the output is the input after %0d edges%s, expected %0d%s",
                   chain, mismatches[chain], EDGES - LENGTH[chain], found / 2, found % 2 ? " inverted" : "",
                   LENGTH[chain], INVERTED[chain] ? " inverted" : "");
        end
      end
    end
    if (failed != 0) begin
      $display("SHIFT FAIL: %0d of %0d chains of {top}", failed, CHAINS);
    end else begin
      $display("SHIFT PASS: %0d chains of {top}, longest %0d, %0d edges", CHAINS, {longest}, EDGES);
    end
    $finish;
  end
endmodule
"""


# REPORT

def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("top")
    parser.add_argument("netlists", nargs="*", help="netlists; the revision's final ones of a level when none are given")
    parser.add_argument("--revision", choices=REVISIONS, default="a0")
    parser.add_argument("--limit", type=int, default=300, help="longest chain allowed, 0 for any")
    parser.add_argument("--bench", help="write a shift testbench of the traced chains here")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models, to which the bench adds what they lack")
    parser.add_argument("--extra", type=int, default=64, help="bits checked beyond the longest chain")
    args = parser.parse_args()
    if not args.netlists and args.top not in LEVELS:
        parser.error(f"give the netlists of {args.top}")
    netlists = args.netlists or final_netlists(args.top, args.revision)
    try:
        modules = read_netlists(netlists)
        traced = chains(modules, args.top)
        flops = scan_flop_count(modules, args.top)
        if args.bench:
            text = bench(modules, args.top, traced, args.extra)
            if args.models:
                text += cell_models(modules, args.top, args.models)
            Path(args.bench).write_text(text)
    except NetlistError as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1
    failures = 0
    for chain in traced:
        state = chain.problem or ("over the limit" if args.limit and chain.length > args.limit else "ok")
        print(f"{chain.start:14} {chain.length:4} flops {chain.inversions:4} inversions  {state}")
        failures += state != "ok"
    on_chains = sum(chain.length for chain in traced)
    if on_chains != flops:
        print(f"{on_chains} of {flops} scan flops are on the chains")
        failures += 1
    print(f"SCAN CHAINS {'FAIL' if failures else 'PASS'}: {len(traced)} chains, {on_chains} flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
