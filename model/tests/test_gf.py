import random
import unittest

from rxpcs_model import gf


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        seen = {gf.alpha_pow(n) for n in range(gf.ORDER)}
        self.assertEqual(len(seen), gf.ORDER)
        self.assertNotIn(0, seen)
        self.assertEqual(gf.alpha_pow(gf.ORDER), 1)

    def test_reduction_polynomial(self):
        self.assertEqual(gf.alpha_pow(10), 0b0000001001)
        self.assertEqual(gf.mul(1 << 9, gf.ALPHA), 0x009)

    def test_mul_matches_shift_and_add(self):
        rng = random.Random(11)
        for _ in range(3000):
            a = rng.randrange(gf.SIZE)
            b = rng.randrange(gf.SIZE)
            self.assertEqual(gf.mul(a, b), gf.mul_slow(a, b))

    def test_inverse_and_division(self):
        for a in range(1, gf.SIZE):
            self.assertEqual(gf.mul(a, gf.inv(a)), 1)
        self.assertEqual(gf.div(gf.mul(300, 77), 77), 300)
        with self.assertRaises(ZeroDivisionError):
            gf.inv(0)

    def test_pow(self):
        self.assertEqual(gf.pow(5, 0), 1)
        self.assertEqual(gf.pow(0, 3), 0)
        self.assertEqual(gf.pow(7, 3), gf.mul(7, gf.mul(7, 7)))
        self.assertEqual(gf.mul(gf.pow(9, -4), gf.pow(9, 4)), 1)

    def test_constant_multiplier_matrix(self):
        rng = random.Random(12)
        for _ in range(40):
            c = rng.randrange(gf.SIZE)
            rows = gf.mul_matrix(c)
            table = gf.mul_table(c)
            for x in range(gf.SIZE):
                self.assertEqual(gf.apply_matrix(rows, x), table[x])
                self.assertEqual(table[x], gf.mul(c, x))

    def test_matrix_of_alpha(self):
        rows = gf.mul_matrix(gf.ALPHA)
        self.assertEqual(gf.mul_xor_terms(gf.ALPHA)[0], [9])
        self.assertEqual(gf.mul_xor_terms(gf.ALPHA)[3], [2, 9])
        self.assertEqual(rows[1], 1 << 0)
        self.assertEqual(gf.matrix_text(1)[0], "1000000000")


if __name__ == "__main__":
    unittest.main()
