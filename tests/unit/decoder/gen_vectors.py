#!/usr/bin/env python3
"""Vectors for the decoder unit testbench, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rxpcs_model import framing, gf, rs  # noqa: E402

PERIOD = {8: 26, 4: 52, 1: 208}
WIDTH_CODE = {8: 2, 4: 1, 1: 0}


def received_word(rng, errors):
    message = [rng.randrange(1024) for _ in range(rs.K)]
    word = rs.encode(message)
    return word, inject(rng, word, errors)


def inject(rng, word, count):
    """Flip count distinct symbols; about a third of them through an I or T bit."""
    received = list(word)
    positions = rng.sample(range(rs.N), count)
    for q in positions:
        if rng.random() < 0.35:
            width = 8
            b = rng.randrange(framing.BLOCKS)
            bit = framing.code_bit_position(b, rng.randrange(2), width)
            q = bit // 10
            received[q] ^= 1 << (9 - bit % 10)
        else:
            received[q] ^= rng.randrange(1, 1024)
    return received


def beat_symbols(g, width):
    """Symbols that the four blocks of beat g touch."""
    touched = set()
    for b in range(4 * g, 4 * g + 4):
        first = framing.code_bit_position(b, 0, width)
        touched.update(range(first // 10, (first + 65) // 10 + 1))
    return sorted(touched)


def inject_burst(rng, word, width):
    """Up to 7 symbol errors inside the blocks of one or two neighbouring beats."""
    received = list(word)
    g = rng.randrange(20)
    touched = beat_symbols(g, width)
    if rng.random() < 0.3 and g < 19:
        touched += beat_symbols(g + 1, width)
    count = 7 if rng.random() < 0.5 else rng.randint(1, 6)
    for q in rng.sample(sorted(set(touched)), min(count, len(set(touched)))):
        received[q] ^= rng.randrange(1, 1024)
    return received


PARITY_ROWS = [[gf.alpha_pow(i * rs.degree(q)) for q in range(rs.K, rs.N)] for i in range(rs.PARITY)]


def parity_word(target):
    """Parity symbols alone whose syndromes are target, by elimination on the Vandermonde system."""
    size = rs.PARITY
    augmented = [row + [target[i]] for i, row in enumerate(PARITY_ROWS)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if augmented[r][column])
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        scale = gf.inv(augmented[column][column])
        augmented[column] = [gf.mul(scale, v) for v in augmented[column]]
        for r in range(size):
            if r != column and augmented[r][column]:
                factor = augmented[r][column]
                augmented[r] = [a ^ gf.mul(factor, b) for a, b in zip(augmented[r], augmented[column])]
    return [augmented[i][size] for i in range(size)]


def in_hole(received):
    """The degree rule accepts the word and the length rule refuses it."""
    return rs.ribm_decode(received, "degree").ok and not rs.ribm_decode(received, "length").ok


def hole_word(rng, word, index):
    """A word made from the codeword, whose locator has degree d below L with d roots in range.

    d symbol errors give Lambda of degree d, and a syndrome changed at index m alone raises L
    to d + m + 1 without changing Lambda, as long as d + m + 1 <= 7. The first word is the
    plain case, S_1 = 1 and every other syndrome 0, which gives Lambda = 1 and L = 2.
    """
    for _ in range(100):
        target = [0] * rs.PARITY
        if index == 0:
            target[1] = 1
            received = list(word)
        else:
            errors = rng.randint(0, rs.T - 1)
            target[rng.randint(0, rs.T - 1 - errors)] = rng.randrange(1, 1024)
            received = inject_symbols(rng, word, errors)
        for i, symbol in enumerate(parity_word(target)):
            received[rs.K + i] ^= symbol
        if index == 0:
            assert rs.syndromes(received) == target
        state = rs.ribm(rs.syndromes(received))
        if in_hole(received) and rs.poly_degree(state.locator) < state.length:
            return received
    raise RuntimeError("no word found in the degree rule's hole")


def inject_symbols(rng, word, count):
    received = list(word)
    for q in rng.sample(range(rs.N), count):
        received[q] ^= rng.randrange(1, 1024)
    return received


def error_count(rng):
    draw = rng.random()
    if draw < 0.08:
        return 0
    if draw < 0.75:
        return rng.randint(1, 7)
    return rng.randint(8, 10)


def codeword_record(received, width):
    synd = rs.syndromes(received)
    state = rs.ribm(synd)
    result = rs.ribm_decode(received, "length")
    masks = framing.symbol_masks(result.errors, width) if result.errors else [0] * framing.BLOCKS
    chunks = [framing.chunk_syndromes(framing.chunk_symbols(received, p)) for p in range(8)]
    assert framing.combine_syndromes(chunks) == synd
    return {
        "syndromes": synd,
        "chunks": chunks,
        "locator": state.locator,
        "evaluator": state.omega,
        "fail": int(state.failed),
        "length": 0 if state.failed else state.length,
        "hole": int(in_hole(received)),
        "bad": int(not result.ok),
        "count": min(len(result.errors), 15),
        "masks": masks,
        "beat_roots": max([0] + [sum(1 for q, _ in result.errors if framing.symbol_bit_place(q, 0, width)[0] // 4 == g) for g in range(20)]),
    }


def pack(values, bits):
    word = 0
    for i, v in enumerate(values):
        word |= v << (bits * i)
    return word


def schedule(rng, width, count, style):
    """(cycle, lane, codeword, position) for every chunk."""
    period = PERIOD[width]
    lanes = width
    per_codeword = 8 // width
    lane_period = period // per_codeword
    if style == "spread" and width > 1:
        # whole codewords apart without jitter, so all lanes deliver in one cycle to different slots
        skew = [rng.randrange(4) * period for _ in range(lanes)]
    elif style == "skewed" and width > 1:
        # some lanes whole codewords apart, so they deliver in one cycle to different slots
        skew = [rng.choice([0, period, 2 * period, 3 * period // 2, rng.randrange(3 * period)]) for _ in range(lanes)]
    elif style == "tight":
        skew = [rng.randrange(4) for _ in range(lanes)]
    else:
        skew = [0] * lanes
    events = []
    for lane in range(lanes):
        last = -100
        for n in range(count):
            for m in range(per_codeword):
                base = 40 + n * period + (m + 1) * lane_period + skew[lane]
                jitter = rng.randrange(3) if style not in ("aligned", "spread") else 0
                cycle = max(base + jitter, last + 10)
                last = cycle
                events.append((cycle, lane, n, lane + width * m))
    events.sort()
    return events


def write_run(directory, name, width, count, style, seed, clear=None, holes=False):
    rng = random.Random(seed)
    records = []
    for n in range(count):
        word = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
        if holes and n % 2 == 0:
            received = hole_word(rng, word, n // 2)
        elif rng.random() < 0.3:
            received = inject_burst(rng, word, width)
        else:
            received = inject(rng, word, error_count(rng))
        records.append(codeword_record(received, width))
    if clear is not None:
        # the first half is cut mid-traffic by a clear, the second half restarts at slot 0.
        # a clear some cycles after a delivery finds chunks still held and weighted
        half = count // 2
        first = schedule(rng, width, half, style)
        cut = first[len(first) // 2][0]
        second = schedule(rng, width, count - half, style)
        if clear:
            events = [(c, l, n, p, n % 8) for c, l, n, p in first if c <= cut]
        else:
            events = [(c, l, n, p, n % 8) for c, l, n, p in first if c < cut]
        cut += clear
        events.append((cut, 15, half, 0, 0))
        events += [(c + cut + 80, l, n + half, p, n % 8) for c, l, n, p in second]
    else:
        events = [(c, l, n, p, n % 8) for c, l, n, p in schedule(rng, width, count, style)]
    with open(os.path.join(directory, name + ".events.hex"), "w") as out:
        for cycle, lane, n, position, slot in events:
            word = (cycle << 152) | (lane << 148) | (slot << 144) | (position << 140)
            if lane == 15:
                word |= n
            else:
                word |= pack(records[n]["chunks"][position], 10)
            out.write("%044x\n" % word)
    with open(os.path.join(directory, name + ".expect.hex"), "w") as out:
        for r in records:
            word = pack(r["syndromes"], 10)
            word |= pack(r["locator"], 10) << 140
            word |= pack(r["evaluator"], 10) << 220
            word |= r["fail"] << 290
            word |= r["bad"] << 291
            word |= r["count"] << 292
            word |= r["length"] << 296
            out.write("%075x\n" % word)
    with open(os.path.join(directory, name + ".masks.hex"), "w") as out:
        for r in records:
            for g in range(20):
                word = pack([r["masks"][4 * g + s] for s in range(4)], 66)
                out.write("%066x\n" % word)
    return records


RUNS = [
    ("x8_aligned", 8, 60, "aligned"),
    ("x8_skewed", 8, 60, "skewed"),
    ("x8_tight", 8, 60, "tight"),
    ("x4_skewed", 4, 50, "skewed"),
    ("x4_aligned", 4, 40, "aligned"),
    ("x1", 1, 40, "aligned"),
    ("x8_clear", 8, 40, "skewed"),
    ("x8_spread", 8, 60, "spread"),
    ("x8_burst_clear", 8, 40, "aligned"),
    ("x8_spread_clear", 8, 40, "spread"),
    ("x8_backlog", 8, 80, "skewed"),
    ("x8_hole", 8, 40, "skewed"),
    ("x4_hole", 4, 24, "aligned"),
    ("x1_hole", 1, 20, "aligned"),
]

# every other codeword of these runs lies in the degree rule's hole
HOLE_RUNS = ("x8_hole", "x4_hole", "x1_hole")

# cycles from a delivery to the clear that cuts a run
CLEAR_DELAY = {"x8_clear": 0, "x8_burst_clear": 3, "x8_spread_clear": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    for index, (name, width, count, style) in enumerate(RUNS):
        records = write_run(args.directory, name, width, count, style, args.seed * 100 + index,
                            CLEAR_DELAY.get(name), name in HOLE_RUNS)
        bad = sum(r["bad"] for r in records)
        full = sum(1 for r in records if r["beat_roots"] == 7)
        hole = sum(r["hole"] for r in records)
        print("%s: %d codewords, %d bad, %d in the degree rule's hole, %d with 7 roots in one beat"
              % (name, len(records), bad, hole, full))


if __name__ == "__main__":
    main()
