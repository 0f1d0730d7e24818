#!/usr/bin/env python3
"""Generate the testbenches' input vectors and expected outputs into tests/cases/."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from rxpcs_model import framing, receiver, rs, transmitter  # noqa: E402
from rxpcs_model.framing import CONTROL, DATA  # noqa: E402

LANES = 8
LANE_WORDS = 20480
BEATS = 20
PARAM_WORDS = 256
INDEX_TAG = 0x1D0C5E
INDEX_END = 0xA5
BLOCK = framing.BLOCK_BITS

# parameter words shared with tb/rxpcs_tb.sv
P_WIDTH = 0
P_MARKER_PERIOD = 1
P_WORDS = 2
P_BASE = 3
P_COUNT = 4
P_WIDTH_B = 5
P_MARKER_PERIOD_B = 6
P_SWITCH_WORD = 7
P_CODEWORDS = 8
P_EVENT = 9
P_LANE_A = 16
P_LANE_B = 24
P_LANE_C = 32
P_LANE_D = 40
P_LANE_E = 48
P_LIST_COUNT = 63
P_LIST = 64

# the earliest word at which a lane can see its first marker after the bench's bring-up
EARLIEST_MARKER_WORD = 100

# a bit slip or a cut leaves the lane misframed until header lock is lost
MISFRAMED_BLOCKS = 160


def index_payload(number):
    return (INDEX_TAG << 40) | ((number & 0xFFFFFFFF) << 8) | INDEX_END


def control_payload(rng):
    payload = rng.getrandbits(64)
    if payload & 0xFF == 0:
        payload |= 0x11
    return payload


def random_content(rng, number, control_fraction=0.1, idle_fraction=0.0, structured=False):
    """77 payload blocks; the first carries the codeword's index."""
    content = [(DATA, index_payload(number))]
    for i in range(1, framing.PAYLOAD_BLOCKS):
        if structured:
            value = (number << 32) | (i << 16) | 0x5A5A
        else:
            value = rng.getrandbits(64)
        if rng.random() < control_fraction:
            if rng.random() < idle_fraction:
                content.append((CONTROL, value & ~0xFF))
            else:
                content.append((CONTROL, value if value & 0xFF else value | 0x11))
        else:
            content.append((DATA, value))
    return content


def pattern_content(rng, number, width, pattern):
    """Types by codeword block b: 'cd' alternates from block 1, 'dccd' repeats per readout group."""
    content = []
    for b in framing.payload_blocks(width):
        if b == 0:
            content.append((DATA, index_payload(number)))
            continue
        if pattern == "cd":
            control = b % 2 == 1
        else:
            control = b % 4 in (1, 2)
        content.append((CONTROL, control_payload(rng)) if control else (DATA, rng.getrandbits(64)))
    return content


def idle_content(number):
    """An idle link: every block is a control block, all idle but the indexed first one."""
    return [(CONTROL, index_payload(number))] + [(CONTROL, 0)] * (framing.PAYLOAD_BLOCKS - 1)


class CodewordInfo:

    def __init__(self, number, width):
        self.number = number
        self.width = width
        self.starts = [[] for _ in range(LANES)]
        self.marker_before = False
        self.tainted = False
        self.received = None
        self.keys = None
        self.outcome = None


class Case:
    """Lane line bits built from one or more transmitter segments, with channel edits."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.texts = [""] * LANES
        self.codewords = {}
        self.params = [0] * PARAM_WORDS
        self.next_number = 0
        self.states = {}
        self.illegal = [[] for _ in range(LANES)]
        self.marker_ends = [[] for _ in range(LANES)]

    def lead(self, skews, offsets):
        """Idle fill before the first segment: skews in whole blocks plus offsets in bits."""
        for lane in range(LANES):
            bits = skews[lane] * BLOCK + offsets[lane]
            if bits == 0:
                continue
            count = -(-bits // BLOCK)
            seed = framing.scrambler_advance(transmitter.FILL_SEED, 7 * lane + 1)
            text = "".join(framing.line_string(line) for line in transmitter.fill_blocks(count, seed))
            self.texts[lane] += text[len(text) - bits:]

    def even_up(self):
        """Idle fill that brings every lane to the length of the longest."""
        longest = max(len(text) for text in self.texts)
        missing = [longest - len(text) for text in self.texts]
        self.lead([bits // BLOCK for bits in missing], [bits % BLOCK for bits in missing])

    def segment(self, contents, width, period, phase=0, seeds=None, errors=()):
        """Append codewords at one width; lanes past the width idle at zero."""
        if seeds is None:
            seeds = [self.states.get(lane, transmitter.DEFAULT_SEEDS[lane]) for lane in range(width)]
        base = self.next_number
        for lane in range(width, LANES):
            self.texts[lane] = self.texts[lane].ljust(len(self.texts[0]), "0")
        tx = transmitter.transmit(contents, width=width, period=period, seeds=seeds, phase=phase,
                                  errors=errors, tail_blocks=0)
        for n in range(len(contents)):
            self.codewords[base + n] = CodewordInfo(base + n, width)
        for stream in tx.lanes:
            lane = stream.lane
            position = len(self.texts[lane])
            pieces = []
            for block in stream.blocks:
                if block.codeword >= 0 and block.kind in ("payload", "fec"):
                    self.codewords[base + block.codeword].starts[lane].append(position)
                if block.kind == "am0":
                    self.codewords[base + block.codeword].marker_before = True
                if block.kind == "am1":
                    self.marker_ends[lane].append(position + BLOCK)
                if not framing.header_legal(block.line):
                    self.illegal[lane].append(position)
                pieces.append(framing.line_string(block.line))
                position += BLOCK
            self.texts[lane] += "".join(pieces)
            advanced = len(contents) * framing.blocks_per_lane(width)
            self.states[lane] = framing.scrambler_advance(seeds[lane], advanced)
        for record in tx.codewords:
            info = self.codewords[base + record.number]
            info.received = list(record.received)
            info.keys = list(record.keys)
        self.next_number += len(contents)
        return tx, base

    def edit(self, lane, position, delete=0, insert=""):
        """Cut or insert line bits at a bit position; the lane is misframed from there."""
        text = self.texts[lane]
        self.texts[lane] = text[:position] + insert + text[position + delete:]
        shift = len(insert) - delete
        for info in self.codewords.values():
            moved = []
            for start in info.starts[lane]:
                if start + BLOCK > position and start < position + delete + MISFRAMED_BLOCKS * BLOCK:
                    info.tainted = True
                moved.append(start + shift if start >= position + delete else start)
            info.starts[lane] = moved
        self.marker_ends[lane] = [end + shift if end > position + delete else end for end in self.marker_ends[lane]]

    def decode(self):
        for info in self.codewords.values():
            info.outcome = receiver.decode_codeword(info.received, info.keys, info.width, rule="length")

    def write(self, folder, base=None, last=None):
        self.decode()
        words = max(-(-len(text) // 64) for text in self.texts) + 8
        if words > LANE_WORDS:
            raise SystemExit("%s: %d words a lane, over %d" % (self.name, words, LANE_WORDS))
        if base is None:
            base = min(n for n, info in self.codewords.items() if info.marker_before
                       and min(info.starts[lane][0] for lane in range(info.width)) >= EARLIEST_MARKER_WORD * 64)
        if last is None:
            last = max(self.codewords)
        self.params[P_WORDS] = words
        self.params[P_BASE] = base
        self.params[P_COUNT] = last - base + 1
        os.makedirs(folder, exist_ok=True)

        with open(os.path.join(folder, "lanes.hex"), "w") as out:
            for lane in range(LANES):
                text = self.texts[lane].ljust(words * 64, "0")
                out.write("@%x\n" % (lane * LANE_WORDS))
                for i in range(words):
                    out.write("%016x\n" % int(text[64 * i:64 * i + 64][::-1], 2))

        with open(os.path.join(folder, "params.hex"), "w") as out:
            for value in self.params:
                out.write("%08x\n" % (value & 0xFFFFFFFF))

        with open(os.path.join(folder, "codewords.hex"), "w") as out:
            for n in range(base, last + 1):
                out.write("%072x\n" % self.codeword_word(self.codewords[n]))

        with open(os.path.join(folder, "beats.hex"), "w") as out:
            for n in range(base, last + 1):
                for entry in self.beat_words(self.codewords[n]):
                    out.write("%067x\n" % entry)

    def codeword_word(self, info):
        """{roots of a bad codeword, corrected symbols, per lane {first word, last word}}."""
        value = 0
        for lane in range(LANES):
            if lane < info.width:
                first = info.starts[lane][0] // 64
                last = (info.starts[lane][-1] + BLOCK - 1) // 64
            else:
                first = last = 0xFFFF
            value |= ((first << 16) | last) << (32 * lane)
        errors = len(info.outcome.result.errors)
        if info.outcome.bad:
            value |= errors << 272
        else:
            value |= errors << 256
        return value

    def beat_words(self, info):
        """20 readout groups: {marker, tainted, bad, end, ctl_keep, pay_keep, slot data}."""
        entries = [0] * BEATS
        for beat in receiver.readout(info.outcome, info.width, info.number):
            data = 0
            for slot in range(4):
                mask = ((1 << 64) - 1) << (64 * slot)
                data |= (beat.pay_data & mask) if beat.pay_keep >> slot & 1 else (beat.ctl_data & mask)
            entries[beat.group] = (data | beat.pay_keep << 256 | beat.ctl_keep << 260 | beat.cw_end << 264)
        flags = (int(info.outcome.bad) << 265) | (int(info.tainted) << 266) | (int(info.marker_before) << 267)
        return [entry | flags for entry in entries]


# error patterns

def symbol_errors(rng, number, count, avoid_first=True):
    """count symbol errors at distinct positions, away from block 0 where the index sits."""
    protected = set()
    if avoid_first:
        for m in range(framing.CODE_BITS):
            protected.add(framing.code_bit_position(0, m, 8) // 10)
    positions = rng.sample([q for q in range(rs.N) if q not in protected], count)
    return [transmitter.SymbolError(number, q, rng.randrange(1, 1024)) for q in positions]


def bad_symbol_errors(rng, number, count, received, width):
    """Symbol errors that both verdict rules of the decoder call uncorrectable."""
    for _ in range(100):
        errors = symbol_errors(rng, number, count)
        symbols = framing.symbols_from_blocks(received, width)
        for error in errors:
            symbols[error.q] ^= error.value
        if all(not rs.ribm_decode(symbols, rule).ok for rule in ("degree", "length")):
            return errors
    raise SystemExit("no uncorrectable pattern of %d errors found" % count)


def block_symbols(b, width):
    """Symbols q that start in codeword block b, in order (the Chien points of its slot)."""
    start = framing.code_bit_position(b, 0, width)
    return list(range(-(-start // 10), (start + framing.CODE_BITS - 1) // 10 + 1))


def burst_errors(rng, number, width, layout):
    """Symbol errors gathered in one readout beat: layout lists (slot, count) pairs.

    The beat is drawn among those whose slots own enough points, away from block 0.
    """
    beats = [g for g in range(BEATS)
             if all(len(block_symbols(4 * g + slot, width)) >= count for slot, count in layout)
             and not (g == 0 and any(slot == 0 for slot, _ in layout))]
    beat = rng.choice(beats)
    errors = []
    for slot, count in layout:
        for q in sorted(rng.sample(block_symbols(4 * beat + slot, width), count)):
            errors.append(transmitter.SymbolError(number, q, rng.randrange(1, 1024)))
    return errors


# every divider of the Chien pool takes roots from each slot, counting up from slot 0 and
# down from slot 3
BURST_LAYOUTS = [
    [(0, 7)], [(1, 7)], [(2, 7)], [(3, 7)],
    [(0, 4), (1, 3)], [(2, 3), (3, 4)], [(0, 5), (3, 2)], [(1, 6), (2, 1)],
    [(0, 1), (3, 6)], [(1, 3), (2, 4)], [(0, 2), (1, 2), (2, 2), (3, 1)], [(0, 3), (2, 2), (3, 2)],
]


def swap_errors(rng, number, value=0x020):
    """Symbol errors whose key equation meets a discrepancy of value at an iteration that swaps.

    A single error of that value gives it as S_0 in the first iteration. Otherwise patterns
    are drawn until a later iteration shows it.
    """
    for _ in range(20000):
        errors = symbol_errors(rng, number, rng.randrange(2, 8))
        word = [0] * rs.N
        for error in errors:
            word[error.q] ^= error.value
        states = rs.ribm(rs.syndromes(word), trace=True)
        if any(state.delta[0] == value and state.k >= 0 for state in states[1:rs.PARITY]):
            return errors
    raise SystemExit("no error pattern meets a discrepancy of %03x" % value)


def lane_counters(case, lane, end_word):
    """The model lane's header error count and flywheel counters over the vectors up to end_word."""
    model = receiver.LaneModel().run(case.texts[lane][:end_word * 64])
    return model.header.header_errors, model.flywheel.counters, model.locked


def check_clean(case, numbers):
    """Codewords without injected errors must decode to what was sent."""
    case.decode()
    for n in numbers:
        outcome = case.codewords[n].outcome
        if outcome.bad or outcome.result.errors:
            raise SystemExit("%s: codeword %d unexpectedly needs correction" % (case.name, n))


def skewed_lead(case, width, spread, rng, lagging=None, leading=None):
    """Lead fill giving the lanes a spread of exactly spread blocks between two chosen lanes."""
    lanes = list(range(width))
    lagging = rng.choice(lanes) if lagging is None else lagging
    leading = rng.choice([l for l in lanes if l != lagging]) if leading is None else leading
    skews = [0] * LANES
    offsets = [0] * LANES
    for lane in lanes:
        if lane == lagging:
            skews[lane] = spread
        elif lane != leading and spread > 0:
            skews[lane] = rng.randrange(0, spread)
            offsets[lane] = rng.randrange(0, BLOCK)
    case.lead(skews, offsets)
    return skews, offsets


def small_lead(case, width, rng, blocks=3):
    skews = [rng.randrange(0, blocks + 1) if lane < width else 0 for lane in range(LANES)]
    offsets = [rng.randrange(0, BLOCK) if lane < width else 0 for lane in range(LANES)]
    case.lead(skews, offsets)


# runs

def case_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    period = 128
    lead = 30
    total = lead + period + 240
    skews = [rng.randrange(0, 3) for lane in range(LANES)]
    offsets = [rng.randrange(0, BLOCK) for lane in range(LANES)]

    # lane 3 hunts on its first marker, which is placed so that the gearbox has no block for one
    # cycle between AM0 and AM1
    am0_end = lead * 10 * BLOCK + BLOCK - 1
    bits = skews[3] * BLOCK + offsets[3]
    bits += (62 - am0_end - bits) % 64
    skews[3], offsets[3] = divmod(bits, BLOCK)
    case.lead(skews, offsets)
    am1_end = bits + am0_end + BLOCK
    contents = [random_content(rng, n, control_fraction=0.1) for n in range(total)]
    errors = []
    for n in range(lead + period, total, 9):
        errors += symbol_errors(rng, n, rng.randrange(1, 8))
    case.segment(contents, 8, period, phase=period - lead, errors=errors)
    events = receiver.LaneModel().run(case.texts[3]).flywheel.events
    if events[0] != ("marker", receiver.VERIFY, am1_end) or (am1_end - BLOCK) % 64 != 62:
        raise SystemExit("workload: lane 3 hunts at %r, not at its first marker" % (events[0],))
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = period
    case.params[P_CODEWORDS] = period + 14
    return case


def case_latency(name, seed, width, period, total, checked, spread=None, bursts=False):
    case = Case(name, seed)
    rng = case.rng
    if spread is None:
        small_lead(case, width, rng, 3)
    else:
        skewed_lead(case, width, spread, rng)
    contents = [random_content(rng, n, control_fraction=0.15, idle_fraction=0.2) for n in range(total)]
    errors = []
    for n in range(8, total, 5):
        errors += symbol_errors(rng, n, rng.randrange(1, 8))
    if bursts:
        free = [n for n in range(9, total) if n % 5 != 3]
        for n, layout in zip(free, BURST_LAYOUTS):
            errors += burst_errors(rng, n, width, layout)
    case.segment(contents, width, period, errors=errors)
    case.params[P_WIDTH] = width
    case.params[P_MARKER_PERIOD] = period
    case.params[P_CODEWORDS] = checked
    return case


def marker_stress_text(rng, lane, places, length):
    """Line bits of a lane that locks on markers one block apart and then misses two in every three.

    The flywheel learns a spacing of one block from the first markers. After that, every place
    holds two data blocks that are not AM0, two times in three, which gives two marker misses per
    nine blocks without ever three in a row. Good markers fill the line up to length bits.
    """
    lines = transmitter.fill_blocks(250, framing.scrambler_advance(transmitter.FILL_SEED, 97))
    state = transmitter.DEFAULT_SEEDS[lane]
    misses = 0

    def good():
        lines.extend(framing.marker_blocks(lane, state))

    def miss():
        lines.extend(framing.line_block(0, DATA, rng.getrandbits(64)) for _ in range(2))

    def data():
        lines.append(framing.line_block(0, DATA, rng.getrandbits(64)))

    for kind in ["good"] * 20 + ["miss", "miss", "good"] * places:
        if kind == "good":
            good()
        else:
            miss()
            misses += 1
        data()
        state = framing.scrambler_advance(state, 1)
    end = len(lines) * BLOCK
    while len(lines) * BLOCK < length:
        good()
        data()
        state = framing.scrambler_advance(state, 1)
    return "".join(framing.line_string(line) for line in lines), misses, end


def case_latency_x1(seed):
    """Latency at x1. Lane 1, which x1 leaves out, counts over 2048 marker misses meanwhile."""
    case = case_latency("latency_x1", seed, 1, 2, 136, 10, bursts=True)
    text, misses, end = marker_stress_text(case.rng, 1, 1040, len(case.texts[0]))
    case.texts[1] = text
    model = receiver.LaneModel().run(text)
    counters = model.flywheel.counters
    found = (counters.marker_misses, counters.seed_mismatches, counters.reloads, counters.lock_losses, model.locked)
    if found != (misses, 0, 0, 0, True) or misses < 2048:
        raise SystemExit("latency_x1: lane 1 model counters %r, planned %d misses" % (found, misses))
    case.params[P_EVENT + 0] = end // 64 + 8
    case.params[P_LANE_B + 1] = misses
    return case


def case_control_mix(seed):
    case = Case("control_mix", seed)
    rng = case.rng
    small_lead(case, 8, rng, 3)
    contents = []
    for n in range(110):
        if n % 3 == 0:
            contents.append(pattern_content(rng, n, 8, "cd"))
        elif n % 3 == 1:
            contents.append(pattern_content(rng, n, 8, "dccd"))
        else:
            contents.append(random_content(rng, n, control_fraction=0.5, idle_fraction=0.3))
    case.segment(contents, 8, 4)
    check_clean(case, range(110))
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = 4
    case.params[P_CODEWORDS] = 48
    return case


def case_marker_errors(seed):
    case = Case("marker_errors", seed)
    rng = case.rng
    period = 4
    first_error_marker = 26
    reseed_marker = 32
    run_out_marker = 162
    idle_codeword = 900
    total = 1060
    small_lead(case, 8, rng, 3)
    contents = [random_content(rng, n, control_fraction=0.2, idle_fraction=0.3, structured=True)
                if n < idle_codeword else idle_content(n) for n in range(total)]

    # marker indices count from the first marker of each segment
    k = first_error_marker
    fake_codeword = 4 * (k + 1) + 1
    errors_a = [
        transmitter.FlipMarker(1, k, am1_mask=1 << 10),
        transmitter.FlipMarker(2, k, am0_mask=(1 << 20) | (1 << 45)),
        transmitter.FlipMarker(2, k + 2, am0_mask=0b11111 << 30),
        transmitter.FlipMarker(3, k + 2, am0_mask=0b11111 << 12),
        transmitter.FlipMarker(3, k + 3, am0_mask=0b11111 << 50),
        transmitter.FlipMarker(6, k + 4, header_mask=0b10),
        transmitter.FakeMarker(fake_codeword, 5 * 8 + 4),
        transmitter.FakeMarker(fake_codeword + 1, 3 * 8 + 7, lane_number=7, flips=1 << 33),
    ]
    split = 4 * reseed_marker
    case.segment(contents[:split], 8, period, errors=errors_a)

    # every lane restarts its scrambler, then misses three markers in a row and hunts again
    old_states = [case.states[lane] for lane in range(8)]
    new_seeds = [framing.scrambler_advance(0x155_5AA5_0FF0_1234, 3 + 5 * lane) for lane in range(8)]

    # until the reload lane 0 is descrambled with its old key, so the first block of each codeword
    # is sent such that it still gives the codeword's index then
    old_key = framing.Scrambler(old_states[0])
    new_key = framing.Scrambler(new_seeds[0])
    for n in range(split, split + 2 * period):
        for k_lane in range(framing.blocks_per_lane(8)):
            mixed = old_key.next_key() ^ new_key.next_key()
            if k_lane == 0:
                contents[n][0] = (DATA, index_payload(n) ^ mixed)

    # two misses in a row must not end the lock. Markers come 42 blocks apart, which the gearbox
    # mostly delivers in 44 rxclk cycles and sometimes in 43, and each lane's two pairs start on
    # markers that follow the odd count.
    errors_b = []
    pairs = 2
    for lane in range(8):
        base = len(case.texts[lane])
        ends = [base + (i * 42 + 1) * BLOCK + BLOCK - 1 for i in range(80)]
        odd = [i for i in range(3, 66) if (ends[i] // 64 - ends[i - 1] // 64) % 2 == 1][:pairs]
        missed = [m + j for m in odd for j in range(2)] + [run_out_marker - reseed_marker + j for j in range(3)]
        errors_b += [transmitter.FlipMarker(lane, m, am0_mask=0b1111 << (9 + 6 * lane)) for m in missed]
    case.segment(contents[split:], 8, period, seeds=new_seeds, errors=errors_b)

    # each lane is descrambled with its old state until the third new seed reloads it
    for lane in range(8):
        scrambler = framing.Scrambler(old_states[lane])
        for n in range(split, split + 2 * period):
            info = case.codewords[n]
            for k_lane in range(framing.blocks_per_lane(8)):
                b = framing.block_index(lane, k_lane, 8)
                key = scrambler.next_key()
                if b not in framing.fec_blocks(8):
                    info.keys[b] = key

    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = period
    case.params[P_CODEWORDS] = 8
    marker_word = case.codewords[4 * first_error_marker].starts[0][0] // 64
    run_out_word = case.codewords[4 * run_out_marker].starts[0][0] // 64
    case.params[P_EVENT + 0] = marker_word - 40
    case.params[P_EVENT + 1] = case.codewords[split + 70 * period].starts[0][0] // 64
    case.params[P_EVENT + 2] = case.codewords[idle_codeword].starts[0][0] // 64
    case.params[P_EVENT + 3] = run_out_word - 60
    seed_mismatches = [3, 4, 3, 3, 3, 3, 3, 3]
    marker_misses = [misses + 2 * pairs for misses in (0, 0, 1, 2, 0, 0, 1, 0)]
    reloads = [1] * 8
    header_errors = [len(case.illegal[lane]) for lane in range(8)]
    for lane in range(8):
        for end_word, misses, losses in ((run_out_word - 60, marker_misses[lane], 0),
                                         (case.params[P_EVENT + 2], marker_misses[lane] + 3, 1)):
            found = lane_counters(case, lane, end_word)
            expected = (header_errors[lane], seed_mismatches[lane], misses, reloads[lane], losses, True)
            if (found[0], found[1].seed_mismatches, found[1].marker_misses, found[1].reloads,
                    found[1].lock_losses, found[2]) != expected:
                raise SystemExit("marker_errors: lane %d model counters %r, planned %r" % (lane, found, expected))
    for lane in range(8):
        case.params[P_LANE_A + lane] = seed_mismatches[lane]
        case.params[P_LANE_B + lane] = marker_misses[lane]
        case.params[P_LANE_C + lane] = reloads[lane]
        case.params[P_LANE_D + lane] = header_errors[lane]
        case.params[P_LANE_E + lane] = marker_misses[lane] + 3
    return case


def case_bad_codewords(seed):
    case = Case("bad_codewords", seed)
    rng = case.rng
    total = 300
    small_lead(case, 8, rng, 3)
    contents = [random_content(rng, n, control_fraction=0.15, idle_fraction=0.2) for n in range(total)]

    # a clean pass gives the sent code bits that the bad patterns are checked against
    probe = transmitter.transmit(contents, width=8, period=4, tail_blocks=0)
    sent = {record.number: record.received for record in probe.codewords}
    first = 76
    errors = []
    errors += bad_symbol_errors(rng, first + 0, 8, sent[first + 0], 8)
    errors += symbol_errors(rng, first + 3, 7)
    errors += bad_symbol_errors(rng, first + 5, 12, sent[first + 5], 8)
    errors += bad_symbol_errors(rng, first + 6, 9, sent[first + 6], 8)
    errors += [transmitter.FlipInversion(first + 8, b) for b in (5, 40, 70)]
    errors += [transmitter.HeaderError(first + 10, b, "swap") for b in (9, 50)]
    errors += [transmitter.HeaderError(first + 10, b, "illegal") for b in (17, 66)]
    errors += [transmitter.SymbolError(first + 10, framing.code_bit_position(71, 20, 8) // 10, 0x2A5)]
    errors += [transmitter.FlipInversion(first + 12, 12), transmitter.HeaderError(first + 12, 30, "h0")]
    errors += symbol_errors(rng, first + 12, 5)
    errors += [transmitter.HeaderError(first + 14, 79, "h0"), transmitter.FlipInversion(first + 14, 63)]
    errors += bad_symbol_errors(rng, first + 16, 8, sent[first + 16], 8)
    bursts = first + 18
    for i, layout in enumerate(BURST_LAYOUTS):
        errors += burst_errors(rng, bursts + i, 8, layout)
    swaps = bursts + len(BURST_LAYOUTS) + 1
    q = rng.choice(range(framing.CODE_BITS, rs.N))
    errors += [transmitter.SymbolError(swaps, q, 0x020)]
    errors += swap_errors(rng, swaps + 2)
    errors += swap_errors(rng, swaps + 4)
    last_damaged = swaps + 4
    case.segment(contents, 8, 4, errors=errors)

    header_errors = [len(case.illegal[lane]) for lane in range(8)]
    for lane in range(8):
        end_word = case.codewords[last_damaged + 4].starts[0][0] // 64
        found = lane_counters(case, lane, end_word)
        if (found[0], found[1].lock_losses, found[2]) != (header_errors[lane], 0, True):
            raise SystemExit("bad_codewords: lane %d model counters %r" % (lane, found))
    case.decode()
    expected_bad = {first, first + 5, first + 6, first + 16}
    for n in range(first - 4, last_damaged + 8):
        if case.codewords[n].outcome.bad != (n in expected_bad):
            raise SystemExit("bad_codewords: codeword %d verdict %s" % (n, case.codewords[n].outcome.bad))
    for n in range(bursts, bursts + len(BURST_LAYOUTS)):
        if len(case.codewords[n].outcome.result.errors) != sum(count for _, count in BURST_LAYOUTS[n - bursts]):
            raise SystemExit("bad_codewords: burst codeword %d corrected %r" % (n, case.codewords[n].outcome.result.errors))
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = 4
    case.params[P_CODEWORDS] = 8
    case.params[P_EVENT + 0] = case.codewords[first].starts[0][0] // 64 - 60
    case.params[P_EVENT + 1] = last_damaged + 8
    for lane in range(8):
        case.params[P_LANE_A + lane] = header_errors[lane]
    return case


def case_skew_limit(seed):
    case = Case("skew_limit", seed)
    rng = case.rng
    period = 8
    total = 340
    lagging = 5
    leading = 2
    skewed_lead(case, 8, 29, rng, lagging=lagging, leading=leading)
    contents = [random_content(rng, n, control_fraction=0.1, structured=True) for n in range(total)]
    case.segment(contents, 8, period)

    # over the limit: lane 5 falls 7 blocks and 13 bits further behind, then catches up by 30 blocks
    grow_word = 1400
    shrink_word = 2450
    noise = "".join(rng.choice("01") for _ in range(7 * BLOCK + 13))
    case.edit(lagging, grow_word * 64, insert=noise)
    case.edit(lagging, shrink_word * 64, delete=30 * BLOCK + 13)

    # later segments, each after fill that evens the lanes up: x8 at M = 25, whose transmitter
    # changes to M = 8 one codeword after a marker with its scrambler running on, then x8 at M = 2
    # and x4 at M = 3
    stages = []
    number = total
    plan = ((8, 25, 126, True), (8, 8, 200, False), (8, 2, 280, True), (4, 3, 160, True))
    for width, stage_period, count, fill in plan:
        if fill:
            case.even_up()
            small_lead(case, width, rng, 3)
        stages.append((len(case.texts[0]) // 64, width, stage_period))
        contents = [random_content(rng, n, control_fraction=0.1, structured=True)
                    for n in range(number, number + count)]
        case.segment(contents, width, stage_period)
        number += count

    # the lanes, reset where M = 25 begins, lock on it, miss the old place after the change, meet a
    # new marker with a stale seed at the next and miss the third, then relock at M = 8
    relock_end = case.codewords[total + 126 + 100].starts[0][0]
    for lane in range(8):
        model = receiver.LaneModel().run(case.texts[lane][stages[0][0] * 64:relock_end])
        counters = model.flywheel.counters
        found = (counters.seed_mismatches, counters.marker_misses, counters.reloads, counters.lock_losses, model.locked)
        if found != (1, 2, 0, 1, True):
            raise SystemExit("skew_limit: lane %d model counters %r after the period change" % (lane, found))
        case.params[P_LANE_A + lane] = counters.seed_mismatches
        case.params[P_LANE_B + lane] = counters.marker_misses
        case.params[P_LANE_C + lane] = counters.lock_losses

    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = period
    case.params[P_CODEWORDS] = 10
    case.params[P_EVENT + 0] = grow_word
    case.params[P_EVENT + 1] = shrink_word
    case.params[P_EVENT + 2] = lagging
    case.params[P_LIST_COUNT] = len(stages)
    for i, stage in enumerate(stages):
        case.params[P_LIST + 3 * i:P_LIST + 3 * i + 3] = stage
    return case


def case_lane_loss(seed):
    case = Case("lane_loss", seed)
    rng = case.rng

    # x8 at M = 19, where a marker period of a lane (192 blocks) is a whole number of words, then
    # x4 and x1 at M = 2; each segment has one lane whose rxclk is stopped just after a marker
    plan = ((8, 19, 630, 5), (4, 2, 178, 2), (1, 2, 114, 0))
    small_lead(case, 8, rng, 3)
    number = 0
    for stage, (width, period, count, lane) in enumerate(plan):
        begin = len(case.texts[lane])
        contents = [random_content(rng, n, control_fraction=0.1, structured=True)
                    for n in range(number, number + count)]
        case.segment(contents, width, period)
        if stage > 0:
            word = case.codewords[number].starts[0][0] // 64 - 3
            case.params[P_LIST + 3 * (stage - 1):P_LIST + 3 * stage] = (word, width, period)
        case.params[P_EVENT + 2 * stage + 1] = lane
        case.params[P_EVENT + 2 * stage + 2] = min(end for end in case.marker_ends[lane] if end > begin)
        number += count

    slip_word = 1150
    case.edit(3, slip_word * 64 + 17, delete=1)
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = plan[0][1]
    case.params[P_CODEWORDS] = 6
    case.params[P_EVENT + 0] = slip_word
    case.params[P_LIST_COUNT] = len(plan) - 1
    return case


def case_resets(seed):
    case = Case("resets", seed)
    rng = case.rng
    small_lead(case, 8, rng, 3)
    contents = [random_content(rng, n, control_fraction=0.1, structured=True) for n in range(1850)]
    case.segment(contents, 8, 4)
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = 4
    case.params[P_CODEWORDS] = 6

    # line bit at which each lane's first AM1 block ends; the later ones follow a marker period apart
    for lane in range(8):
        case.params[P_LANE_A + lane] = case.marker_ends[lane][0]
    return case


def case_ring(seed):
    case = Case("ring", seed)
    rng = case.rng
    total = 1480
    small_lead(case, 8, rng, 3)
    contents = [random_content(rng, n, control_fraction=0.1, structured=True) for n in range(total)]

    # illegal headers (H1 flipped) on lane 2, one in 30 of its blocks, for the clear race, and five
    # on lane 4 for the values held over a snapshot time-out
    errors = []
    race = []
    for n in range(60, 200, 3):
        errors.append(transmitter.HeaderError(n, 8 * (n % 10) + 2, "illegal"))
        race.append((n, 8 * (n % 10) + 2))
    held = []
    for n in range(330, 350, 4):
        errors.append(transmitter.HeaderError(n, 8 * (n % 10) + 4, "illegal"))
        held.append((n, 8 * (n % 10) + 4))
    case.segment(contents, 8, 4, errors=errors)
    words = []
    for n, b in race:
        start = case.codewords[n].starts[2][b // 8]
        words.append((start + 2) // 64)
    if len(words) > PARAM_WORDS - P_LIST:
        raise SystemExit("ring: too many header error words")
    case.params[P_LIST_COUNT] = len(words)
    for i, word in enumerate(words):
        case.params[P_LIST + i] = word
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = 4
    case.params[P_CODEWORDS] = 6
    case.params[P_EVENT + 0] = case.codewords[held[0][0]].starts[4][0] // 64
    case.params[P_EVENT + 1] = case.codewords[held[-1][0] + 1].starts[4][0] // 64
    case.params[P_EVENT + 2] = len(held)
    return case


def case_fallback(seed):
    case = Case("fallback", seed)
    rng = case.rng
    period = 16
    first_total = 144
    second_total = 96
    small_lead(case, 8, rng, 3)
    contents = [random_content(rng, n, control_fraction=0.1, idle_fraction=0.2) for n in range(first_total)]
    case.segment(contents, 8, period)
    contents = [random_content(rng, first_total + n, control_fraction=0.1, idle_fraction=0.2)
                for n in range(second_total)]
    case.segment(contents, 4, period)
    case.params[P_WIDTH] = 8
    case.params[P_MARKER_PERIOD] = period
    case.params[P_WIDTH_B] = 4
    case.params[P_MARKER_PERIOD_B] = period
    case.params[P_SWITCH_WORD] = case.codewords[first_total].starts[0][0] // 64 - 3
    case.params[P_CODEWORDS] = 10
    return case


CASES = {
    "workload": lambda seed: case_workload(seed),
    "latency_x8_skew": lambda seed: case_latency("latency_x8_skew", seed, 8, 8, 110, 40, spread=28),
    "latency_x4": lambda seed: case_latency("latency_x4", seed, 4, 4, 70, 30, bursts=True),
    "latency_x1": case_latency_x1,
    "control_mix": case_control_mix,
    "marker_errors": case_marker_errors,
    "bad_codewords": case_bad_codewords,
    "skew_limit": case_skew_limit,
    "lane_loss": case_lane_loss,
    "resets": case_resets,
    "ring": case_ring,
    "fallback": case_fallback,
}

# the lane testbench's sets come from its own generator, at its own seed
LANE_VECTORS = os.path.join(ROOT, "tests", "unit", "lane", "lane_vectors.py")
LANE_SETS = ("traffic", "fallback", "x1", "slip", "long")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate, 'lane' for the lane sets (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for name in args.runs or list(CASES) + ["lane"]:
        if name == "lane":
            for lane_set in LANE_SETS:
                subprocess.run([sys.executable, LANE_VECTORS, lane_set, os.path.join(args.out, "lane", lane_set)],
                               check=True)
            continue
        if name not in CASES:
            raise SystemExit("unknown run %s" % name)
        case = CASES[name](args.seed)
        case.write(os.path.join(args.out, name))
        print("%s: %d words a lane, codewords %d..%d" % (
            name, case.params[P_WORDS], case.params[P_BASE], case.params[P_BASE] + case.params[P_COUNT] - 1))


if __name__ == "__main__":
    main()
