#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drp_ref import LANES, lane_of  # noqa: E402

LCG_MULTIPLIER = 6364136223846793005
LCG_INCREMENT = 1442695040888963407
MASK64 = (1 << 64) - 1


class Lcg:
    """64-bit linear congruential generator, upper half as the output.

    The sequence is part of the workload definition, so that a testbench can
    repeat it, and must not change.
    """

    def __init__(self, seed):
        self.state = seed & MASK64

    def next32(self):
        self.state = (self.state * LCG_MULTIPLIER + LCG_INCREMENT) & MASK64
        return self.state >> 32

    def below(self, count):
        return (self.next32() * count) >> 32


def fresh_code(generator, bank, used):
    while True:
        code = generator.next32()
        if code not in used and lane_of(code) == bank:
            return code


def uniform_chunk(generator, beats):
    """One chunk of the specified workload, as a list of beats."""
    used = set()
    by_bank = [[] for _ in range(LANES)]
    chunk = []
    for beat in range(beats):
        codes = []
        for _ in range(LANES):
            bank = generator.next32() >> 29
            is_new = generator.next32() >> 28 == 0
            if is_new or not by_bank[bank]:
                code = fresh_code(generator, bank, used)
                used.add(code)
                by_bank[bank].append(code)
            else:
                code = by_bank[bank][generator.below(len(by_bank[bank]))]
            codes.append(code)
        chunk.append((codes, 0xFF, beat == beats - 1))
    return chunk


def uniform(chunks, beats, seed=1):
    generator = Lcg(seed)
    stream = []
    for _ in range(chunks):
        stream.extend(uniform_chunk(generator, beats))
    return stream


def adversarial(chunks, beats=2048, repeats=16, seed=1):
    """Chunks of beats x 8 / repeats distinct codes, each repeated, in random order.

    Outside the specified workload: codes are not spread over the banks per
    occurrence, so the bank with the most distinct codes sets the rate.
    """
    generator = Lcg(seed)
    stream = []
    for _ in range(chunks):
        used = set()
        distinct = []
        while len(distinct) < beats * LANES // repeats:
            code = generator.next32()
            if code not in used:
                used.add(code)
                distinct.append(code)
        slots = [code for code in distinct for _ in range(repeats)]
        for position in range(len(slots) - 1, 0, -1):
            other = generator.below(position + 1)
            slots[position], slots[other] = slots[other], slots[position]
        for beat in range(beats):
            stream.append((slots[LANES * beat:LANES * beat + LANES], 0xFF, beat == beats - 1))
    return stream


def beat_word(codes, keep, last):
    word = int(last) << 264 | keep << 256
    for lane, code in enumerate(codes):
        word |= code << (32 * lane)
    return word


def write_beats(stream, path):
    with open(path, "w") as out:
        for codes, keep, last in stream:
            out.write("%067x\n" % beat_word(codes, keep, last))


def main():
    parser = argparse.ArgumentParser(description="Civet-DRP workload: one {last, keep, data} hex word per beat")
    parser.add_argument("--chunks", type=int, default=2)
    parser.add_argument("--beats", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--adversarial", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.adversarial:
        stream = adversarial(args.chunks, args.beats, seed=args.seed)
    else:
        stream = uniform(args.chunks, args.beats, args.seed)
    write_beats(stream, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
