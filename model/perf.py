#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drp_ref  # noqa: E402
import drp_workload  # noqa: E402
from drp_ref import LANES, Fields, pack_record  # noqa: E402

QUEUES = 8
SLICES = 4
WRITE_THRESHOLD = 5


def package_value(name):
    text = drp_ref.PACKAGE.read_text()
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 5 and words[:3] == ["localparam", "int", name] and words[3] == "=":
            return int(words[4])
    raise SystemExit("perf: %s not found in rtl/drp_pkg.sv" % name)


class Config:
    def __init__(self, **overrides):
        self.beat_depth = package_value("BEAT_FIFO_DEPTH")
        self.xbar_depth = package_value("XBAR_FIFO_DEPTH")
        self.rec_depth = package_value("REC_FIFO_DEPTH")
        self.window = package_value("WINDOW")
        self.ways = package_value("WAYS")
        self.pool_depth = package_value("POOL_DEPTH")
        self.sets = package_value("SETS")
        self.iterations = 2
        self.ready_percent = 100
        self.epoch = 0
        self.write_threshold = WRITE_THRESHOLD
        for key, value in overrides.items():
            setattr(self, key, value)


class Lookup:
    __slots__ = ("code", "row", "bank", "slice")

    def __init__(self, code, row, bank):
        self.code = code
        self.row = row
        self.bank = bank
        self.slice = bank >> 1


class Model:
    """Cycle model of the top, the front end and four slices.

    Each call of step() is one clock edge. Every stage reads the state left
    by the previous edge. Signals that cross a boundary are held in queues
    stamped with the first edge that may act on them.
    """

    def __init__(self, config, beats, seed=1):
        self.config = config
        self.beats = beats
        self.source = 0
        self.random = random.Random(seed)
        self.edge = 0

        # TOP INPUT
        self.top_state = "clear"
        self.tready = False
        self.beat_credits = config.beat_depth
        self.beat_credit_arrivals = {}
        self.beat_number = 0
        self.accepted = 0
        self.delivered = 0
        self.done_seen = [False] * SLICES
        self.accept_edges = []                  # edge of the first beat of each chunk
        self.run_edges = []                     # edge from which each chunk may start
        self.beat_edge = {}                     # (chunk, beat number) -> accept edge

        # FRONT END
        self.switch_fifo = deque()              # (first edge it may move, beat)
        self.hash_stage = None
        self.free = [config.pool_depth - QUEUES] * LANES
        self.free_returns = {}
        self.queues = [[deque() for _ in range(QUEUES)] for _ in range(LANES)]
        self.queued = [[0] * QUEUES for _ in range(LANES)]
        self.xbar_credits = [config.xbar_depth] * QUEUES
        self.xbar_credit_arrivals = {}
        self.grant_pointer = [0] * QUEUES
        self.accept_pointer = [0] * LANES
        self.first_matches = []                 # registered result of iteration 1
        self.requests = set()
        self.transfers = {}                     # edge of the crossbar output register -> list

        # SLICES
        self.bank_fifo = [deque() for _ in range(QUEUES)]
        self.rec_credits = [config.rec_depth] * QUEUES
        self.rec_credit_arrivals = {}
        self.issued = {}                        # edge -> lookups issued then
        self.window = [[] for _ in range(SLICES)]   # (bank, allocation edge), oldest first
        self.window_peak = 0
        self.clear_until = [config.sets] * SLICES
        self.epoch = [config.epoch] * SLICES
        self.advance_arrivals = {}
        self.done_arrivals = {}
        self.slice_out = {}                     # edge -> (lane, record, chunk)
        self.table = {}                         # code -> local code or None, this chunk
        self.set_fill = {}
        self.counter = [0] * 128

        # RECORD LANES
        self.lane_fifo = [deque() for _ in range(QUEUES)]
        self.output = [None] * QUEUES
        self.events = []
        self.latencies = []
        self.chunk = 0

    # TOP
    def top_input(self, t):
        config = self.config
        self.beat_credits += self.beat_credit_arrivals.pop(t, 0)
        accept = self.tready and self.source < len(self.beats)
        last = False
        if accept:
            codes, keep, last = self.beats[self.source]
            self.source += 1
            if self.beat_number == 0:
                self.accept_edges.append(t)
            self.beat_edge[(len(self.accept_edges) - 1, self.beat_number)] = t
            if keep:
                self.beat_credits -= 1
                assert self.beat_credits >= 0
                self.switch_fifo.append((t + 2, (codes, keep, self.beat_number)))
                self.accepted += bin(keep).count("1")
            self.beat_number = 0 if last else self.beat_number + 1
            if last:
                self.top_state = "drain"
        self.tready = self.top_state == "run" and self.beat_credits >= 1
        assert len(self.switch_fifo) <= config.beat_depth + 1

    def top_sequence(self, t):
        for index in self.done_arrivals.pop(t, []):
            self.done_seen[index] = True
        if self.top_state in ("clear", "wait") and all(self.done_seen):
            self.top_state = "run"
            self.run_edges.append(t + 1)
            self.done_seen = [False] * SLICES
        elif self.top_state == "drain" and self.accepted == self.delivered:
            self.events.append(("done",))
            self.top_state = "wait"
            self.accepted = 0
            self.delivered = 0
            self.chunk += 1
            self.table = {}
            self.set_fill = {}
            for index in range(SLICES):
                self.advance_arrivals.setdefault(t + 2, []).append(index)

    def record_lanes(self, t):
        for lane in range(QUEUES):
            if self.output[lane] is not None:
                if self.config.ready_percent >= 100 or self.random.randrange(100) < self.config.ready_percent:
                    record, chunk, shown = self.output[lane]
                    self.events.append(("record", lane, record))
                    row = drp_ref.unpack_record(record)["row"]
                    self.latencies.append(shown - self.beat_edge[(chunk, row >> 3)])
                    self.delivered += 1
                    self.output[lane] = None
            fifo = self.lane_fifo[lane]
            if self.output[lane] is None and fifo and fifo[0][0] <= t:
                self.output[lane] = fifo.popleft()[1] + (t,)
                self.rec_credit_arrivals.setdefault((lane, t + 2), 0)
                self.rec_credit_arrivals[(lane, t + 2)] += 1
        for lane, record, chunk in self.slice_out.pop(t - 1, []):
            self.lane_fifo[lane].append((t + 1, (record, chunk)))
            assert len(self.lane_fifo[lane]) <= self.config.rec_depth, "record FIFO overflow"

    # FRONT END
    def switch_input(self, t):
        beat = self.hash_stage
        if beat is not None:
            codes, keep, number = beat
            lanes = [lane for lane in range(LANES) if keep >> lane & 1]
            if all(self.free[lane] >= 1 for lane in lanes):
                for lane in lanes:
                    bank = drp_ref.lane_of(codes[lane])
                    self.queues[lane][bank].append((codes[lane], 8 * number + lane))
                    self.queued[lane][bank] += 1
                    self.free[lane] -= 1
                self.hash_stage = None
        if self.hash_stage is None and self.switch_fifo and self.switch_fifo[0][0] <= t:
            self.hash_stage = self.switch_fifo.popleft()[1]
            self.beat_credit_arrivals[t + 2] = self.beat_credit_arrivals.get(t + 2, 0) + 1

    def allocate(self, t):
        """One request-grant-accept iteration of two allocations in flight."""
        for lane, amount in self.free_returns.pop(t, {}).items():
            self.free[lane] += amount
        for bank in range(QUEUES):
            self.xbar_credits[bank] += self.xbar_credit_arrivals.pop((bank, t), 0)

        # second iteration of the allocation started last edge
        matched_inputs = {lane for lane, _ in self.first_matches}
        matched_banks = {bank for _, bank in self.first_matches}
        open_requests = {(lane, bank) for lane, bank in self.requests
                         if lane not in matched_inputs and bank not in matched_banks}
        second = self.iterate(open_requests, update_pointers=False) if self.config.iterations > 1 else []

        # first iteration of a new allocation, against counts that the second may still take
        maybe_queue = open_requests if self.config.iterations > 1 else set()
        maybe_bank = {bank for _, bank in maybe_queue}
        requests = set()
        for lane in range(LANES):
            for bank in range(QUEUES):
                if (self.queued[lane][bank] >= 1 + ((lane, bank) in maybe_queue)
                        and self.xbar_credits[bank] >= 1 + (bank in maybe_bank)):
                    requests.add((lane, bank))
        first = self.iterate(requests, update_pointers=True)

        for lane, bank in second:
            self.grant(t, lane, bank, t + 1)
        for lane, bank in first:
            self.grant(t, lane, bank, t + 2)
        self.first_matches = first
        self.requests = requests

    def iterate(self, requests, update_pointers):
        by_bank = {}
        for lane, bank in requests:
            by_bank.setdefault(bank, []).append(lane)
        grants = {}
        for bank, lanes in by_bank.items():
            start = self.grant_pointer[bank]
            chosen = min(lanes, key=lambda lane: (lane - start) % LANES)
            grants.setdefault(chosen, []).append(bank)
        matches = []
        for lane, banks in grants.items():
            start = self.accept_pointer[lane]
            bank = min(banks, key=lambda bank: (bank - start) % QUEUES)
            matches.append((lane, bank))
            if update_pointers:
                self.grant_pointer[bank] = (lane + 1) % LANES
                self.accept_pointer[lane] = (bank + 1) % QUEUES
        return matches

    def grant(self, t, lane, bank, output_edge):
        self.queued[lane][bank] -= 1
        self.xbar_credits[bank] -= 1
        assert self.queued[lane][bank] >= 0 and self.xbar_credits[bank] >= 0
        code, row = self.queues[lane][bank].popleft()
        self.transfers.setdefault(output_edge, []).append((bank, Lookup(code, row, bank)))
        returns = self.free_returns.setdefault(output_edge + 1, {})
        returns[lane] = returns.get(lane, 0) + 1

    def crossbar(self, t):
        for bank, lookup in self.transfers.pop(t - 1, []):
            self.bank_fifo[bank].append((t + 1, lookup))
            assert len(self.bank_fifo[bank]) <= self.config.xbar_depth, "bank FIFO overflow"

    # SLICES
    def slices(self, t):
        config = self.config
        for index in self.advance_arrivals.pop(t, []):
            self.epoch[index] = (self.epoch[index] + 1) % 256
            self.window[index] = []
            self.counter[32 * index:32 * index + 32] = [0] * 32
            if self.epoch[index] == 0:
                self.clear_until[index] = config.sets
            else:
                self.done_arrivals.setdefault(t + 2, []).append(index)

        # allocation of the lookups issued two edges ago
        # window room counts every lookup issued and not yet allocated
        pending = [len(window) for window in self.window]
        for edge in (t - 1, t - 2):
            for lookup in self.issued.get(edge, []):
                pending[lookup.slice] += 1

        # allocation of the lookups issued two edges ago
        records = []
        for lookup in self.issued.pop(t - 2, []):
            records.append(self.allocation(t, lookup))
        if records:
            self.slice_out[t + 1] = records

        # issue or write, per bank
        issued_now = []
        for index in range(SLICES):
            if self.clear_until[index] > 0:
                self.clear_until[index] -= 1
                if self.clear_until[index] == 0:
                    self.done_arrivals.setdefault(t + 3, []).append(index)
                continue
            window = self.window[index]
            for bank in (2 * index, 2 * index + 1):
                self.rec_credits[bank] += self.rec_credit_arrivals.pop((bank, t), 0)
                fifo = self.bank_fifo[bank]
                own = sum(1 for owner, inserted in window if owner == bank and inserted < t)
                if (fifo and fifo[0][0] <= t and self.rec_credits[bank] >= 1
                        and pending[index] + 1 <= config.window
                        and not (config.write_threshold and own >= config.write_threshold)):
                    lookup = fifo.popleft()[1]
                    self.rec_credits[bank] -= 1
                    pending[index] += 1
                    issued_now.append(lookup)
                    key = (bank, t + 2)
                    self.xbar_credit_arrivals[key] = self.xbar_credit_arrivals.get(key, 0) + 1
                else:
                    for position, (owner, inserted) in enumerate(window):
                        if owner == bank and inserted < t:
                            del window[position]
                            break
        if issued_now:
            self.issued[t] = issued_now

    def allocation(self, t, lookup):
        fields = Fields(lookup.code)
        if lookup.code in self.table:
            local = self.table[lookup.code]
            if local is None:
                record = pack_record(lookup.code, lookup.row, 0, fields.partition, False, True)
            else:
                record = pack_record(lookup.code, lookup.row, local, fields.partition, False, False)
        else:
            key = (lookup.bank, fields.set)
            if self.set_fill.get(key, 0) >= self.config.ways:
                self.table[lookup.code] = None
                record = pack_record(lookup.code, lookup.row, 0, fields.partition, False, True)
            else:
                self.set_fill[key] = self.set_fill.get(key, 0) + 1
                local = self.counter[fields.partition]
                self.counter[fields.partition] = local + 1
                self.table[lookup.code] = local
                self.window[lookup.slice].append((lookup.bank, t))
                assert len(self.window[lookup.slice]) <= self.config.window, "window overflow"
                self.window_peak = max(self.window_peak, len(self.window[lookup.slice]))
                record = pack_record(lookup.code, lookup.row, local, fields.partition, True, False)
        return (lookup.bank, record, self.chunk)

    def step(self):
        self.edge += 1
        t = self.edge
        self.top_sequence(t)
        self.record_lanes(t)
        self.slices(t)
        self.crossbar(t)
        self.allocate(t)
        self.switch_input(t)
        self.top_input(t)

    def run(self, limit=10_000_000):
        chunks = sum(1 for beat in self.beats if beat[2])
        while len(self.run_edges) < chunks + 1:
            self.step()
            assert self.edge < limit, "no progress"
        return self


def measure(config, beats, seed=1):
    model = Model(config, beats, seed).run()
    chunks = len(model.accept_edges)
    codes = sum(bin(keep).count("1") for _, keep, _ in beats)
    cycles = model.run_edges[-1] - model.run_edges[0]
    errors = drp_ref.check_stream(beats, model.events, config.ways)
    return {
        "chunks": chunks,
        "cycles": cycles,
        "rate": codes / cycles,
        "min_latency": min(model.latencies) if model.latencies else 0,
        "max_latency": max(model.latencies) if model.latencies else 0,
        "window_peak": model.window_peak,
        "errors": errors,
    }


def figure_table(rows):
    lines = ["%-44s %7s %9s %7s %8s %7s %6s" % ("workload", "chunks", "cycles", "rate", "latency", "window", "check")]
    for label, result in rows:
        lines.append("%-44s %7d %9d %7.3f %5d-%-3d %6d %6s" % (
            label, result["chunks"], result["cycles"], result["rate"], result["min_latency"],
            result["max_latency"], result["window_peak"], "pass" if not result["errors"] else "FAIL"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Civet-DRP cycle-level performance model")
    parser.add_argument("--chunks", type=int, default=8)
    parser.add_argument("--beats", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--beat-depth", type=int)
    parser.add_argument("--xbar-depth", type=int)
    parser.add_argument("--rec-depth", type=int)
    parser.add_argument("--window", type=int)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--write-threshold", type=int, default=WRITE_THRESHOLD,
                        help="own window entries at which a bank writes instead of issuing, 0 for never")
    parser.add_argument("--ready-percent", type=int, default=100)
    parser.add_argument("--epoch", type=int, default=0, help="epoch at the start, to place a wrap in the run")
    parser.add_argument("--adversarial", action="store_true")
    parser.add_argument("--sweep", action="store_true", help="the table of the run record")
    parser.add_argument("--min-rate", type=float, help="fail when the 2,048-beat rate is lower")
    args = parser.parse_args()

    overrides = {"iterations": args.iterations, "ready_percent": args.ready_percent, "epoch": args.epoch,
                 "write_threshold": args.write_threshold}
    for key in ("beat_depth", "xbar_depth", "rec_depth", "window"):
        if getattr(args, key) is not None:
            overrides[key] = getattr(args, key)
    config = Config(**overrides)
    print("depths: beat %d, xbar %d, record %d, window %d, ways %d, write threshold %d" % (
        config.beat_depth, config.xbar_depth, config.rec_depth, config.window, config.ways,
        config.write_threshold))

    rows = []
    if args.sweep:
        for beats in (2048, 1024, 512, 256, 64):
            chunks = max(args.chunks, 8 * 2048 // beats)
            stream = drp_workload.uniform(chunks, beats, args.seed)
            rows.append(("uniform, %d-beat chunks" % beats, measure(config, stream, args.seed)))
        stream = drp_workload.uniform(args.chunks, 2048, args.seed)
        wrap = Config(**dict(overrides, epoch=256 - args.chunks // 2))
        rows.append(("uniform, 2048-beat chunks, epoch wrap", measure(wrap, stream, args.seed)))
        stream = drp_workload.adversarial(args.chunks, 2048, seed=args.seed)
        rows.append(("1,024 codes x 16, 2048-beat chunks", measure(config, stream, args.seed)))
    elif args.adversarial:
        stream = drp_workload.adversarial(args.chunks, args.beats, seed=args.seed)
        rows.append(("1,024 codes x 16, %d-beat chunks" % args.beats, measure(config, stream, args.seed)))
    else:
        stream = drp_workload.uniform(args.chunks, args.beats, args.seed)
        rows.append(("uniform, %d-beat chunks" % args.beats, measure(config, stream, args.seed)))
    print(figure_table(rows))

    failed = False
    for label, result in rows:
        for error in result["errors"][:5]:
            print("%s: %s" % (label, error))
        failed |= bool(result["errors"])
    if args.min_rate is not None:
        rate = rows[0][1]["rate"]
        if rate < args.min_rate:
            print("rate %.3f below %.2f" % (rate, args.min_rate))
            failed = True
    print("PERF %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
