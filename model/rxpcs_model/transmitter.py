"""Transmit side: codewords to per-lane block streams, line bits and PMA words.

transmit() is the entry point. Error hooks are small records passed in its
errors argument. Positions in line bits count from the first bit of a lane's
line, leading fill included, before any bit slip is applied.
"""

from dataclasses import dataclass, field

from . import framing, rs
from .framing import CONTROL, DATA

DEFAULT_SEEDS = [
    0x2B5_C0FF_EE12_3456, 0x1A4_D2E3_F405_1627, 0x3C1_2233_4455_6677, 0x0F7_8899_AABB_CCDD,
    0x255_AA55_AA55_AA55, 0x13C_3C3C_C3C3_0F0F, 0x301_0203_0405_0607, 0x1FE_DCBA_9876_5432,
]
FILL_SEED = 0x3A5_0F1E_2D3C_4B5A


# error hooks

@dataclass
class FlipCodeBits:
    """Flip codeword bits (0..5279) of one codeword; a T bit flips H0 alone."""
    codeword: int
    bits: list


@dataclass
class SymbolError:
    """XOR a 10-bit value into symbol q of one codeword."""
    codeword: int
    q: int
    value: int


@dataclass
class FlipInversion:
    """Flip the inversion bit of codeword block b."""
    codeword: int
    block: int


@dataclass
class HeaderError:
    """Corrupt the header of codeword block b.

    mode "illegal" flips H1 (T kept), "swap" flips H0 and H1 (legal header
    of the other type, a T error for the code), "h0" flips H0 alone.
    """
    codeword: int
    block: int
    mode: str = "illegal"


@dataclass
class FlipMarker:
    """XOR masks into the payload of one lane's marker (index 0 is the first)."""
    lane: int
    marker: int
    am0_mask: int = 0
    am1_mask: int = 0
    header_mask: int = 0


@dataclass
class FakeMarker:
    """Make codeword block b a control block whose line payload is AM0.

    lane_number goes in bits [2:0] (default: the carrying lane) and flips is
    XORed into the payload. The plain payload is chosen so that scrambling
    gives that line payload with I = 0, and it is encoded like any block.
    """
    codeword: int
    block: int
    lane_number: int = None
    flips: int = 0


@dataclass
class FlipLineBit:
    """Flip one line bit of a lane."""
    lane: int
    position: int


@dataclass
class BitSlip:
    """Insert a bit (value) before line bit position, or delete that bit."""
    lane: int
    position: int
    insert: bool = True
    value: int = 0


# records

@dataclass
class LineBlock:
    """One 67-bit block on a lane. kind: payload, fec, am0, am1 or fill."""
    line: int
    kind: str
    codeword: int = -1
    index: int = -1
    key: int = 0
    start: int = -1

    @property
    def code(self):
        return framing.code_from_line(self.line)


@dataclass
class CodewordRecord:
    """One codeword as sent and as it is on the line after injected errors.

    Lists are indexed by block b. types and plain hold the transmitter's
    block type and unscrambled payload (0 for FEC blocks), keys the
    scrambler key each block used (0 for FEC blocks), sent and received the
    66 code bits before and after errors. last_word is the PMA word (of lane
    last_lane) that holds the last bit of block 79, and lane_last_words[l]
    the word that holds the last bit of lane l's last block.
    """
    number: int
    width: int
    types: list
    plain: list
    keys: list
    inverted: list
    sent: list
    received: list = None
    symbols: list = None
    last_lane: int = 0
    last_word: int = -1
    lane_last_words: list = None


@dataclass
class MarkerRecord:
    """A marker on one lane: sent before codeword `codeword`, with its seed and PMA words."""
    lane: int
    index: int
    codeword: int
    seed: int
    am0_word: int = -1
    am1_word: int = -1


@dataclass
class LaneStream:
    """One lane's output.

    blocks holds the lane's blocks after the leading fill (markers, codeword
    blocks, tail), each with its start bit in bits. The idle blocks that pad
    the line to whole words are not listed. final_state and disparity are
    taken after that padding.
    """
    lane: int
    blocks: list
    lead_bits: int
    bits: str = ""
    words: list = field(default_factory=list)
    markers: list = field(default_factory=list)
    final_state: int = 0
    disparity: int = 0


@dataclass
class Transmission:
    width: int
    period: int
    lanes: list
    codewords: list


# helpers

def _popcount(value):
    return bin(value).count("1")


class _LaneState:

    def __init__(self, lane, seed, inversion):
        self.lane = lane
        self.scrambler = framing.Scrambler(seed)
        self.disparity = 0
        self.inversion = inversion
        self.blocks = []

    def choose_inversion(self, payload):
        if self.inversion == "none":
            return 0
        balance = 2 * _popcount(payload) - framing.PAYLOAD_BITS
        return 1 if self.disparity * balance > 0 else 0

    def append(self, block):
        self.disparity += 2 * _popcount(block.line) - framing.BLOCK_BITS
        self.blocks.append(block)

    def scrambled_block(self, block_type, plain, kind, codeword=-1, index=-1):
        key = self.scrambler.next_key()
        payload = plain ^ key
        inversion = self.choose_inversion(payload)
        if inversion:
            payload ^= framing.PAYLOAD_MASK
        return LineBlock(framing.line_block(inversion, block_type, payload), kind, codeword, index, key)


def fill_blocks(count, seed, disparity=0, inversion="disparity"):
    """count idle control blocks scrambled from seed, as 67-bit line ints."""
    state = _LaneState(0, seed, inversion)
    state.disparity = disparity
    for _ in range(count):
        state.append(state.scrambled_block(CONTROL, 0, "fill"))
    return [block.line for block in state.blocks]


def _words(bits):
    return [int(bits[i:i + 64][::-1], 2) for i in range(0, len(bits), 64)]


def transmit(codewords, width=8, period=1024, seeds=None, offsets=None, skews=None,
             fill_seeds=None, tail_blocks=0, errors=(), inversion="disparity", phase=0,
             equalize=True):
    """Build every active lane's stream for a list of codewords.

    codewords: list of codewords, each a list of 77 (type, plain payload)
    pairs in transmit order of the payload blocks (framing.payload_blocks).
    period: marker period M; a marker goes before codeword n when
    (n + phase) % M == 0. seeds: per-lane scrambler state at the start.
    offsets: per-lane leading bits (0..66) and skews: per-lane leading whole
    blocks, both filled with idle blocks scrambled from fill_seeds.
    tail_blocks: idle blocks after the last codeword (lane scrambler).
    equalize pads every lane with idle blocks to the same word count.
    inversion: "disparity" (invert when the scrambled payload would grow the
    running disparity) or "none".
    """
    framing._check_width(width)
    if period < 2:
        raise ValueError("marker period must be at least 2")
    seeds = list(seeds) if seeds is not None else DEFAULT_SEEDS[:width]
    offsets = list(offsets) if offsets is not None else [0] * width
    skews = list(skews) if skews is not None else [0] * width
    if fill_seeds is None:
        fill_seeds = [framing.scrambler_advance(FILL_SEED, 7 * lane + 1) for lane in range(width)]
    lanes = [_LaneState(lane, seeds[lane], inversion) for lane in range(width)]

    pre_hooks = {}
    post_hooks = []
    line_hooks = []
    slips = []
    marker_hooks = []
    for hook in errors:
        if isinstance(hook, FakeMarker):
            pre_hooks[(hook.codeword, hook.block)] = hook
        elif isinstance(hook, (FlipCodeBits, SymbolError, FlipInversion, HeaderError)):
            post_hooks.append(hook)
        elif isinstance(hook, FlipMarker):
            marker_hooks.append(hook)
        elif isinstance(hook, FlipLineBit):
            line_hooks.append(hook)
        elif isinstance(hook, BitSlip):
            slips.append(hook)
        else:
            raise TypeError("unknown error hook %r" % (hook,))

    fec = framing.fec_blocks(width)
    fec_set = set(fec)
    payload_order = framing.payload_blocks(width)
    per_lane = framing.blocks_per_lane(width)
    records = []
    codeword_blocks = []
    markers = [[] for _ in range(width)]

    for n, content in enumerate(codewords):
        if len(content) != framing.PAYLOAD_BLOCKS:
            raise ValueError("codeword %d holds %d blocks, not 77" % (n, len(content)))

        # markers
        if (n + phase) % period == 0:
            for state in lanes:
                seed = state.scrambler.state
                am0, am1 = framing.marker_blocks(state.lane, seed)
                markers[state.lane].append(MarkerRecord(state.lane, len(markers[state.lane]), n, seed))
                state.append(LineBlock(am0, "am0", n))
                state.append(LineBlock(am1, "am1", n))

        types = [CONTROL] * framing.BLOCKS
        plain = [0] * framing.BLOCKS
        for b, (block_type, payload) in zip(payload_order, content):
            types[b] = block_type & 1
            plain[b] = payload & framing.PAYLOAD_MASK

        # scramble and invert payload blocks lane by lane
        blocks = [None] * framing.BLOCKS
        pending_fec = []
        for state in lanes:
            for k in range(per_lane):
                b = framing.block_index(state.lane, k, width)
                if b in fec_set:
                    state.scrambler.skip()
                    pending_fec.append((state, b))
                    continue
                hook = pre_hooks.get((n, b))
                if hook is None:
                    block = state.scrambled_block(types[b], plain[b], "payload", n, b)
                else:
                    key = state.scrambler.next_key()
                    number = state.lane if hook.lane_number is None else hook.lane_number
                    payload = framing.am0_payload(number) ^ hook.flips
                    types[b] = CONTROL
                    plain[b] = payload ^ key
                    block = LineBlock(framing.line_block(0, CONTROL, payload), "payload", n, b, key)
                blocks[b] = block
                state.append(block)

        # encode
        code = [0] * framing.BLOCKS
        for b in range(framing.BLOCKS):
            if blocks[b] is not None:
                code[b] = blocks[b].code
        code[fec[0]] = framing.fec_row7_code()
        symbols = framing.symbols_from_blocks(code, width)
        symbols = symbols[: rs.K] + rs.parity(symbols[: rs.K])
        parity_code = framing.blocks_from_symbols(symbols, width)
        for state, b in pending_fec:
            code[b] = parity_code[b]
            block = LineBlock(framing.line_from_code(code[b]), "fec", n, b, 0)
            blocks[b] = block
            state.append(block)

        records.append(CodewordRecord(
            number=n, width=width, types=types, plain=plain,
            keys=[0 if b in fec_set else blocks[b].key for b in range(framing.BLOCKS)],
            inverted=[blocks[b].line & 1 if b not in fec_set else 0 for b in range(framing.BLOCKS)],
            sent=code, symbols=symbols, last_lane=(framing.BLOCKS - 1) % width))
        codeword_blocks.append(blocks)

    # tail
    for state in lanes:
        for _ in range(tail_blocks):
            state.append(state.scrambled_block(CONTROL, 0, "fill"))

    # errors on sent blocks
    for hook in post_hooks:
        blocks = codeword_blocks[hook.codeword]
        if isinstance(hook, FlipCodeBits):
            flips = [framing.code_bit_place(bit, width) for bit in hook.bits]
        elif isinstance(hook, SymbolError):
            flips = [framing.symbol_bit_place(hook.q, m, width)
                     for m in range(10) if (hook.value >> (9 - m)) & 1]
        elif isinstance(hook, FlipInversion):
            flips = [(hook.block, 0)]
        else:
            flips = []
            masks = {"illegal": 0b100, "swap": 0b110, "h0": 0b010}
            blocks[hook.block].line ^= masks[hook.mode]
        for b, j in flips:
            blocks[b].line ^= 1 << (j if j < 2 else j + 1)
    for hook in marker_hooks:
        record = markers[hook.lane][hook.marker]
        stream = lanes[hook.lane].blocks
        position = next(i for i, block in enumerate(stream)
                        if block.kind == "am0" and block.codeword == record.codeword)
        stream[position].line ^= (hook.am0_mask << 3) | ((hook.header_mask & 3) << 1)
        stream[position + 1].line ^= hook.am1_mask << 3
    for record, blocks in zip(records, codeword_blocks):
        record.received = [block.code for block in blocks]

    # line bits
    streams = []
    for state in lanes:
        lead = skews[state.lane] * framing.BLOCK_BITS + offsets[state.lane]
        lead_count = -(-lead // framing.BLOCK_BITS)
        lead_text = "".join(framing.line_string(line)
                            for line in fill_blocks(lead_count, fill_seeds[state.lane]))
        lead_text = lead_text[len(lead_text) - lead:] if lead else ""
        position = lead
        for block in state.blocks:
            block.start = position
            position += framing.BLOCK_BITS
        text = lead_text + "".join(framing.line_string(block.line) for block in state.blocks)
        streams.append([state, text])

    for hook in line_hooks:
        text = streams[hook.lane][1]
        flipped = "1" if text[hook.position] == "0" else "0"
        streams[hook.lane][1] = text[:hook.position] + flipped + text[hook.position + 1:]

    for hook in sorted(slips, key=lambda slip: -slip.position):
        state, text = streams[hook.lane]
        if hook.insert:
            text = text[:hook.position] + str(hook.value & 1) + text[hook.position:]
            for block in state.blocks:
                if block.start >= hook.position:
                    block.start += 1
        else:
            text = text[:hook.position] + text[hook.position + 1:]
            for block in state.blocks:
                if block.start > hook.position:
                    block.start -= 1
        streams[hook.lane][1] = text

    # pad to whole words, then to a common length
    target = 0
    for entry in streams:
        target = max(target, -(-len(entry[1]) // 64))
    for entry in streams:
        state, text = entry
        words = target if equalize else -(-len(text) // 64)
        missing = words * 64 - len(text)
        while missing > 0:
            block = state.scrambled_block(CONTROL, 0, "fill")
            block.start = -1
            text += framing.line_string(block.line)
            missing -= framing.BLOCK_BITS
        entry[1] = text[: words * 64]

    # word indices
    result_lanes = []
    for (state, text), lane_markers in zip(streams, markers):
        stream = LaneStream(state.lane, state.blocks,
                            skews[state.lane] * framing.BLOCK_BITS + offsets[state.lane],
                            text, _words(text), lane_markers, state.scrambler.state, state.disparity)
        by_codeword = {}
        for block in state.blocks:
            if block.kind in ("am0", "am1"):
                record = lane_markers[[m.codeword for m in lane_markers].index(block.codeword)]
                if block.kind == "am0":
                    record.am0_word = block.start // 64
                else:
                    record.am1_word = (block.start + framing.BLOCK_BITS - 1) // 64
            elif block.codeword >= 0:
                by_codeword[block.codeword] = (block.start + framing.BLOCK_BITS - 1) // 64
        for record in records:
            if record.lane_last_words is None:
                record.lane_last_words = [0] * width
            record.lane_last_words[state.lane] = by_codeword[record.number]
        result_lanes.append(stream)
    for record in records:
        record.last_word = record.lane_last_words[record.last_lane]

    return Transmission(width, period, result_lanes, records)


def random_codewords(rng, count, control_fraction=0.25, idle_fraction=0.3):
    """count codewords of random traffic: data, control and idle control blocks."""
    result = []
    for _ in range(count):
        content = []
        for _ in range(framing.PAYLOAD_BLOCKS):
            if rng.random() < control_fraction:
                payload = rng.getrandbits(64)
                if rng.random() < idle_fraction:
                    payload &= ~0xFF
                elif payload & 0xFF == 0:
                    payload |= 1
                content.append((CONTROL, payload))
            else:
                content.append((DATA, rng.getrandbits(64)))
        result.append(content)
    return result
