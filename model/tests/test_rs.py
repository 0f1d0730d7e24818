import random
import unittest

from rxpcs_model import gf, rs


def random_message(rng):
    return [rng.randrange(gf.SIZE) for _ in range(rs.K)]


def add_errors(rng, word, count):
    received = list(word)
    positions = rng.sample(range(rs.N), count)
    for q in positions:
        received[q] ^= rng.randrange(1, gf.SIZE)
    return received, sorted(positions)


class EncoderTest(unittest.TestCase):

    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), rs.PARITY + 1)
        self.assertEqual(rs.GENERATOR[-1], 1)
        for i in range(rs.PARITY):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_pow(i)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha_pow(rs.PARITY)), 0)

    def test_systematic_and_zero_syndromes(self):
        rng = random.Random(21)
        for _ in range(30):
            message = random_message(rng)
            word = rs.encode(message)
            self.assertEqual(len(word), rs.N)
            self.assertEqual(word[: rs.K], message)
            self.assertEqual(rs.syndromes(word), [0] * rs.PARITY)

    def test_syndrome_is_evaluation(self):
        rng = random.Random(22)
        word = [rng.randrange(gf.SIZE) for _ in range(rs.N)]
        ascending = list(reversed(word))
        for i in range(rs.PARITY):
            self.assertEqual(rs.syndromes(word)[i], gf.poly_eval(ascending, gf.alpha_pow(i)))

    def test_generator_is_a_codeword(self):
        word = [0] * (rs.N - rs.PARITY - 1) + list(reversed(rs.GENERATOR))
        self.assertTrue(rs.is_codeword(word))


class DecoderTest(unittest.TestCase):

    def test_corrects_up_to_seven(self):
        rng = random.Random(31)
        for count in range(0, rs.T + 1):
            for _ in range(25):
                word = rs.encode(random_message(rng))
                received, positions = add_errors(rng, word, count)
                result = rs.decode(received)
                self.assertTrue(result.ok, result.reason)
                self.assertEqual(result.corrected, word)
                self.assertEqual([q for q, _ in result.errors], positions)
                for q, value in result.errors:
                    self.assertEqual(value, received[q] ^ word[q])

    def test_flags_eight_to_ten(self):
        rng = random.Random(32)
        for count in (8, 9, 10):
            for _ in range(40):
                word = rs.encode(random_message(rng))
                received, _ = add_errors(rng, word, count)
                result = rs.decode(received)
                if result.ok:
                    self.assertNotEqual(result.corrected, word)
                    self.assertTrue(rs.is_codeword(result.corrected))
                else:
                    self.assertEqual(result.corrected, received)

    def test_miscorrection_to_neighbour(self):
        rng = random.Random(33)
        word = rs.encode(random_message(rng))
        neighbour_offset = [0] * (rs.N - rs.PARITY - 1 - 40) + list(reversed(rs.GENERATOR)) + [0] * 40
        neighbour = [a ^ b for a, b in zip(word, neighbour_offset)]
        self.assertTrue(rs.is_codeword(neighbour))
        support = [q for q in range(rs.N) if neighbour_offset[q]]
        self.assertEqual(len(support), 15)
        received = list(word)
        for q in support[:8]:
            received[q] ^= neighbour_offset[q]
        result = rs.decode(received)
        self.assertTrue(result.ok)
        self.assertEqual(result.corrected, neighbour)
        self.assertEqual(len(result.errors), 7)

    def test_roots_outside_the_code_length(self):
        x = gf.alpha_pow(900)
        synd = [gf.pow(x, i) for i in range(rs.PARITY)]
        locator, length = rs.berlekamp_massey(synd)
        self.assertEqual(length, 1)
        self.assertEqual(rs.chien(locator[:2]), [])
        received = _word_with_syndromes(synd)
        result = rs.decode(received)
        self.assertFalse(result.ok)
        self.assertEqual(result.errors, [])

    def test_degree_rule_hole(self):
        synd = [0] * rs.PARITY
        synd[1] = 1
        received = _word_with_syndromes(synd)
        self.assertEqual(rs.syndromes(received), synd)
        self.assertTrue(rs.decode(received, rule="degree").ok)
        self.assertFalse(rs.decode(received, rule="length").ok)
        self.assertFalse(rs.ribm_decode(received, rule="length").ok)


def _word_with_syndromes(target):
    # solve for the 14 parity symbols alone; the syndrome map on them is a Vandermonde system
    rows = [[gf.alpha_pow(i * rs.degree(q)) for q in range(rs.K, rs.N)] for i in range(rs.PARITY)]
    augmented = [row + [target[i]] for i, row in enumerate(rows)]
    size = rs.PARITY
    for column in range(size):
        pivot = next(r for r in range(column, size) if augmented[r][column])
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        scale = gf.inv(augmented[column][column])
        augmented[column] = [gf.mul(scale, v) for v in augmented[column]]
        for r in range(size):
            if r != column and augmented[r][column]:
                factor = augmented[r][column]
                augmented[r] = [a ^ gf.mul(factor, b) for a, b in zip(augmented[r], augmented[column])]
    return [0] * rs.K + [augmented[i][size] for i in range(size)]


class RibmTest(unittest.TestCase):

    def test_matches_plain_decoder(self):
        rng = random.Random(41)
        for count in list(range(0, 11)) * 6:
            word = rs.encode(random_message(rng))
            received, _ = add_errors(rng, word, count)
            plain = rs.decode(received)
            reformulated = rs.ribm_decode(received)
            self.assertEqual(plain.ok, reformulated.ok)
            if count <= rs.T:
                self.assertEqual(reformulated.corrected, word)
            if plain.length <= rs.T:
                self.assertEqual(plain.errors, reformulated.errors)
                self.assertEqual(plain.length, reformulated.length)

    def test_locator_is_a_scaled_bm_locator(self):
        rng = random.Random(42)
        for count in range(1, rs.T + 1):
            word = rs.encode(random_message(rng))
            received, _ = add_errors(rng, word, count)
            synd = rs.syndromes(received)
            locator, length = rs.berlekamp_massey(synd)
            state = rs.ribm(synd)
            scale = state.locator[0]
            self.assertNotEqual(scale, 0)
            self.assertEqual([gf.mul(scale, c) for c in locator[: rs.T + 1]], state.locator)
            self.assertEqual(state.length, length)
            self.assertFalse(state.failed)
            self.assertEqual(state.delta[2 * rs.T + 1:], [0] * rs.T)

    def test_trace_and_registers(self):
        synd = list(range(1, rs.PARITY + 1))
        states = rs.ribm(synd, trace=True)
        self.assertEqual(len(states), rs.PARITY + 1)
        self.assertEqual(states[0].delta[: rs.PARITY], synd)
        self.assertEqual(states[0].delta[3 * rs.T], 1)
        self.assertEqual(len(states[-1].delta), rs.PE_COUNT)
        final = rs.ribm(synd)
        self.assertEqual(final.delta, states[-1].delta)
        self.assertEqual(final.theta, states[-1].theta)

    def test_failure_flag_over_seven(self):
        synd = [0] * rs.PARITY
        synd[13] = 5
        state = rs.ribm(synd)
        self.assertTrue(state.failed)
        self.assertGreater(state.length, rs.T)


if __name__ == "__main__":
    unittest.main()
