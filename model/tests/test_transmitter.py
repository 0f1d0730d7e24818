import random
import time
import unittest

from rxpcs_model import framing, receiver, rs, transmitter
from rxpcs_model.transmitter import (BitSlip, FakeMarker, FlipCodeBits, FlipInversion, FlipLineBit,
                                     FlipMarker, HeaderError, SymbolError)


def parse_lane(lane):
    """Blocks of a lane read back from its PMA words at the known block starts."""
    bits = receiver.words_to_bits(lane.words)
    return [int(bits[block.start:block.start + framing.BLOCK_BITS][::-1], 2) for block in lane.blocks]


class StreamTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(81)

    def test_streams_at_every_width(self):
        for width in framing.WIDTHS:
            content = transmitter.random_codewords(self.rng, 7)
            offsets = [self.rng.randrange(67) for _ in range(width)]
            skews = [self.rng.randrange(4) for _ in range(width)]
            sent = transmitter.transmit(content, width=width, period=3, offsets=offsets, skews=skews,
                                        tail_blocks=5)
            self.assertEqual(len(sent.lanes), width)
            self.assertEqual(len({len(lane.words) for lane in sent.lanes}), 1)
            for lane in sent.lanes:
                self.assertEqual(lane.lead_bits, skews[lane.lane] * 67 + offsets[lane.lane])
                self.assertEqual(lane.blocks[0].start, lane.lead_bits)
                self.assertEqual(parse_lane(lane), [block.line for block in lane.blocks])
                kinds = [block.kind for block in lane.blocks]
                self.assertEqual(kinds.count("am0"), 3)
                self.assertEqual(kinds.count("payload") + kinds.count("fec"), 7 * 80 // width)
                marker_places = [i for i, kind in enumerate(kinds) if kind == "am0"]
                self.assertEqual(marker_places[0], 0)
                self.assertEqual(marker_places[1] - marker_places[0], 2 + 3 * 80 // width)
                for record in lane.markers:
                    self.assertEqual(record.codeword % 3, 0)
                    self.assertLessEqual(record.am0_word, record.am1_word)
            for record in sent.codewords:
                self.assertEqual(record.received, record.sent)
                symbols = framing.symbols_from_blocks(record.sent, width)
                self.assertTrue(rs.is_codeword(symbols))
                self.assertEqual(symbols, record.symbols)
                self.assertEqual(record.last_lane, width - 1)
                fec = framing.fec_blocks(width)
                self.assertEqual(record.sent[fec[0]] & ((1 << 58) - 1), 0b10)
                for b in framing.payload_blocks(width):
                    code = record.sent[b]
                    payload = (code >> 2) ^ (framing.PAYLOAD_MASK if code & 1 else 0)
                    self.assertEqual(payload ^ record.keys[b], record.plain[b])
                    self.assertEqual((code >> 1) & 1, record.types[b])

    def test_last_word_of_each_codeword(self):
        content = transmitter.random_codewords(self.rng, 5)
        sent = transmitter.transmit(content, width=4, period=2, offsets=[0, 10, 20, 66], skews=[0, 0, 1, 2])
        last_lane = sent.lanes[3]
        for record in sent.codewords:
            block = next(block for block in last_lane.blocks
                         if block.codeword == record.number and block.index == 79)
            self.assertEqual(record.last_word, (block.start + 66) // 64)
            for lane in sent.lanes:
                last = [block for block in lane.blocks if block.codeword == record.number
                        and block.kind in ("payload", "fec")][-1]
                self.assertEqual(record.lane_last_words[lane.lane], (last.start + 66) // 64)

    def test_inversion_and_unscrambled_blocks(self):
        sent = transmitter.transmit(transmitter.random_codewords(self.rng, 6), width=8, period=4)
        lines = [block for lane in sent.lanes for block in lane.blocks]
        inverted = [block for block in lines if block.line & 1 and block.kind == "payload"]
        self.assertGreater(len(inverted), 20)
        fixed = [block for block in lines if block.kind in ("am0", "am1")
                 or (block.kind == "fec" and block.index == framing.fec_blocks(8)[0])]
        self.assertEqual(len(fixed), 8 * 2 * 2 + 6)
        self.assertFalse(any(block.line & 1 for block in fixed))
        for lane in sent.lanes:
            self.assertEqual(framing.line_payload(lane.blocks[0].line), framing.am0_payload(lane.lane))
        plain = transmitter.transmit(transmitter.random_codewords(self.rng, 2), width=8, inversion="none")
        self.assertFalse(any(block.line & 1 for lane in plain.lanes for block in lane.blocks
                             if block.kind == "payload"))

    def test_speed(self):
        content = transmitter.random_codewords(self.rng, 300)
        begin = time.perf_counter()
        sent = transmitter.transmit(content, width=8, period=64, offsets=list(range(0, 64, 8)))
        beats = receiver.expected_beats(sent)
        elapsed = time.perf_counter() - begin
        self.assertLess(elapsed, 5.0)
        self.assertGreater(len(beats), 300)


class ErrorHookTest(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(82)
        self.content = transmitter.random_codewords(self.rng, 3)

    def diff(self, record):
        return {b: record.sent[b] ^ record.received[b]
                for b in range(framing.BLOCKS) if record.sent[b] != record.received[b]}

    def test_code_bit_and_symbol_flips(self):
        width = 4
        sent = transmitter.transmit(self.content, width=width, errors=[
            FlipCodeBits(1, [0, 5279]), SymbolError(2, 3, 0x201)])
        b_first, _ = framing.code_bit_place(0, width)
        b_last, j_last = framing.code_bit_place(5279, width)
        self.assertEqual(self.diff(sent.codewords[1]), {b_first: 1, b_last: 1 << j_last})
        self.assertEqual(self.diff(sent.codewords[0]), {})
        symbols = framing.symbols_from_blocks(sent.codewords[2].received, width)
        errors = [q for q in range(rs.N) if symbols[q] != sent.codewords[2].symbols[q]]
        self.assertEqual(errors, [3])
        self.assertEqual(symbols[3] ^ sent.codewords[2].symbols[3], 0x201)

    def test_type_bit_flip_breaks_the_header(self):
        sent = transmitter.transmit(self.content, width=8, errors=[FlipCodeBits(0, [1])])
        block = next(block for block in sent.lanes[0].blocks if block.codeword == 0 and block.index == 0)
        self.assertFalse(framing.header_legal(block.line))

    def test_header_modes(self):
        sent = transmitter.transmit(self.content, width=8, errors=[
            HeaderError(0, 5, "illegal"), HeaderError(0, 6, "swap"), FlipInversion(0, 7)])
        blocks = {block.index: block for block in sent.lanes[5].blocks + sent.lanes[6].blocks
                  + sent.lanes[7].blocks if block.codeword == 0}
        self.assertFalse(framing.header_legal(blocks[5].line))
        self.assertTrue(framing.header_legal(blocks[6].line))
        self.assertEqual(self.diff(sent.codewords[0]), {6: 0b10, 7: 0b1})

    def test_marker_flips(self):
        sent = transmitter.transmit(self.content, width=8, period=2, errors=[
            FlipMarker(3, 1, am0_mask=0xF0, am1_mask=0x5)])
        am0 = [block for block in sent.lanes[3].blocks if block.kind == "am0"]
        am1 = [block for block in sent.lanes[3].blocks if block.kind == "am1"]
        self.assertEqual(framing.line_payload(am0[0].line), framing.am0_payload(3))
        self.assertEqual(framing.line_payload(am0[1].line), framing.am0_payload(3) ^ 0xF0)
        seed = sent.lanes[3].markers[1].seed
        self.assertEqual(framing.line_payload(am1[1].line), framing.am1_payload(3, seed) ^ 0x5)
        self.assertFalse(framing.am0_match(am0[1].line))

    def test_fake_marker_is_encoded(self):
        sent = transmitter.transmit(self.content, width=8, errors=[FakeMarker(1, 20)])
        block = next(block for block in sent.lanes[4].blocks if block.codeword == 1 and block.index == 20)
        self.assertTrue(framing.am0_match(block.line))
        record = sent.codewords[1]
        self.assertEqual(record.received, record.sent)
        self.assertTrue(rs.is_codeword(framing.symbols_from_blocks(record.sent, 8)))
        self.assertEqual(record.plain[20], framing.am0_payload(4) ^ record.keys[20])

    def test_bit_slip_and_line_flip(self):
        base = transmitter.transmit(self.content, width=1, equalize=False)
        position = 500
        inserted = transmitter.transmit(self.content, width=1, equalize=False,
                                        errors=[BitSlip(0, position, insert=True, value=1)])
        deleted = transmitter.transmit(self.content, width=1, equalize=False,
                                       errors=[BitSlip(0, position, insert=False)])
        flipped = transmitter.transmit(self.content, width=1, equalize=False, errors=[FlipLineBit(0, 3)])
        text = base.lanes[0].bits
        self.assertEqual(inserted.lanes[0].bits[:position + 1], text[:position] + "1")
        self.assertEqual(inserted.lanes[0].bits[position + 1:position + 300], text[position:position + 299])
        self.assertEqual(deleted.lanes[0].bits[position:position + 300], text[position + 1:position + 301])
        self.assertNotEqual(flipped.lanes[0].bits[3], text[3])
        for before, after in zip(base.lanes[0].blocks, inserted.lanes[0].blocks):
            self.assertEqual(after.start, before.start + (1 if before.start >= position else 0))
        self.assertEqual(parse_lane(inserted.lanes[0])[10:], [block.line for block in base.lanes[0].blocks][10:])


if __name__ == "__main__":
    unittest.main()
