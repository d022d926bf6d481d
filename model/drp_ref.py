#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "drp_pkg.sv"

# SIZES
LANES = 8
WAYS = 4
SETS = 256
LOCAL_W = 12
ROW_W = 27

# HASH MATRIX
# Row j gives hash bit j as the parity of (code & HASH_ROW[j]).
HASH_ROW = (
    0x1D500001, 0x64860003, 0xFC340007, 0x7E63000E,
    0x46940019, 0xDBB00020, 0xBDD8006B, 0x2B7200C2,
    0x8FE10100, 0xDEA903BB, 0x3B1307E6, 0xFA700DC6,
    0x4E4C1B2F, 0x4DBD3CED, 0xCCB76032, 0x998DD1C1,
)

# RECORD FIELDS
REC_ROW_LSB = 32
REC_LOCAL_LSB = 59
REC_PART_LSB = 71
REC_NEW_BIT = 78
REC_OVERFLOW_BIT = 79


def package_mismatches(path=PACKAGE, text=None):
    """Compare the constants above with the package text."""
    if text is None:
        text = path.read_text()
    problems = []
    # an unpacked array lists row 0 first, a packed concatenation row 15 first
    body = re.search(r"HASH_ROWS?\b[^=;]*=\s*('?)\{(.*?)\};", text, re.S)
    if body is None:
        return ["hash matrix not found in rtl/drp_pkg.sv"]
    rows = [int(word.replace("_", ""), 16) for word in re.findall(r"32'h([0-9a-fA-F_]+)", body.group(2))]
    if not body.group(1):
        rows.reverse()
    if tuple(rows) != HASH_ROW:
        problems.append("HASH_ROW differs from rtl/drp_pkg.sv")
    expected = {
        "LANES": LANES, "WAYS": WAYS, "SETS": SETS, "LOCAL_W": LOCAL_W,
        "REC_ROW_LSB": REC_ROW_LSB, "REC_LOCAL_LSB": REC_LOCAL_LSB,
        "REC_PART_LSB": REC_PART_LSB, "REC_NEW_BIT": REC_NEW_BIT,
        "REC_OVERFLOW_BIT": REC_OVERFLOW_BIT,
    }
    for name, value in expected.items():
        found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
        if found is None or int(found.group(1)) != value:
            problems.append("%s differs from rtl/drp_pkg.sv" % name)
    return problems


def drp_hash(code):
    hash_value = 0
    for row, mask in enumerate(HASH_ROW):
        hash_value |= ((code & mask).bit_count() & 1) << row
    return hash_value


class Fields:
    __slots__ = ("hash", "partition", "bank", "set", "slice", "slice_partition", "lane")

    def __init__(self, code):
        self.hash = drp_hash(code)
        self.partition = self.hash & 0x7F
        self.bank = (self.hash >> 7) & 1
        self.set = self.hash >> 8
        self.slice = self.partition >> 5
        self.slice_partition = self.partition & 0x1F
        self.lane = 2 * self.slice + self.bank


def lane_of(code):
    hash_value = drp_hash(code)
    return 2 * ((hash_value >> 5) & 3) + ((hash_value >> 7) & 1)


# RECORDS
def pack_record(code, row, local, partition, new, overflow):
    return (code
            | row << REC_ROW_LSB
            | local << REC_LOCAL_LSB
            | partition << REC_PART_LSB
            | int(new) << REC_NEW_BIT
            | int(overflow) << REC_OVERFLOW_BIT)


def unpack_record(record):
    return {
        "code": record & 0xFFFFFFFF,
        "row": (record >> REC_ROW_LSB) & ((1 << ROW_W) - 1),
        "local": (record >> REC_LOCAL_LSB) & ((1 << LOCAL_W) - 1),
        "partition": (record >> REC_PART_LSB) & 0x7F,
        "new": (record >> REC_NEW_BIT) & 1,
        "overflow": (record >> REC_OVERFLOW_BIT) & 1,
    }


# CHUNKS
def split_chunks(beats):
    """Kept codes of each chunk as (row, code), in row order.

    A beat is (codes, keep, last) with keep one bit per lane. The beat number
    counts every beat of the chunk, also one with no kept lane.
    """
    chunks = []
    current = []
    beat_number = 0
    for codes, keep, last in beats:
        for lane in range(LANES):
            if keep >> lane & 1:
                current.append((8 * beat_number + lane, codes[lane]))
        beat_number += 1
        if last:
            chunks.append(current)
            current = []
            beat_number = 0
    return chunks, current


class Allocator:
    """Tables and counters of all slices for one chunk, fed in processing order."""

    def __init__(self, ways=WAYS):
        self.ways = ways
        self.entries = {}                       # code -> local code, or None after overflow
        self.set_fill = defaultdict(int)        # (lane, set) -> entries
        self.counter = defaultdict(int)         # partition -> next local code

    def process(self, row, code):
        fields = Fields(code)
        if code in self.entries:
            local = self.entries[code]
            if local is None:
                return pack_record(code, row, 0, fields.partition, False, True)
            return pack_record(code, row, local, fields.partition, False, False)
        key = (fields.lane, fields.set)
        if self.set_fill[key] >= self.ways:
            self.entries[code] = None
            return pack_record(code, row, 0, fields.partition, False, True)
        self.set_fill[key] += 1
        local = self.counter[fields.partition]
        self.counter[fields.partition] = local + 1
        self.entries[code] = local
        return pack_record(code, row, local, fields.partition, True, False)


def expected_chunk(chunk, ways=WAYS, order=None):
    """Records per lane when the codes are processed in the given order (row order by default)."""
    allocator = Allocator(ways)
    lanes = [[] for _ in range(LANES)]
    for row, code in (chunk if order is None else order):
        lanes[lane_of(code)].append(allocator.process(row, code))
    return lanes


def legal_order(chunk, generator):
    """A processing order that the crossbar can produce.

    Each output lane takes the codes of each input lane in row order, but may
    interleave input lanes freely, and the lanes run independently.
    """
    queues = defaultdict(list)
    for row, code in chunk:
        queues[(lane_of(code), row & 7)].append((row, code))
    keys = [key for key in queues]
    heads = {key: 0 for key in keys}
    order = []
    while keys:
        key = generator.choice(keys)
        order.append(queues[key][heads[key]])
        heads[key] += 1
        if heads[key] == len(queues[key]):
            keys.remove(key)
    return order


# CHECKER
def check_chunk(chunk, lanes, ways=WAYS, label="chunk"):
    """Return the rules that the records of one chunk break, as text."""
    errors = []
    accepted = dict(chunk)
    seen_rows = set()

    # identity, lane and row
    for lane, records in enumerate(lanes):
        for position, record in enumerate(records):
            fields = unpack_record(record)
            row = fields["row"]
            where = "%s lane %d record %d (row %d)" % (label, lane, position, row)
            if row not in accepted:
                errors.append("%s: no accepted code at this row" % where)
                continue
            if row in seen_rows:
                errors.append("%s: second record for this row" % where)
            seen_rows.add(row)
            if fields["code"] != accepted[row]:
                errors.append("%s: code %08x, accepted %08x" % (where, fields["code"], accepted[row]))
                continue
            code_fields = Fields(fields["code"])
            if code_fields.lane != lane:
                errors.append("%s: belongs on lane %d" % (where, code_fields.lane))
            if fields["partition"] != code_fields.partition:
                errors.append("%s: partition %d, hash gives %d" % (where, fields["partition"], code_fields.partition))
    for row in sorted(set(accepted) - seen_rows):
        errors.append("%s: no record for row %d" % (label, row))

    # order within an input lane
    for lane, records in enumerate(lanes):
        last_row = {}
        for position, record in enumerate(records):
            row = unpack_record(record)["row"]
            source = row & 7
            if source in last_row and row < last_row[source]:
                errors.append("%s lane %d record %d: row %d after row %d of the same input lane"
                              % (label, lane, position, row, last_row[source]))
            last_row[source] = max(row, last_row.get(source, -1))

    # flags, table fill and repeats in lane order
    new_locals = defaultdict(list)
    for lane, records in enumerate(lanes):
        state = {}
        fill = defaultdict(int)
        last_local = {}
        for position, record in enumerate(records):
            fields = unpack_record(record)
            code = fields["code"]
            code_fields = Fields(code)
            where = "%s lane %d record %d (code %08x)" % (label, lane, position, code)
            if fields["new"] and fields["overflow"]:
                errors.append("%s: both new and overflow" % where)
            if code not in state:
                if fill[code_fields.set] >= ways:
                    state[code] = None
                    if not fields["overflow"]:
                        errors.append("%s: set %d holds %d entries, overflow expected"
                                      % (where, code_fields.set, ways))
                    elif fields["local"] != 0:
                        errors.append("%s: overflow with local code %d" % (where, fields["local"]))
                    continue
                fill[code_fields.set] += 1
                state[code] = fields["local"]
                if not fields["new"]:
                    errors.append("%s: first record of the code without the new flag" % where)
                if fields["overflow"]:
                    errors.append("%s: overflow while set %d has room" % (where, code_fields.set))
                partition = fields["partition"]
                new_locals[partition].append((fields["local"], where))
                if partition in last_local and fields["local"] <= last_local[partition]:
                    errors.append("%s: local code %d not above %d given earlier on this lane"
                                  % (where, fields["local"], last_local[partition]))
                last_local[partition] = fields["local"]
                continue
            if state[code] is None:
                if not fields["overflow"] or fields["new"] or fields["local"] != 0:
                    errors.append("%s: repeat of an overflowed code must carry overflow only" % where)
                continue
            if fields["new"] or fields["overflow"]:
                errors.append("%s: repeat with a flag set" % where)
            if fields["local"] != state[code]:
                errors.append("%s: local code %d, first record had %d" % (where, fields["local"], state[code]))

    # dense local codes per partition
    for partition, given in sorted(new_locals.items()):
        values = sorted(local for local, _ in given)
        if values != list(range(len(values))):
            errors.append("%s partition %d: local codes %s are not 0 to %d once each"
                          % (label, partition, short_list(values), len(values) - 1))
    return errors


def short_list(values):
    if len(values) <= 8:
        return str(values)
    return "[%s, ..., %s]" % (", ".join(map(str, values[:4])), ", ".join(map(str, values[-2:])))


def check_stream(beats, events, ways=WAYS):
    """Check records and chunk ends in delivery order.

    events holds ("record", lane, record) and ("done",) in the order seen at
    the ports. Every record of a chunk must come before its done pulse.
    """
    chunks, _ = split_chunks(beats)
    errors = []
    lanes = [[] for _ in range(LANES)]
    index = 0
    for event in events:
        if event[0] == "done":
            if index >= len(chunks):
                errors.append("chunk done pulse %d with no chunk ended by TLAST" % index)
            else:
                errors.extend(check_chunk(chunks[index], lanes, ways, "chunk %d" % index))
            index += 1
            lanes = [[] for _ in range(LANES)]
        else:
            lanes[event[1]].append(event[2])
    if any(lanes):
        errors.append("records after the last chunk done pulse: %d" % sum(map(len, lanes)))
    if index < len(chunks):
        errors.append("%d chunks ended by TLAST, %d done pulses" % (len(chunks), index))
    return errors


def expected_stream(beats, ways=WAYS):
    events = []
    chunks, _ = split_chunks(beats)
    for chunk in chunks:
        for lane, records in enumerate(expected_chunk(chunk, ways)):
            events.extend(("record", lane, record) for record in records)
        events.append(("done",))
    return events


# FILES
def read_beats(path):
    """One beat a line: {last, keep[7:0], data[255:0]} as one hexadecimal number."""
    beats = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        codes = [(word >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]
        beats.append((codes, (word >> 256) & 0xFF, bool(word >> 264 & 1)))
    return beats


def read_events(path):
    """One event a line: 'LANE RECORD' in hexadecimal, or 'done'."""
    events = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "done":
            events.append(("done",))
        else:
            events.append(("record", int(words[0]), int(words[1], 16)))
    return events


def write_events(events, out):
    for event in events:
        if event[0] == "done":
            out.write("done\n")
        else:
            out.write("%d %020x\n" % (event[1], event[2]))


# SELF-TEST
def codes_in_one_set(count, generator):
    """Distinct codes that share lane and set, so the set overflows."""
    target = Fields(generator.getrandbits(32))
    found = []
    while len(found) < count:
        code = generator.getrandbits(32)
        fields = Fields(code)
        if fields.lane == target.lane and fields.set == target.set and code not in found:
            found.append(code)
    return found


def selftest_beats(generator, ways):
    beats = []
    pool = [generator.getrandbits(32) for _ in range(40)]

    # random repeats
    for beat in range(24):
        beats.append(([generator.choice(pool) for _ in range(LANES)], 0xFF, beat == 23))

    # overflowing set with ragged keep
    crowded = codes_in_one_set(ways + 2, generator)
    for beat in range(6):
        codes = [generator.choice(crowded + pool[:4]) for _ in range(LANES)]
        beats.append((codes, generator.getrandbits(8) | 1, beat == 5))

    # chunk with no kept code, then a one-beat chunk
    beats.append(([0] * LANES, 0x00, True))
    beats.append(([pool[0]] * LANES, 0x81, True))
    return beats


def mutate(events, kind, generator):
    """A known-bad copy of a correct event list."""
    events = list(events)
    record_positions = [i for i, event in enumerate(events) if event[0] == "record"]

    def field_edit(select, change):
        candidates = [i for i in record_positions if select(unpack_record(events[i][2]))]
        position = generator.choice(candidates)
        lane, record = events[position][1], events[position][2]
        fields = unpack_record(record)
        change(fields)
        events[position] = ("record", lane, pack_record(fields["code"], fields["row"], fields["local"],
                                                        fields["partition"], fields["new"], fields["overflow"]))
        return events

    if kind == "dropped record":
        del events[generator.choice(record_positions)]
    elif kind == "duplicated record":
        position = generator.choice(record_positions)
        events.insert(position, events[position])
    elif kind == "repeat with another local code":
        field_edit(lambda f: not f["new"] and not f["overflow"] and f["local"] > 0,
                   lambda f: f.update(local=f["local"] - 1))
    elif kind == "new flag missing":
        field_edit(lambda f: f["new"], lambda f: f.update(new=0))
    elif kind == "new flag on a repeat":
        field_edit(lambda f: not f["new"] and not f["overflow"], lambda f: f.update(new=1))
    elif kind == "local code skipped":
        field_edit(lambda f: f["new"], lambda f: f.update(local=f["local"] + 1))
    elif kind == "overflow flag missing":
        field_edit(lambda f: f["overflow"], lambda f: f.update(overflow=0))
    elif kind == "overflow before the set is full":
        field_edit(lambda f: f["new"], lambda f: f.update(new=0, overflow=1, local=0))
    elif kind == "input lane order broken":
        for position in record_positions:
            nxt = position + 1
            if nxt < len(events) and events[nxt][0] == "record" and events[nxt][1] == events[position][1]:
                first, second = unpack_record(events[position][2]), unpack_record(events[nxt][2])
                if first["row"] & 7 == second["row"] & 7 and first["code"] != second["code"]:
                    events[position], events[nxt] = events[nxt], events[position]
                    break
        else:
            raise RuntimeError("no pair of records to swap")
    elif kind == "record on the wrong lane":
        position = generator.choice(record_positions)
        events[position] = ("record", (events[position][1] + 1) % LANES, events[position][2])
    elif kind == "record after its chunk done":
        done = events.index(("done",))
        record = events.pop(done - 1)
        events.insert(done, record)
    elif kind == "chunk done missing":
        events.remove(("done",))
    else:
        raise ValueError(kind)
    return events


MUTATIONS = (
    "dropped record", "duplicated record", "repeat with another local code", "new flag missing",
    "new flag on a repeat", "local code skipped", "overflow flag missing",
    "overflow before the set is full", "input lane order broken", "record on the wrong lane",
    "record after its chunk done", "chunk done missing",
)


def selftest(seed, ways):
    generator = random.Random(seed)
    failures = 0

    problems = package_mismatches()
    for problem in problems:
        print("FAIL package: %s" % problem)
    failures += len(problems)
    altered = PACKAGE.read_text().replace("32'h%08x" % HASH_ROW[5], "32'h%08x" % (HASH_ROW[5] ^ 1))
    problems = package_mismatches(text=altered)
    if problems:
        print("altered package: rejected (%s)" % problems[0])
    else:
        print("FAIL altered package: accepted")
        failures += 1

    beats = selftest_beats(generator, ways)
    chunks, _ = split_chunks(beats)
    good = expected_stream(beats, ways)
    overflows = sum(1 for event in good if event[0] == "record" and unpack_record(event[2])["overflow"])
    print("selftest: %d beats, %d chunks, %d records, %d with overflow"
          % (len(beats), len(chunks), sum(1 for event in good if event[0] == "record"), overflows))

    # legal orders pass
    errors = check_stream(beats, good, ways)
    print("row order: %s" % ("accepted" if not errors else "REJECTED: " + errors[0]))
    failures += bool(errors)
    for trial in range(20):
        events = []
        for chunk in chunks:
            lanes = expected_chunk(chunk, ways, legal_order(chunk, generator))
            for lane in generator.sample(range(LANES), LANES):
                events.extend(("record", lane, record) for record in lanes[lane])
            events.append(("done",))
        errors = check_stream(beats, events, ways)
        if errors:
            print("legal order %d: REJECTED: %s" % (trial, errors[0]))
            failures += 1
    print("20 other legal orders: %s" % ("accepted" if not failures else "see above"))

    # known-bad lists fail
    for kind in MUTATIONS:
        errors = check_stream(beats, mutate(good, kind, generator), ways)
        if errors:
            print("bad list, %s: rejected (%s)" % (kind, errors[0]))
        else:
            print("FAIL bad list, %s: accepted" % kind)
            failures += 1

    print("SELFTEST %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Civet-DRP reference model")
    parser.add_argument("--selftest", action="store_true", help="check the checker on good and known-bad lists")
    parser.add_argument("--beats", help="input beats, one {last, keep, data} hex word a line")
    parser.add_argument("--check", help="records to check against --beats, 'LANE RECORD' or 'done' a line")
    parser.add_argument("--expect", action="store_true", help="print the records of --beats in row order")
    parser.add_argument("--ways", type=int, default=WAYS)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.seed, args.ways) else 1
    if not args.beats:
        parser.error("give --selftest, or --beats with --check or --expect")
    beats = read_beats(args.beats)
    if args.expect:
        write_events(expected_stream(beats, args.ways), sys.stdout)
        return 0
    if not args.check:
        parser.error("--beats needs --check or --expect")
    errors = check_stream(beats, read_events(args.check), args.ways)
    for error in errors[:20]:
        print(error)
    print("CHECK %s (%d errors)" % ("PASS" if not errors else "FAIL", len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
