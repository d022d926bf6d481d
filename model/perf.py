#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drp_ref  # noqa: E402
import drp_workload  # noqa: E402
from drp_ref import LANES  # noqa: E402

QUEUES = 8
SLICES = 4
BYTE = 0xFF
BENCH_TOLERANCE = 0.02

# sequencer states
CLEAR = 0
RUN = 1
DRAIN = 2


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
        self.ready_percent = 100
        self.epoch = 0
        for key, value in overrides.items():
            setattr(self, key, value)


# ROUND-ROBIN ARBITER
# Masks hold one bit per lane or bank. The grant is the lowest request above the
# last winner, else the lowest request, as in drp_switch_arbiter.
def arbitrate(request, above):
    masked = request & above
    if masked:
        return masked & -masked
    return request & -request


def above_of(winner):
    return ~((winner << 1) - 1) & BYTE


def ones(mask):
    return bin(mask).count("1")


class Lookup:
    __slots__ = ("code", "row", "chunk", "record", "insert")

    def __init__(self, code, row, chunk):
        self.code = code
        self.row = row
        self.chunk = chunk
        self.record = None
        self.insert = False


class Model:
    """Cycle model of the top, the front end and the four slices, as built.

    Each call of step() is one clock edge. The control state is kept register
    by register as in the RTL, and every signal of a cycle is formed from the
    registers of the edge before. Codes and rows travel with the control, and
    the function of each lookup comes from the reference model's rules.
    """

    def __init__(self, config, beats, seed=1):
        self.config = config
        self.beats = beats
        self.source = 0
        self.random = random.Random(seed)
        self.edge = 0

        # TOP INPUT
        self.tready = False
        self.beat_credits = config.beat_depth
        self.credit_return = False
        self.hold = None                         # beat waiting for a credit
        self.beat_out = None                     # beat register to the front end
        self.beat_number = 0
        self.chunk_in = 0
        self.lanes_taken = 0
        self.last_taken = False

        # SEQUENCER
        self.state = CLEAR
        self.done_in = 0
        self.done_seen = 0
        self.delivered_q = 0
        self.code_count = 0
        self.record_count = 0
        self.outstanding = 0
        self.chunk_done = False
        self.advance_out = False

        # FRONT-END INPUT
        self.switch_in = None                    # input register
        self.switch_fifo = deque()
        self.stage = None                        # hash stage, enqueued this cycle
        self.beat_credit = False

        # LANE POOLS
        self.room = [config.pool_depth - QUEUES] * LANES
        self.unmatched = [[0] * QUEUES for _ in range(LANES)]
        self.queued_one = [0] * LANES            # bank masks
        self.queued_two = [0] * LANES
        self.last_read = [False] * LANES
        self.queues = [[deque() for _ in range(QUEUES)] for _ in range(LANES)]

        # ALLOCATOR
        self.credit_in = 0
        self.xbar_credits = [config.xbar_depth] * QUEUES
        self.credit_some = BYTE if config.xbar_depth >= 1 else 0
        self.credit_more = BYTE if config.xbar_depth >= 2 else 0
        self.grant_above = [0] * QUEUES
        self.accept_above = [0] * LANES
        self.held_match = [0] * LANES
        self.held_lane = 0
        self.held_bank = 0

        # CROSSBAR
        self.xbar_read = [None] * QUEUES         # source register
        self.xbar_out = [None] * QUEUES          # output register

        # SLICE BANKS, by global bank
        self.bank_in = [None] * QUEUES
        self.bank_fifo = [deque() for _ in range(QUEUES)]
        self.rec_credits = [config.rec_depth] * QUEUES
        self.credit_back = [False] * QUEUES
        self.lookup = [None] * QUEUES            # stage 8
        self.match = [None] * QUEUES             # stage 9
        self.record = [None] * QUEUES            # stage 10
        self.rec_out = [None] * QUEUES           # stage 11
        self.xbar_credit = 0

        # SLICES
        self.entries = [[0, 0] for _ in range(SLICES)]   # window entries per bank
        self.favour_bank1 = [False] * SLICES
        self.clearing = [True] * SLICES
        self.clear_set = [0] * SLICES
        self.epoch = [config.epoch % 256] * SLICES
        self.advance = [False] * SLICES
        self.done = [False] * SLICES
        self.allocators = {}

        # RECORD LANES
        self.lane_in = [None] * QUEUES
        self.lane_fifo = [deque() for _ in range(QUEUES)]
        self.m_rec = [None] * QUEUES
        self.rec_credit = 0

        # MEASUREMENT
        self.events = []
        self.accept_edge = {}                    # (chunk, row) -> edge of the beat's handshake
        self.latencies = []
        self.first_accept = None
        self.last_done = None
        self.window_peak = 0
        self.codes = 0
        self.chunks_done = 0

    def allocator(self, chunk):
        if chunk not in self.allocators:
            self.allocators[chunk] = drp_ref.Allocator(self.config.ways)
        return self.allocators[chunk]

    def step(self):
        config = self.config
        self.edge += 1
        t = self.edge
        beat_credit = self.beat_credit
        beat_out = self.beat_out
        rec_out = self.rec_out[:]

        # SEQUENCER
        accepting = self.state == RUN
        drained = self.outstanding == 0 and self.lanes_taken == 0 and self.code_count == 0
        chunk_end = self.state == DRAIN and drained
        all_done = (self.done_seen | self.done_in) == (1 << SLICES) - 1
        if self.chunk_done:
            self.events.append(("done",))
            self.last_done = t
            self.chunks_done += 1

        # TOP INPUT
        accept = self.tready and self.source < len(self.beats)
        kept = 0
        last = False
        beat = None
        if accept:
            codes, kept, last = self.beats[self.source]
            beat = (codes, kept, self.beat_number, self.chunk_in)
            if self.first_accept is None:
                self.first_accept = t
            for lane in range(LANES):
                if kept >> lane & 1:
                    self.accept_edge[(self.chunk_in, 8 * self.beat_number + lane)] = t
            self.codes += ones(kept)
        accept_send = accept and kept != 0
        credit_ready = self.beat_credits != 0 or self.credit_return
        send_hold = self.hold is not None and credit_ready
        send_input = self.hold is None and accept_send and credit_ready
        load_hold = accept_send and not send_input
        hold_next = beat if load_hold else (self.hold if not send_hold else None)
        sent = self.hold if send_hold else (beat if send_input else None)
        credits_next = self.beat_credits + int(self.credit_return) - int(sent is not None)
        ready_next = (accepting and not (accept and last) and not self.last_taken
                      and (hold_next is None or credits_next != 0))

        # RECORD LANES
        delivered = 0
        rec_credit_next = 0
        m_rec_next = [None] * QUEUES
        for bank in range(QUEUES):
            ready = config.ready_percent >= 100 or self.random.randrange(100) < config.ready_percent
            output = self.m_rec[bank]
            if output is not None and ready:
                delivered += 1
                self.events.append(("record", bank, output.record))
            fifo = self.lane_fifo[bank]
            arriving = self.lane_in[bank]
            if output is None or ready:
                if fifo:
                    m_rec_next[bank] = fifo.popleft()
                    if arriving is not None:
                        fifo.append(arriving)
                elif arriving is not None:
                    m_rec_next[bank] = arriving
                if m_rec_next[bank] is not None:
                    rec_credit_next |= 1 << bank
                    loaded = m_rec_next[bank]
                    self.latencies.append(t - self.accept_edge[(loaded.chunk, loaded.row)])
            else:
                m_rec_next[bank] = output
                if arriving is not None:
                    fifo.append(arriving)
            assert len(fifo) <= config.rec_depth, "record FIFO overflow"

        # FRONT-END INPUT AND HASH STAGE
        head = self.switch_fifo[0] if self.switch_fifo else self.switch_in
        switch_accept = False
        if head is not None:
            switch_accept = all(self.room[lane] != 0 or not head[1] >> lane & 1 for lane in range(LANES))
        reserve = head[1] if switch_accept else 0
        if switch_accept and self.switch_fifo:
            self.switch_fifo.popleft()
            if self.switch_in is not None:
                self.switch_fifo.append(self.switch_in)
        elif self.switch_in is not None and not switch_accept:
            self.switch_fifo.append(self.switch_in)
        assert len(self.switch_fifo) <= config.beat_depth, "beat FIFO overflow"
        stage_next = head if switch_accept else None

        # ALLOCATOR
        # The second iteration of the allocation started last cycle runs beside the
        # first iteration of a new one, as in drp_switch_alloc.
        credit_one = self.credit_some | self.credit_in
        credit_two = self.credit_more | (self.credit_some & self.credit_in)
        offer_one = [0] * LANES
        offer_two = [0] * LANES
        grant_one = [0] * QUEUES
        for bank in range(QUEUES):
            bit = 1 << bank
            request_one = 0
            request_two = 0
            for lane in range(LANES):
                if self.queued_one[lane] & bit and credit_one & bit:
                    request_one |= 1 << lane
                if (self.queued_two[lane] & bit and credit_two & bit
                        and not self.held_lane >> lane & 1 and not self.held_bank & bit):
                    request_two |= 1 << lane
            grant_one[bank] = arbitrate(request_one, self.grant_above[bank])
            grant_two = arbitrate(request_two, self.grant_above[bank])
            for lane in range(LANES):
                if grant_one[bank] >> lane & 1:
                    offer_one[lane] |= bit
                if grant_two >> lane & 1:
                    offer_two[lane] |= bit
        match_one = [arbitrate(offer_one[lane], self.accept_above[lane]) for lane in range(LANES)]
        match_two = [arbitrate(offer_two[lane], self.accept_above[lane]) for lane in range(LANES)]
        matched_one = 0
        matched_two = 0
        offered_one = 0
        offered_two = 0
        for lane in range(LANES):
            matched_one |= match_one[lane]
            matched_two |= match_two[lane]
            if offer_one[lane]:
                offered_one |= 1 << lane
            if offer_two[lane]:
                offered_two |= 1 << lane

        # LANE POOLS AND READS
        xbar_read_next = [None] * QUEUES
        stage_keep = self.stage[1] if self.stage is not None else 0
        for lane in range(LANES):
            both = match_one[lane] & match_two[lane]
            assert not both, "two matches of one queue in one cycle"
            select = self.held_match[lane] | match_two[lane]
            assert select & (select - 1) == 0, "two reads of one pool in one cycle"
            if select:
                bank = select.bit_length() - 1
                assert xbar_read_next[bank] is None, "two lanes read for one bank"
                xbar_read_next[bank] = self.queues[lane][bank].popleft()
            enqueue_bank = -1
            if stage_keep >> lane & 1:
                codes, _, number, chunk = self.stage
                enqueue_bank = drp_ref.lane_of(codes[lane])
                self.queues[lane][enqueue_bank].append(Lookup(codes[lane], 8 * number + lane, chunk))
            queued_one = 0
            queued_two = 0
            for bank in range(QUEUES):
                taken = (match_one[lane] >> bank & 1) + (match_two[lane] >> bank & 1)
                count = self.unmatched[lane][bank] + (bank == enqueue_bank) - taken
                assert count >= 0
                self.unmatched[lane][bank] = count
                if count > 0:
                    queued_one |= 1 << bank
                if count > 1:
                    queued_two |= 1 << bank
            self.queued_one[lane] = queued_one
            self.queued_two[lane] = queued_two
            self.room[lane] += int(self.last_read[lane]) - (reserve >> lane & 1)
            assert self.room[lane] >= 0
            self.last_read[lane] = bool((self.held_lane | offered_two) >> lane & 1)

        # SLICES
        issue_mask = 0
        done_next = [False] * SLICES
        for index in range(SLICES):
            low = 2 * index
            clearing = self.clearing[index]
            ready = []
            for bank in (low, low + 1):
                has_head = self.bank_in[bank] is not None or bool(self.bank_fifo[bank])
                has_credit = self.rec_credits[bank] != 0 or self.credit_back[bank]
                ready.append(has_head and has_credit and not clearing)
            entries = self.entries[index]
            used = entries[0] + entries[1] + sum(
                int(stage[bank] is not None) for stage in (self.lookup, self.match) for bank in (low, low + 1))
            room_one = used <= config.window - 1
            room_two = used <= config.window - 2
            favour = self.favour_bank1[index]
            issue = (ready[0] and (room_two or (room_one and (not ready[1] or not favour))),
                     ready[1] and (room_two or (room_one and (not ready[0] or favour))))
            if ready[0] and ready[1] and room_one and not room_two:
                self.favour_bank1[index] = not favour

            # The allocation at stage 10 uses the counters in bank order, so the
            # function is taken bank 0 first.
            for offset, bank in enumerate((low, low + 1)):
                write = entries[offset] > 0 and not issue[offset] and not clearing
                insert = self.match[bank] is not None and self.match[bank].insert
                entries[offset] += int(insert) - int(write)
                found = self.lookup[bank]
                if found is not None:
                    found.record = self.allocator(found.chunk).process(found.row, found.code)
                    found.insert = bool(found.record >> drp_ref.REC_NEW_BIT & 1)
                self.rec_out[bank] = self.record[bank]
                self.record[bank] = self.match[bank]
                self.match[bank] = found
                issued = None
                if issue[offset]:
                    issue_mask |= 1 << bank
                    if self.bank_fifo[bank]:
                        issued = self.bank_fifo[bank].popleft()
                        if self.bank_in[bank] is not None:
                            self.bank_fifo[bank].append(self.bank_in[bank])
                    else:
                        issued = self.bank_in[bank]
                elif self.bank_in[bank] is not None:
                    self.bank_fifo[bank].append(self.bank_in[bank])
                assert len(self.bank_fifo[bank]) <= config.xbar_depth, "bank FIFO overflow"
                self.lookup[bank] = issued
                self.rec_credits[bank] += int(self.credit_back[bank]) - int(issue[offset])
                assert 0 <= self.rec_credits[bank] <= config.rec_depth
                self.credit_back[bank] = bool(self.rec_credit >> bank & 1)
                self.bank_in[bank] = self.xbar_out[bank]
            self.window_peak = max(self.window_peak, entries[0] + entries[1])
            assert entries[0] + entries[1] <= config.window, "window overflow"

            # epoch and table clear
            if clearing:
                self.clear_set[index] += 1
                if self.clear_set[index] == config.sets:
                    self.clearing[index] = False
                    done_next[index] = True
            if self.advance[index]:
                self.entries[index] = [0, 0]
                self.epoch[index] = (self.epoch[index] + 1) % 256
                if self.epoch[index] == 0:
                    self.clearing[index] = True
                    self.clear_set[index] = 0
                else:
                    done_next[index] = True
            self.advance[index] = self.advance_out

        # ALLOCATOR AND CROSSBAR REGISTERS
        for bank in range(QUEUES):
            bit = 1 << bank
            credits = self.xbar_credits[bank] + int(bool(self.credit_in & bit))
            taken = int(bool(matched_one & bit)) + int(bool(matched_two & bit))
            self.xbar_credits[bank] = credits - taken
            assert self.xbar_credits[bank] >= 0
            self.credit_some = (self.credit_some & ~bit) | (bit if credits > taken else 0)
            self.credit_more = (self.credit_more & ~bit) | (bit if credits > taken + 1 else 0)
            if matched_one & bit:
                self.grant_above[bank] = above_of(grant_one[bank])
        for lane in range(LANES):
            if offered_one >> lane & 1:
                self.accept_above[lane] = above_of(match_one[lane])
        self.credit_in = self.xbar_credit
        self.held_match = match_one
        self.held_bank = matched_one
        self.held_lane = offered_one
        self.xbar_credit = issue_mask
        self.xbar_out = self.xbar_read
        self.xbar_read = xbar_read_next

        # FRONT-END REGISTERS
        self.stage = stage_next
        self.beat_credit = switch_accept
        self.switch_in = beat_out

        # RECORD LANE REGISTERS
        self.lane_in = rec_out
        self.m_rec = m_rec_next
        self.rec_credit = rec_credit_next

        # SEQUENCER REGISTERS
        self.outstanding += self.code_count - self.record_count
        self.record_count = self.delivered_q
        self.delivered_q = delivered
        self.code_count = ones(self.lanes_taken)
        done_mask = sum(1 << index for index in range(SLICES) if self.done[index])
        if self.state == CLEAR:
            self.done_seen = 0 if all_done else self.done_seen | self.done_in
        if self.state == CLEAR and all_done:
            self.state = RUN
        elif self.state == RUN and self.last_taken:
            self.state = DRAIN
        elif chunk_end:
            self.state = CLEAR
        self.done_in = done_mask
        self.done = done_next
        self.chunk_done = chunk_end
        self.advance_out = chunk_end

        # TOP INPUT REGISTERS
        self.beat_credits = credits_next
        assert 0 <= self.beat_credits <= config.beat_depth
        self.credit_return = beat_credit
        self.hold = hold_next
        self.beat_out = sent
        self.tready = ready_next
        self.lanes_taken = kept if accept else 0
        self.last_taken = accept and last
        if accept:
            self.source += 1
            self.beat_number = 0 if last else self.beat_number + 1
            self.chunk_in += int(last)

    def run(self, limit=10_000_000):
        chunks = sum(1 for beat in self.beats if beat[2])
        while self.chunks_done < chunks:
            self.step()
            assert self.edge < limit, "no progress"
        return self


def measure(config, beats, seed=1):
    model = Model(config, beats, seed).run()
    errors = drp_ref.check_stream(beats, model.events, config.ways)
    return {
        "chunks": model.chunks_done,
        "cycles": model.last_done - model.first_accept,
        "rate": model.codes / (model.last_done - model.first_accept),
        "min_latency": min(model.latencies),
        "max_latency": max(model.latencies),
        "window_peak": model.window_peak,
        "errors": errors,
    }


def bench_figure(path):
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if words[:2] == ["FIGURE", "codes_per_cycle"] and len(words) == 3:
            return float(words[2])
    raise SystemExit("perf: no FIGURE codes_per_cycle line in %s" % path)


def figure_table(rows):
    lines = ["%-40s %6s %7s %7s %8s %7s %6s" % ("workload", "chunks", "cycles", "rate", "latency", "window", "check")]
    for label, result in rows:
        lines.append("%-40s %6d %7d %7.3f %4d-%-3d %7d %6s" % (
            label, result["chunks"], result["cycles"], result["rate"], result["min_latency"],
            result["max_latency"], result["window_peak"], "pass" if not result["errors"] else "FAIL"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Civet-DRP cycle-level performance model")
    parser.add_argument("--chunks", type=int, default=4)
    parser.add_argument("--beats", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stream", help="beats from a file, one {last, keep, data} hex word a line")
    parser.add_argument("--bench", help="log of the bench run that gave --stream, compared with the model")
    parser.add_argument("--beat-depth", type=int)
    parser.add_argument("--xbar-depth", type=int)
    parser.add_argument("--rec-depth", type=int)
    parser.add_argument("--window", type=int)
    parser.add_argument("--ready-percent", type=int, default=100)
    parser.add_argument("--epoch", type=int, default=0, help="epoch at the start, to place a wrap in the run")
    parser.add_argument("--adversarial", action="store_true")
    parser.add_argument("--sweep", action="store_true", help="the table of the run record")
    parser.add_argument("--min-rate", type=float, help="fail when the first rate is lower")
    args = parser.parse_args()
    if args.bench and not args.stream:
        parser.error("--bench needs --stream")

    overrides = {"ready_percent": args.ready_percent, "epoch": args.epoch}
    for key in ("beat_depth", "xbar_depth", "rec_depth", "window"):
        if getattr(args, key) is not None:
            overrides[key] = getattr(args, key)
    config = Config(**overrides)
    print("depths: beat %d, xbar %d, record %d, window %d, ways %d" % (
        config.beat_depth, config.xbar_depth, config.rec_depth, config.window, config.ways))

    rows = []
    if args.stream:
        rows.append((Path(args.stream).name, measure(config, drp_ref.read_beats(args.stream), args.seed)))
    elif args.sweep:
        for seed in range(args.seed, args.seed + 6):
            stream = drp_workload.uniform(args.chunks, 2048, seed)
            rows.append(("uniform, 2048-beat chunks, seed %d" % seed, measure(config, stream, seed)))
        for beats in (1024, 512, 256, 64):
            chunks = args.chunks * 2048 // beats
            stream = drp_workload.uniform(chunks, beats, args.seed)
            rows.append(("uniform, %d-beat chunks" % beats, measure(config, stream, args.seed)))
        stream = drp_workload.uniform(args.chunks, 2048, args.seed)
        wrap = Config(**dict(overrides, epoch=256 - args.chunks // 2))
        rows.append(("uniform, 2048-beat chunks, epoch wrap", measure(wrap, stream, args.seed)))
        slow = Config(**dict(overrides, ready_percent=70))
        rows.append(("uniform, 2048-beat chunks, ready 70%", measure(slow, stream, args.seed)))
        stream = drp_workload.adversarial(args.chunks, 2048, seed=args.seed)
        rows.append(("1,024 codes x 16, 2048-beat chunks", measure(config, stream, args.seed)))
    elif args.adversarial:
        stream = drp_workload.adversarial(args.chunks, args.beats, seed=args.seed)
        rows.append(("1,024 codes x 16, %d-beat chunks" % args.beats, measure(config, stream, args.seed)))
    else:
        stream = drp_workload.uniform(args.chunks, args.beats, args.seed)
        rows.append(("uniform, %d-beat chunks, seed %d" % (args.beats, args.seed), measure(config, stream, args.seed)))
    print(figure_table(rows))

    failed = False
    for label, result in rows:
        for error in result["errors"][:5]:
            print("%s: %s" % (label, error))
        failed |= bool(result["errors"])
    rate = rows[0][1]["rate"]
    if args.min_rate is not None and rate < args.min_rate:
        print("rate %.3f below %.2f" % (rate, args.min_rate))
        failed = True
    if args.bench:
        figure = bench_figure(args.bench)
        print("bench %.3f, model %.3f, difference %+.3f" % (figure, rate, rate - figure))
        if abs(rate - figure) > BENCH_TOLERANCE:
            print("model and bench differ by more than %.2f" % BENCH_TOLERANCE)
            failed = True
    print("PERF %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
