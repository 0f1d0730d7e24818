"""Receive side: expected link-layer beats, and a lane model of header and marker lock."""

from dataclasses import dataclass

from . import framing, rs
from .framing import CONTROL, DATA

GROUPS = framing.BLOCKS // 4


# decoder outcome per codeword

@dataclass
class CodewordOutcome:
    """Decoder view of one received codeword.

    masks[b] is the 66-bit error mask applied to block b, blocks[b] the
    (type, payload) after correction, bad the cw_bad verdict.
    """
    result: rs.DecodeResult
    bad: bool
    masks: list
    blocks: list


def decode_codeword(received, keys, width, rule="degree", bad_data="found"):
    """Decode 80 received code-bit blocks and correct the descrambled payloads.

    received[b] are the code bits as on the line, keys[b] the scrambler key
    of block b. bad_data says which corrections a bad codeword gets: "found"
    applies the error value at every root the Chien search finds, "none"
    applies none.
    """
    symbols = framing.symbols_from_blocks(received, width)
    result = rs.ribm_decode(symbols, rule)
    bad = not result.ok
    if bad and bad_data == "none":
        errors = []
    elif bad_data in ("found", "none"):
        errors = result.errors
    else:
        raise ValueError("bad_data must be 'found' or 'none'")
    masks = framing.symbol_masks(errors, width) if errors else [0] * framing.BLOCKS
    blocks = []
    for b in range(framing.BLOCKS):
        code = received[b]
        payload = (code >> 2) & framing.PAYLOAD_MASK
        if code & 1:
            payload ^= framing.PAYLOAD_MASK
        payload ^= keys[b]
        blocks.append(framing.correct(payload, (code >> 1) & 1, masks[b])[::-1])
    return CodewordOutcome(result, bad, masks, blocks)


# link-layer beats

@dataclass
class Beat:
    """One delivered beat. Slot data of a slot whose keep bit is 0 is 0 here and free in the design."""
    codeword: int
    group: int
    pay_keep: int
    pay_data: int
    ctl_keep: int
    ctl_data: int
    cw_end: int
    cw_bad: int

    @property
    def pay_valid(self):
        return int(self.pay_keep != 0)

    @property
    def ctl_valid(self):
        return int(self.ctl_keep != 0)


def readout(outcome, width, number=0):
    """Delivered beats of one codeword, in order."""
    fec = set(framing.fec_blocks(width))
    beats = []
    for g in range(GROUPS):
        pay_keep = ctl_keep = pay_data = ctl_data = 0
        for slot in range(4):
            b = 4 * g + slot
            if b in fec:
                continue
            block_type, payload = outcome.blocks[b]
            if block_type == DATA:
                pay_keep |= 1 << slot
                pay_data |= payload << (64 * slot)
            elif not framing.is_idle(block_type, payload):
                ctl_keep |= 1 << slot
                ctl_data |= payload << (64 * slot)
        end = int(g == GROUPS - 1)
        if pay_keep or ctl_keep or end:
            beats.append(Beat(number, g, pay_keep, pay_data, ctl_keep, ctl_data, end,
                              int(end and outcome.bad)))
    return beats


def expected_beats(transmission, rule="degree", bad_data="found"):
    """Delivered beats for every codeword of a transmission, in order."""
    beats = []
    for record in transmission.codewords:
        outcome = decode_codeword(record.received, record.keys, transmission.width, rule, bad_data)
        beats.extend(readout(outcome, transmission.width, record.number))
    return beats


def outcomes(transmission, rule="degree", bad_data="found"):
    return [decode_codeword(record.received, record.keys, transmission.width, rule, bad_data)
            for record in transmission.codewords]


def alignment_loss_beat(number=-1):
    """The beat delivered after a loss of alignment: cw_end and cw_bad, no keep bits."""
    return Beat(number, GROUPS - 1, 0, 0, 0, 0, 1, 1)


# header lock

HEADER_LOCK_COUNT = 64
HEADER_WINDOW = 64
HEADER_UNLOCK_COUNT = 16


class HeaderLock:
    """Header lock on a line bit string, slipping one bit per illegal header.

    Unlocked, an illegal header slips the boundary by one bit and restarts
    the count, and 64 legal headers in a row give lock. Locked, the blocks
    are counted in fixed windows of 64 from lock, and 16 illegal headers in
    one window unlock and slip. blocks() yields (line, end bit) for each
    block seen in lock, after the one that completed the lock count.
    """

    def __init__(self, offset=0):
        self.position = offset
        self.locked = False
        self.good = 0
        self.window_count = 0
        self.window_bad = 0
        self.slips = 0
        self.header_errors = 0
        self.events = []

    def blocks(self, bits):
        while self.position + framing.BLOCK_BITS <= len(bits):
            start = self.position
            text = bits[start:start + framing.BLOCK_BITS]
            line = int(text[::-1], 2)
            legal = text[1] != text[2]
            self.position += framing.BLOCK_BITS
            end = start + framing.BLOCK_BITS - 1
            if not self.locked:
                if legal:
                    self.good += 1
                    if self.good == HEADER_LOCK_COUNT:
                        self.locked = True
                        self.window_count = 0
                        self.window_bad = 0
                        self.events.append(("header_lock", end))
                else:
                    self.good = 0
                    self.slips += 1
                    self.position += 1
                continue
            self.window_count += 1
            if not legal:
                self.header_errors += 1
                self.window_bad += 1
            if self.window_bad == HEADER_UNLOCK_COUNT:
                self.locked = False
                self.good = 0
                self.slips += 1
                self.position += 1
                self.events.append(("header_unlock", end))
                yield None, end
                continue
            if self.window_count == HEADER_WINDOW:
                self.window_count = 0
                self.window_bad = 0
            yield line, end


# marker flywheel

HUNT = "HUNT"
VERIFY = "VERIFY"
LOCK = "LOCK"


@dataclass
class LaneEntry:
    """An elastic buffer entry as the lane writes it."""
    kind: str
    data: int = 0
    block_type: int = 0
    chunk_start: int = 0
    position: int = -1

    @property
    def marker(self):
        return int(self.kind == "marker")

    @property
    def lock_lost(self):
        return int(self.kind == "lock_lost")


@dataclass
class SyndromeEntry:
    """A syndrome FIFO entry: tag (epoch, chunk) and s_0..s_13."""
    epoch: int
    chunk: int
    syndromes: list
    position: int = -1

    @property
    def tag(self):
        return ((self.epoch & 3) << 15) | (self.chunk & 0x7FFF)

    @property
    def data(self):
        return framing.pack_syndromes(self.syndromes)


@dataclass
class FlywheelCounters:
    seed_mismatches: int = 0
    marker_misses: int = 0
    reloads: int = 0
    lock_losses: int = 0


class MarkerFlywheel:
    """HUNT, VERIFY and LOCK on a lane's blocks (67-bit line ints) in header lock.

    push(line, position) takes one block; entries and syndrome_entries
    collect what the lane writes, events the state changes with the block's
    end bit. The candidate scrambler starts at 0 on entering LOCK, and the
    epoch counts up from 0 at every marker entry (the first entry carries 1).
    """

    def __init__(self):
        self.state = HUNT
        self.counters = FlywheelCounters()
        self.entries = []
        self.syndrome_entries = []
        self.events = []
        self.epoch = 0
        self._clear()

    def _clear(self):
        self.running = 0
        self.candidate = 0
        self.lane = 0
        self.count = 0
        self.spacing = 0
        self.bad_run = 0
        self.agree_run = 0
        self.pending = None
        self.chunk = 0
        self.chunk_code = []

    def hunt(self, position=-1, reason="hunt"):
        """Any loss of header lock, lane enable low or relock request."""
        if self.state == LOCK:
            self.counters.lock_losses += 1
            self.entries.append(LaneEntry("lock_lost", position=position))
        if self.state != HUNT:
            self.events.append((reason, HUNT, position))
        self.state = HUNT
        self._clear()

    def _marker_entry(self, am0, am1, seed_ok, am0_ok, lane, position):
        data = (am1 & ~0x1F & framing.PAYLOAD_MASK) | (seed_ok << 4) | (am0_ok << 3) | lane
        self.entries.append(LaneEntry("marker", data, CONTROL, 0, position))
        self.epoch = (self.epoch + 1) & 3
        self.chunk = 0
        self.chunk_code = []

    def _data_block(self, line, position):
        inversion, h0, _, payload = framing.split_line(line)
        key, self.running = framing.scramble_step(self.running)
        _, self.candidate = framing.scramble_step(self.candidate)
        self.count += 1
        if self.state != LOCK:
            return
        if inversion:
            payload ^= framing.PAYLOAD_MASK
        self.entries.append(LaneEntry("data", payload ^ key, h0, int(not self.chunk_code), position))
        self.chunk_code.append(framing.code_from_line(line))
        if len(self.chunk_code) == framing.CHUNK_BLOCKS:
            local = framing.chunk_syndromes(framing.chunk_symbols_from_code(self.chunk_code))
            self.syndrome_entries.append(SyndromeEntry(self.epoch, self.chunk, local, position))
            self.chunk += 1
            self.chunk_code = []

    def push(self, line, position=-1):
        if line is None:
            self.hunt(position, "header_unlock")
            return
        if self.pending is not None:
            self._marker(self.pending, line, position)
            self.pending = None
            return
        if self.state == LOCK:
            if self.count == self.spacing:
                self.pending = line
                return
            self._data_block(line, position)
            return
        if framing.am0_match(line):
            self.pending = line
            return
        if self.state == VERIFY:
            self._data_block(line, position)
            if self.count > framing.VERIFY_LIMIT:
                self.hunt(position, "verify_timeout")

    def _marker(self, am0_line, am1_line, position):
        am0 = framing.line_payload(am0_line)
        am1 = framing.line_payload(am1_line)
        seed = framing.am1_seed(am1)
        number = framing.am0_lane(am0)
        if self.state == HUNT:
            self.running = seed
            self.lane = number
            self.count = 0
            self.state = VERIFY
            self.events.append(("marker", VERIFY, position))
            return
        if self.state == VERIFY:
            if seed == self.running and number == self.lane:
                self.spacing = self.count
                self.count = 0
                self.state = LOCK
                self.bad_run = 0
                self.agree_run = 0
                self.candidate = 0
                self.events.append(("marker", LOCK, position))
                self._marker_entry(am0, am1, 1, 1, number, position)
            else:
                self.running = seed
                self.lane = number
                self.count = 0
                self.events.append(("reload", VERIFY, position))
            return

        # expected place in LOCK
        self.count = 0
        matched = framing.am0_match(am0_line)
        seed_ok = int(seed == self.running)
        lane = number if matched else self.lane
        self._marker_entry(am0, am1, seed_ok, int(matched), lane, position)
        if not matched:
            self.counters.marker_misses += 1
            self.bad_run += 1
            self.agree_run = 0
            self.events.append(("miss", LOCK, position))
        elif seed_ok:
            self.bad_run = 0
            self.agree_run = 0
        else:
            self.counters.seed_mismatches += 1
            if seed == self.candidate:
                self.agree_run += 1
                self.bad_run = 0
            else:
                self.candidate = seed
                self.agree_run = 1
                self.bad_run += 1
            self.events.append(("seed_mismatch", LOCK, position))
            if self.agree_run == 3:
                self.running = seed
                self.counters.reloads += 1
                self.agree_run = 0
                self.bad_run = 0
                self.events.append(("reload", LOCK, position))
        if self.bad_run == 3:
            self.hunt(position, "bad_run")


class LaneModel:
    """Header lock and marker flywheel on one lane's line bits."""

    def __init__(self, offset=0):
        self.header = HeaderLock(offset)
        self.flywheel = MarkerFlywheel()

    def run(self, bits):
        for line, end in self.header.blocks(bits):
            self.flywheel.push(line, end)
        return self

    @property
    def locked(self):
        return self.header.locked and self.flywheel.state == LOCK


def run_blocks(lines, flywheel=None):
    """Feed a list of line blocks to a flywheel (new by default) with block index positions."""
    flywheel = flywheel or MarkerFlywheel()
    for index, line in enumerate(lines):
        flywheel.push(line, index)
    return flywheel


def words_to_bits(words):
    """Line bits of a list of 64-bit PMA words, pma_data[0] first."""
    return "".join(format(word, "064b")[::-1] for word in words)
