#!/usr/bin/env python3
"""Line words and expected lane outputs for the lane unit testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from rxpcs_model import framing, receiver, transmitter  # noqa: E402

LEAD_BLOCKS = 300
LOOP_WORDS = 67

# the testbench's first word enters with the reset release, so the lane cuts its first block
# from the second word
START_BITS = 64


def lane_lines(transmission, lane):
    return [block.line for block in transmission.lanes[lane].blocks]


def whole_loops(lines, state):
    # 64 blocks are 67 words, so a stream of whole loops replays without a seam
    return lines + idle_lines(-len(lines) % 64, state)


def words_from_text(text):
    return [int(text[i:i + 64][::-1], 2) for i in range(0, len(text), 64)]


def words_from_lines(lines):
    return words_from_text("".join(framing.line_string(line) for line in lines))


def idle_lines(count, seed):
    return transmitter.fill_blocks(count, seed)


def spacing(width, period):
    return framing.BLOCKS * period // width


def tail_count(width, period):
    # enough idle blocks after the last codeword for three missed markers and the replay loop
    return 3 * (spacing(width, period) + 2) + 2 * LOOP_WORDS + 64


def build(name, rng):
    seed_fill = transmitter.FILL_SEED
    if name == "traffic":
        width, period, lane = 8, 2, 3
        per = spacing(width, period)
        mask = 0x155
        errors = [
            transmitter.HeaderError(6, 3 + 8 * 2, "illegal"),
            transmitter.HeaderError(7, 3 + 8 * 5, "illegal"),
            transmitter.HeaderError(7, 3 + 8 * 6, "swap"),
            transmitter.SymbolError(9, 200, 0x3FF),
            transmitter.FlipInversion(9, 3 + 8 * 4),
            transmitter.FlipMarker(lane, 6, am1_mask=1 << 17),
            transmitter.FlipMarker(lane, 8, am0_mask=(1 << 40) | (1 << 9)),
            transmitter.FlipMarker(lane, 10, am0_mask=0x1F << 20),
            transmitter.FakeMarker(22, 3 + 8 * 3),
            transmitter.FlipMarker(lane, 14, am1_mask=mask),
            transmitter.FlipMarker(lane, 15, am1_mask=framing.scrambler_advance(mask, per)),
            transmitter.FlipMarker(lane, 16, am1_mask=framing.scrambler_advance(mask, 2 * per)),
        ]
        codewords = transmitter.random_codewords(rng, 44)
        sent = transmitter.transmit(codewords, width=width, period=period, errors=errors)
        lines = idle_lines(LEAD_BLOCKS, seed_fill) + lane_lines(sent, lane)
        lines += idle_lines(tail_count(width, period), sent.lanes[lane].final_state)
        lines = whole_loops(lines, seed_fill)
    elif name == "long":
        width, period, lane = 8, 2, 6
        sent = transmitter.transmit(transmitter.random_codewords(rng, 90), width=width, period=period)
        lines = idle_lines(LEAD_BLOCKS, seed_fill) + lane_lines(sent, lane)
        lines += idle_lines(tail_count(width, period), sent.lanes[lane].final_state)
        lines = whole_loops(lines, seed_fill)
    elif name == "fallback":
        lane = 1
        first = transmitter.transmit(transmitter.random_codewords(rng, 12), width=8, period=2)
        second = transmitter.transmit(transmitter.random_codewords(rng, 20), width=4, period=2,
                                      seeds=transmitter.DEFAULT_SEEDS[4:8])
        lines = idle_lines(LEAD_BLOCKS, seed_fill) + lane_lines(first, lane) + lane_lines(second, lane)
        lines += idle_lines(tail_count(4, 2), second.lanes[lane].final_state)
        lines = whole_loops(lines, seed_fill)
    elif name == "x1":
        lane = 0
        sent = transmitter.transmit(transmitter.random_codewords(rng, 10), width=1, period=2,
                                    errors=[transmitter.SymbolError(3, 17, 0x2A5)])
        lines = idle_lines(LEAD_BLOCKS, seed_fill) + lane_lines(sent, lane)
        lines += idle_lines(tail_count(1, 2), sent.lanes[lane].final_state)
        lines = whole_loops(lines, seed_fill)
    elif name == "slip":
        width, period, lane = 8, 2, 5
        sent = transmitter.transmit(transmitter.random_codewords(rng, 40), width=width, period=period)
        lines = idle_lines(LEAD_BLOCKS, seed_fill) + lane_lines(sent, lane)
        lines += idle_lines(tail_count(width, period), sent.lanes[lane].final_state)
        lines = whole_loops(lines, seed_fill)
        text = "".join(framing.line_string(line) for line in lines)

        # one bit lost in traffic, one bit gained in the tail
        lost = (LEAD_BLOCKS + 130) * framing.BLOCK_BITS + 23
        gained = len(text) - (2 * LOOP_WORDS + 40) * 64
        text = text[:lost] + text[lost + 1:gained] + "1" + text[gained:]
        return words_from_text(text), lane
    else:
        raise ValueError("unknown vector set %s" % name)
    return words_from_lines(lines), lane


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    words, lane = build(args.name, rng)
    model = receiver.LaneModel(START_BITS).run(receiver.words_to_bits(words))
    flywheel = model.flywheel
    if model.locked:
        raise SystemExit("the stream must end in hunt so that its replayed tail is quiet")

    entries = []
    for entry in flywheel.entries:
        entries.append((entry.lock_lost << 67) | (entry.marker << 66) | (entry.chunk_start << 65)
                       | (entry.block_type << 64) | entry.data)
    syndromes = [(entry.tag << 140) | entry.data for entry in flywheel.syndrome_entries]
    counters = flywheel.counters
    counts = [model.header.header_errors, model.header.slips, counters.seed_mismatches,
              counters.marker_misses, counters.reloads, counters.lock_losses]

    # a word well inside the first run of marker lock
    lock_start = next(event[2] for event in flywheel.events if event[1] == receiver.LOCK)
    lock_end = next(event[2] for event in flywheel.events
                    if event[1] == receiver.HUNT and event[2] > lock_start)
    lock_word = (lock_start + lock_end) // 128

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "words.hex"), words, 16)
    write_lines(os.path.join(args.out, "entries.hex"), entries, 17)
    write_lines(os.path.join(args.out, "syndromes.hex"), syndromes, 40)
    write_lines(os.path.join(args.out, "counts.hex"), counts, 8)
    write_lines(os.path.join(args.out, "sizes.hex"), [len(words), len(entries), len(syndromes), lane, lock_word], 8)
    print("%s: %d words, %d entries, %d syndrome entries, counts %s, events %s"
          % (args.name, len(words), len(entries), len(syndromes), counts,
             [event[:2] for event in flywheel.events]))


if __name__ == "__main__":
    main()
