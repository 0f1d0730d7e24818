"""Line format, codeword layout, chunk syndromes, markers and the scrambler.

A line block is held as a 67-bit int whose bit j is line bit j: bit 0 the
inversion bit I, bits 1 and 2 the sync header H0 H1, bits 3..66 the payload
P[0..63]. Code bits of a block are held as a 66-bit int in the decoder's mask
layout: bit 0 I, bit 1 T (= H0), bit 2+i P'[i].
"""

from . import gf, rs

BLOCK_BITS = 67
CODE_BITS = 66
PAYLOAD_BITS = 64
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
CODE_MASK = (1 << CODE_BITS) - 1
BLOCKS = 80
PAYLOAD_BLOCKS = 77
CHUNK_BLOCKS = 10
CHUNKS = 8
CHUNK_SYMBOLS = 66
CODEWORD_BITS = BLOCKS * CODE_BITS
WIDTHS = (8, 4, 1)

DATA = 0
CONTROL = 1

AM0_PATTERN = 0xC1A596F02D3BE780
AM0_FIXED_MASK = PAYLOAD_MASK & ~0x7
AM0_TOLERANCE = 3

SCRAMBLER_BITS = 58
SCRAMBLER_MASK = (1 << SCRAMBLER_BITS) - 1
SCRAMBLER_TAP = 39

VERIFY_LIMIT = (1 << 19) - 1

FEC_ROW7_FIXED_BITS = 58


def _check_width(width):
    if width not in WIDTHS:
        raise ValueError("width must be 8, 4 or 1")


# line blocks

def line_block(inversion, block_type, payload, header=None):
    """67-bit line block; header defaults to the legal one for block_type."""
    if header is None:
        header = 0b01 if block_type else 0b10
    return (inversion & 1) | ((header & 3) << 1) | ((payload & PAYLOAD_MASK) << 3)


def header_bits(block_type):
    """(H0, H1) of a legal header: data 0,1 and control 1,0."""
    return (1, 0) if block_type else (0, 1)


def split_line(line):
    """(I, H0, H1, P) of a line block."""
    return line & 1, (line >> 1) & 1, (line >> 2) & 1, line >> 3


def header_legal(line):
    return ((line >> 1) & 1) != ((line >> 2) & 1)


def line_type(line):
    """The type bit T = H0 (1 = control)."""
    return (line >> 1) & 1


def line_payload(line):
    return line >> 3


def code_from_line(line):
    """Code bits {I, T, P'} of a line block (H1 dropped)."""
    return (line & 3) | ((line >> 3) << 2)


def line_from_code(code, h1=None):
    """Line block from code bits, with H1 = ~T unless given."""
    t = (code >> 1) & 1
    if h1 is None:
        h1 = t ^ 1
    return (code & 3) | (h1 << 2) | ((code >> 2) << 3)


def code_bits(inversion, block_type, payload):
    return (inversion & 1) | ((block_type & 1) << 1) | ((payload & PAYLOAD_MASK) << 2)


def line_string(line, length=BLOCK_BITS):
    """Line bits as a '0'/'1' string, earliest bit first."""
    return format(line, "0%db" % length)[::-1]


def correct(payload, block_type, mask):
    """Apply a 66-bit error mask to a descrambled payload and its type."""
    payload ^= (mask >> 2) & PAYLOAD_MASK
    if mask & 1:
        payload ^= PAYLOAD_MASK
    return payload, block_type ^ ((mask >> 1) & 1)


def is_idle(block_type, payload):
    return block_type == CONTROL and (payload & 0xFF) == 0


# striping

def block_place(b, width):
    """(lane, k, p, r) of codeword block b: lane, lane's k-th block, chunk position, row."""
    _check_width(width)
    lane = b % width
    k = b // width
    return lane, k, lane + width * (k // CHUNK_BLOCKS), k % CHUNK_BLOCKS


def block_index(lane, k, width):
    """Codeword block b carried as lane's k-th block."""
    _check_width(width)
    return k * width + lane


def blocks_per_lane(width):
    _check_width(width)
    return BLOCKS // width


def fec_blocks(width):
    """Codeword blocks b that carry parity (chunk 7, rows 7, 8, 9)."""
    _check_width(width)
    lane = 7 % width
    k_base = (7 // width) * CHUNK_BLOCKS
    return [block_index(lane, k_base + r, width) for r in (7, 8, 9)]


def payload_blocks(width):
    """The 77 payload block indices b in transmit order."""
    fec = set(fec_blocks(width))
    return [b for b in range(BLOCKS) if b not in fec]


def codeword_order(width):
    """Blocks b in codeword bit order (chunk 0 row 0 first)."""
    order = [0] * BLOCKS
    for b in range(BLOCKS):
        _, _, p, r = block_place(b, width)
        order[p * CHUNK_BLOCKS + r] = b
    return order


_ORDERS = {w: codeword_order(w) for w in WIDTHS}


def code_bit_position(b, j, width):
    """Codeword bit index of code bit j (0 I, 1 T, 2+i P'[i]) of block b."""
    _, _, p, r = block_place(b, width)
    return (p * CHUNK_BLOCKS + r) * CODE_BITS + j


def code_bit_place(n, width):
    """(b, j) for codeword bit n."""
    slot, j = divmod(n, CODE_BITS)
    return _ORDERS[width][slot], j


def symbol_bit_place(q, m, width):
    """(b, j) of bit m (0 = MSB, coefficient of alpha^9) of symbol q."""
    return code_bit_place(10 * q + m, width)


def lane_chunk_place(lane, n, width):
    """(codeword offset, chunk position p) of a lane's n-th chunk since its marker."""
    _check_width(width)
    per_codeword = CHUNKS // width
    return n // per_codeword, lane + width * (n % per_codeword)


def sram_place(lane, count, width):
    """(SRAM, row) of a lane's count-th block since alignment (row modulo 64)."""
    _check_width(width)
    per_row = CHUNKS // width
    return lane + width * (count % per_row), (count * width // CHUNKS) % 64


# codeword symbols

def symbols_from_blocks(code, width):
    """528 symbols from 80 code-bit blocks indexed by b."""
    text = "".join(format(code[b], "066b")[::-1] for b in _ORDERS[width])
    return [int(text[i:i + 10], 2) for i in range(0, CODEWORD_BITS, 10)]


def blocks_from_symbols(symbols, width):
    """80 code-bit blocks indexed by b from 528 symbols."""
    text = "".join(format(s, "010b") for s in symbols)
    code = [0] * BLOCKS
    for slot, b in enumerate(_ORDERS[width]):
        code[b] = int(text[slot * CODE_BITS:(slot + 1) * CODE_BITS][::-1], 2)
    return code


def symbol_masks(errors, width):
    """80 per-block 66-bit masks from (q, value) symbol errors."""
    symbols = [0] * rs.N
    for q, value in errors:
        symbols[q] ^= value
    return blocks_from_symbols(symbols, width)


def fec_row7_code():
    """Code bits of the first FEC block's fixed part (I = 0, T = 1, P'[0..55] = 0)."""
    return code_bits(0, CONTROL, 0)


# chunk syndromes

_LOCAL_TABLES = [gf.mul_table(gf.alpha_pow(i)) for i in range(rs.PARITY)]


def chunk_symbols(symbols, p):
    return symbols[p * CHUNK_SYMBOLS:(p + 1) * CHUNK_SYMBOLS]


def chunk_symbols_from_code(code_rows):
    """66 symbols of a chunk from its 10 code-bit blocks in row order."""
    text = "".join(format(c, "066b")[::-1] for c in code_rows)
    return [int(text[i:i + 10], 2) for i in range(0, CHUNK_SYMBOLS * 10, 10)]


def chunk_syndromes(chunk):
    """s_0..s_13 of 66 chunk symbols, symbol m at local degree 65 - m."""
    result = []
    for table in _LOCAL_TABLES:
        s = 0
        for c in chunk:
            s = table[s] ^ c
        result.append(s)
    return result


def chunk_weight(i, p):
    """alpha^(i * 66 * (7 - p))."""
    return gf.alpha_pow(i * CHUNK_SYMBOLS * (CHUNKS - 1 - p))


def combine_syndromes(chunk_list):
    """S_i from the 8 chunks' local syndromes, chunk_list[p] = [s_0..s_13]."""
    total = [0] * rs.PARITY
    for p, local in enumerate(chunk_list):
        for i in range(rs.PARITY):
            total[i] ^= gf.mul(local[i], chunk_weight(i, p))
    return total


def pack_syndromes(values):
    """{s_13, ..., s_0} with s_i in bits [10i+9:10i] (syn_data layout)."""
    word = 0
    for i, s in enumerate(values):
        word |= s << (10 * i)
    return word


def unpack_syndromes(word):
    return [(word >> (10 * i)) & gf.ORDER for i in range(rs.PARITY)]


# alignment marker

def am0_payload(lane):
    return AM0_PATTERN | (lane & 7)


def am1_payload(lane, seed):
    return ((lane & 7) << 61) | ((~lane & 7) << 58) | (seed & SCRAMBLER_MASK)


def marker_blocks(lane, seed):
    """(AM0, AM1) line blocks: control, I = 0, not scrambled."""
    return (line_block(0, CONTROL, am0_payload(lane)),
            line_block(0, CONTROL, am1_payload(lane, seed)))


def am0_distance(payload):
    """Hamming distance of payload bits [63:3] to the pattern."""
    return bin((payload ^ AM0_PATTERN) & AM0_FIXED_MASK).count("1")


def am0_match(line):
    """Legal control header and bits [63:3] within distance 3 of AM0."""
    if (line >> 1) & 3 != 0b01:
        return False
    return am0_distance(line >> 3) <= AM0_TOLERANCE


def am0_lane(payload):
    return payload & 7


def am1_seed(payload):
    return payload & SCRAMBLER_MASK


def am1_lane(payload):
    return (payload >> 61) & 7


# side-stream scrambler, x^58 + x^39 + 1

_LOW39 = (1 << 39) - 1
_LOW25 = (1 << 25) - 1


def scramble_step(state):
    """(key, next state) for one block: key bit t is k_(n0+t), state bit j is k_(n0-58+j)."""
    bits = state | ((((state >> 19) ^ state) & _LOW39) << 58)
    bits |= (((bits >> 58) ^ (bits >> 39)) & _LOW25) << 97
    return (bits >> 58) & PAYLOAD_MASK, (bits >> 64) & SCRAMBLER_MASK


def scramble_serial(state, count):
    """count key bits from the recurrence one bit at a time, as a list."""
    history = [(state >> j) & 1 for j in range(SCRAMBLER_BITS)]
    keys = []
    for _ in range(count):
        bit = history[-SCRAMBLER_TAP] ^ history[-SCRAMBLER_BITS]
        history.append(bit)
        keys.append(bit)
    return keys


def scrambler_advance(state, blocks):
    for _ in range(blocks):
        _, state = scramble_step(state)
    return state


class Scrambler:
    """Running side-stream scrambler; state is the one the next block uses."""

    def __init__(self, state):
        if state & SCRAMBLER_MASK == 0:
            raise ValueError("scrambler state must not be zero")
        self.state = state & SCRAMBLER_MASK

    def next_key(self):
        key, self.state = scramble_step(self.state)
        return key

    def skip(self, blocks=1):
        self.state = scrambler_advance(self.state, blocks)
