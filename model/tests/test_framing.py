import random
import unittest

from rxpcs_model import framing, gf, rs, transmitter


class StripingTest(unittest.TestCase):

    def test_fec_positions(self):
        self.assertEqual(framing.fec_blocks(8), [63, 71, 79])
        self.assertEqual(framing.fec_blocks(4), [71, 75, 79])
        self.assertEqual(framing.fec_blocks(1), [77, 78, 79])

    def test_every_width_places_77_payload_blocks(self):
        for width in framing.WIDTHS:
            payload = framing.payload_blocks(width)
            self.assertEqual(len(payload), 77)
            self.assertEqual(len(set(payload)), 77)
            places = [framing.block_place(b, width) for b in range(framing.BLOCKS)]
            self.assertEqual(len({(lane, k) for lane, k, _, _ in places}), 80)
            self.assertEqual(len({(p, r) for _, _, p, r in places}), 80)
            for b, (lane, k, p, r) in enumerate(places):
                self.assertLess(lane, width)
                self.assertEqual(p % width, lane)
                self.assertEqual(framing.block_index(lane, k, width), b)
            fec_places = [places[b][2:] for b in framing.fec_blocks(width)]
            self.assertEqual(fec_places, [(7, 7), (7, 8), (7, 9)])

    def test_chunk_belongs_to_one_lane(self):
        for width in framing.WIDTHS:
            for p in range(framing.CHUNKS):
                lanes = {framing.block_place(b, width)[0]
                         for b in range(framing.BLOCKS) if framing.block_place(b, width)[2] == p}
                self.assertEqual(lanes, {p % width})

    def test_lane_chunk_numbers(self):
        for width in framing.WIDTHS:
            for lane in range(width):
                for n in range(2 * framing.CHUNKS // width):
                    offset, p = framing.lane_chunk_place(lane, n, width)
                    k = (n % (framing.CHUNKS // width)) * framing.CHUNK_BLOCKS
                    b = framing.block_index(lane, k, width)
                    self.assertEqual(framing.block_place(b, width)[2], p)
                    self.assertEqual(offset, n // (framing.CHUNKS // width))
        self.assertEqual(framing.lane_chunk_place(0, 13, 1), (1, 5))

    def test_sram_rows(self):
        self.assertEqual(framing.sram_place(3, 70, 8), (3, 6))
        self.assertEqual(framing.sram_place(1, 7, 4), (5, 3))
        self.assertEqual(framing.sram_place(0, 19, 1), (3, 2))
        for width in framing.WIDTHS:
            rows = {}
            for b in range(framing.BLOCKS):
                lane, k, _, _ = framing.block_place(b, width)
                rows.setdefault(framing.sram_place(lane, k, width), []).append(b)
            self.assertEqual(len(rows), 80)
            self.assertEqual({row for _, row in rows}, set(range(10)))


class CodewordLayoutTest(unittest.TestCase):

    def test_bit_places_round_trip(self):
        for width in framing.WIDTHS:
            for n in range(0, framing.CODEWORD_BITS, 7):
                b, j = framing.code_bit_place(n, width)
                self.assertEqual(framing.code_bit_position(b, j, width), n)

    def test_symbol_packing_round_trip(self):
        rng = random.Random(51)
        for width in framing.WIDTHS:
            code = [rng.getrandbits(66) for _ in range(framing.BLOCKS)]
            symbols = framing.symbols_from_blocks(code, width)
            self.assertEqual(len(symbols), rs.N)
            self.assertEqual(framing.blocks_from_symbols(symbols, width), code)

    def test_first_symbol_bits(self):
        code = [0] * framing.BLOCKS
        code[0] = 0b01 | (1 << 2 + 7)
        symbols = framing.symbols_from_blocks(code, 8)
        self.assertEqual(symbols[0], 0b1000000001)

    def test_parity_bits_are_fec_blocks(self):
        for width in framing.WIDTHS:
            fec = framing.fec_blocks(width)
            places = {framing.code_bit_place(n, width) for n in range(10 * rs.K, framing.CODEWORD_BITS)}
            self.assertEqual({b for b, _ in places}, set(fec))
            self.assertEqual({j for b, j in places if b == fec[0]}, set(range(58, 66)))

    def test_chunk_syndromes_sum_to_codeword_syndromes(self):
        rng = random.Random(52)
        for _ in range(20):
            word = [rng.randrange(gf.SIZE) for _ in range(rs.N)]
            local = [framing.chunk_syndromes(framing.chunk_symbols(word, p)) for p in range(framing.CHUNKS)]
            self.assertEqual(framing.combine_syndromes(local), rs.syndromes(word))

    def test_chunk_syndromes_from_code_rows(self):
        rng = random.Random(53)
        code = [rng.getrandbits(66) for _ in range(framing.BLOCKS)]
        symbols = framing.symbols_from_blocks(code, 4)
        order = framing.codeword_order(4)
        for p in range(framing.CHUNKS):
            rows = [code[b] for b in order[p * 10:(p + 1) * 10]]
            self.assertEqual(framing.chunk_symbols_from_code(rows), framing.chunk_symbols(symbols, p))

    def test_syndrome_packing(self):
        values = list(range(100, 114))
        word = framing.pack_syndromes(values)
        self.assertEqual(word & 0x3FF, 100)
        self.assertEqual(word >> 130, 113)
        self.assertEqual(framing.unpack_syndromes(word), values)


class LineTest(unittest.TestCase):

    def test_line_and_code_bits(self):
        line = framing.line_block(1, framing.DATA, 0x8000000000000001)
        self.assertEqual(framing.split_line(line), (1, 0, 1, 0x8000000000000001))
        self.assertEqual(framing.line_string(line)[:4], "1011")
        self.assertEqual(framing.code_from_line(line), 0b01 | (0x8000000000000001 << 2))
        self.assertEqual(framing.line_from_code(framing.code_from_line(line)), line)
        self.assertTrue(framing.header_legal(line))
        self.assertFalse(framing.header_legal(line ^ 0b100))

    def test_correction_rule(self):
        payload, block_type = framing.correct(0x0F, framing.DATA, 0b11 | (0x3 << 2))
        self.assertEqual(payload, framing.PAYLOAD_MASK ^ 0x0F ^ 0x3)
        self.assertEqual(block_type, framing.CONTROL)


class MarkerTest(unittest.TestCase):

    def test_payloads(self):
        self.assertEqual(framing.am0_payload(5), 0xC1A596F02D3BE785)
        am1 = framing.am1_payload(5, 0x123)
        self.assertEqual(am1 >> 61, 5)
        self.assertEqual((am1 >> 58) & 7, 2)
        self.assertEqual(framing.am1_seed(am1), 0x123)

    def test_match_with_zero_to_four_errors(self):
        rng = random.Random(61)
        for errors in range(5):
            for _ in range(50):
                bits = rng.sample(range(3, 64), errors)
                mask = sum(1 << bit for bit in bits)
                line = framing.line_block(0, framing.CONTROL, framing.am0_payload(rng.randrange(8)) ^ mask)
                self.assertEqual(framing.am0_match(line), errors <= 3, errors)

    def test_match_needs_legal_control_header(self):
        payload = framing.am0_payload(2)
        self.assertTrue(framing.am0_match(framing.line_block(1, framing.CONTROL, payload)))
        self.assertFalse(framing.am0_match(framing.line_block(0, framing.DATA, payload)))
        self.assertFalse(framing.am0_match(framing.line_block(0, framing.CONTROL, payload, header=0b11)))
        self.assertFalse(framing.am0_match(framing.line_block(0, framing.CONTROL, payload, header=0b00)))

    def test_lane_bits_are_free(self):
        for lane in range(8):
            self.assertTrue(framing.am0_match(framing.line_block(0, framing.CONTROL, framing.AM0_PATTERN | lane)))


class ScramblerTest(unittest.TestCase):

    def test_block_step_matches_recurrence(self):
        rng = random.Random(71)
        for _ in range(20):
            state = rng.getrandbits(58) | 1
            serial = framing.scramble_serial(state, 64 * 4)
            for block in range(4):
                key, state = framing.scramble_step(state)
                expected = sum(bit << t for t, bit in enumerate(serial[64 * block:64 * (block + 1)]))
                self.assertEqual(key, expected)

    def test_first_key_bit_and_next_state(self):
        state = (1 << 19) | (1 << 57)
        key, next_state = framing.scramble_step(state)
        self.assertEqual(key & 1, 1)
        serial = framing.scramble_serial(state, 64)
        history = [(state >> j) & 1 for j in range(58)] + serial
        self.assertEqual(next_state, sum(history[64 + j] << j for j in range(58)))

    def test_key_sequence_recurrence(self):
        keys = framing.scramble_serial(0x2AAAAAAAAAAAAAA, 400)
        history = [(0x2AAAAAAAAAAAAAA >> j) & 1 for j in range(58)] + keys
        for n in range(58, len(history)):
            self.assertEqual(history[n], history[n - 39] ^ history[n - 58])

    def test_period_is_not_short(self):
        state = 1
        seen = set()
        for _ in range(2000):
            seen.add(state)
            _, state = framing.scramble_step(state)
        self.assertEqual(len(seen), 2000)

    def test_marker_seed_is_next_state(self):
        rng = random.Random(72)
        for width in framing.WIDTHS:
            sent = transmitter.transmit(transmitter.random_codewords(rng, 4), width=width, period=2)
            for lane in sent.lanes:
                blocks = lane.blocks
                for i, block in enumerate(blocks):
                    if block.kind != "am1":
                        continue
                    seed = framing.am1_seed(framing.line_payload(block.line))
                    self.assertEqual(framing.am1_lane(framing.line_payload(block.line)), lane.lane)
                    following = blocks[i + 1]
                    self.assertIn(following.kind, ("payload", "fec"))
                    key, _ = framing.scramble_step(seed)
                    if following.kind == "payload":
                        self.assertEqual(following.key, key)


if __name__ == "__main__":
    unittest.main()
