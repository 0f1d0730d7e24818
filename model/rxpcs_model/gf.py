"""Arithmetic in GF(2^10) with field polynomial x^10 + x^3 + 1 and alpha = x.

An element is an int 0..1023 whose bit j is the coefficient of alpha^j.
"""

POLY = 0x409
BITS = 10
SIZE = 1 << BITS
ORDER = SIZE - 1
ALPHA = 0x002


def _build_tables():
    exp = [0] * (2 * ORDER)
    log = [0] * SIZE
    value = 1
    for n in range(ORDER):
        exp[n] = value
        log[value] = n
        value <<= 1
        if value & SIZE:
            value ^= POLY
    if value != 1:
        raise AssertionError("field polynomial is not primitive")
    for n in range(ORDER, 2 * ORDER):
        exp[n] = exp[n - ORDER]
    return exp, log


EXP, LOG = _build_tables()


def alpha_pow(n):
    """Return alpha^n for any integer n."""
    return EXP[n % ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by 0 in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def pow(a, n):
    """Return a^n; n may be negative when a != 0, and 0^0 = 1."""
    if n == 0:
        return 1
    if a == 0:
        if n < 0:
            raise ZeroDivisionError("0 to a negative power")
        return 0
    return EXP[(LOG[a] * n) % ORDER]


def log(a):
    """Return n in 0..1022 with alpha^n = a."""
    if a == 0:
        raise ValueError("log of 0")
    return LOG[a]


def mul_slow(a, b):
    """Shift-and-add product, independent of the tables."""
    product = 0
    for j in range(BITS):
        if (b >> j) & 1:
            product ^= a << j
    for j in range(2 * BITS - 2, BITS - 1, -1):
        if (product >> j) & 1:
            product ^= POLY << (j - BITS)
    return product


def mul_table(c):
    """Return the 1024-entry list of c * x for x = 0..1023."""
    if c == 0:
        return [0] * SIZE
    shift = LOG[c]
    return [0] + [EXP[LOG[x] + shift] for x in range(1, SIZE)]


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[i] * x^i (lowest degree first)."""
    result = 0
    for c in reversed(coefficients):
        result = mul(result, x) ^ c
    return result


# constant multipliers as binary matrices

def mul_matrix(c):
    """Rows of the 10x10 GF(2) matrix of y = c * x.

    Row i is a 10-bit mask over the input bits, so y[i] is the parity of
    (x & row[i]).
    """
    columns = [mul(c, 1 << j) for j in range(BITS)]
    rows = []
    for i in range(BITS):
        row = 0
        for j in range(BITS):
            if (columns[j] >> i) & 1:
                row |= 1 << j
        rows.append(row)
    return rows


def mul_matrix_columns(c):
    """Columns of the same matrix: column j is c * alpha^j."""
    return [mul(c, 1 << j) for j in range(BITS)]


def mul_xor_terms(c):
    """For each output bit i, the sorted input bit indices XORed into it."""
    return [[j for j in range(BITS) if (row >> j) & 1] for row in mul_matrix(c)]


def apply_matrix(rows, x):
    """Multiply x by a matrix given as rows (see mul_matrix)."""
    y = 0
    for i, row in enumerate(rows):
        y |= (bin(x & row).count("1") & 1) << i
    return y


def matrix_text(c):
    """Rows of the multiply-by-c matrix as text, output bit 9 first, input bit 9 at the left."""
    return [format(row, "010b") for row in reversed(mul_matrix(c))]
