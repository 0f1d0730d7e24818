"""RS(528,514) over GF(2^10): encoder, syndromes and bounded-distance decoders.

A codeword is a list of 528 symbols c_0 .. c_527 with c(x) = sum c_q x^(527-q),
so symbol q sits at degree 527 - q. Symbols 0..513 are the message and
514..527 the parity. The generator is prod_{i=0..13} (x - alpha^i) and the
syndromes are S_i = r(alpha^i).
"""

from dataclasses import dataclass, field

from . import gf

N = 528
K = 514
PARITY = N - K
T = PARITY // 2


def _generator():
    g = [1]
    for i in range(PARITY):
        root = gf.alpha_pow(i)
        shifted = [0] + g
        scaled = [gf.mul(c, root) for c in g] + [0]
        g = [a ^ b for a, b in zip(shifted, scaled)]
    return g


GENERATOR = _generator()
"""g(x) coefficients, lowest degree first; GENERATOR[14] is 1."""

_FEEDBACK = []
for _f in range(gf.SIZE):
    _word = 0
    for _i in range(PARITY):
        _word = (_word << gf.BITS) | gf.mul(_f, GENERATOR[PARITY - 1 - _i])
    _FEEDBACK.append(_word)

_REGISTER_MASK = (1 << (gf.BITS * PARITY)) - 1
_TOP_SHIFT = gf.BITS * (PARITY - 1)
_ROOT_TABLES = [gf.mul_table(gf.alpha_pow(i)) for i in range(PARITY)]


def degree(q):
    """Power of x carried by symbol q."""
    return N - 1 - q


# encoder

def parity(message):
    """The 14 parity symbols of 514 message symbols."""
    if len(message) != K:
        raise ValueError("message must hold %d symbols" % K)
    register = 0
    for symbol in message:
        feedback = symbol ^ (register >> _TOP_SHIFT)
        register = ((register << gf.BITS) & _REGISTER_MASK) ^ _FEEDBACK[feedback]
    return [(register >> (gf.BITS * (PARITY - 1 - i))) & gf.ORDER for i in range(PARITY)]


def encode(message):
    """Systematic codeword: the 514 message symbols then 14 parity symbols."""
    return list(message) + parity(message)


def syndromes(symbols):
    """S_0 .. S_13 of a 528-symbol word."""
    if len(symbols) != N:
        raise ValueError("word must hold %d symbols" % N)
    result = []
    for table in _ROOT_TABLES:
        s = 0
        for c in symbols:
            s = table[s] ^ c
        result.append(s)
    return result


def is_codeword(symbols):
    return not any(syndromes(symbols))


# plain decoder

def berlekamp_massey(synd):
    """Error locator Lambda (lowest degree first, Lambda[0] = 1) and its length L."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(PARITY):
        discrepancy = synd[r]
        for i in range(1, length + 1):
            discrepancy ^= gf.mul(locator[i], synd[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, last_discrepancy)
        updated = list(locator)
        for i in range(PARITY + 1 - shift):
            updated[i + shift] ^= gf.mul(scale, previous[i])
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def poly_degree(coefficients):
    """Highest index with a non-zero coefficient, -1 for the zero polynomial."""
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1


def evaluator(locator, synd):
    """Omega = Lambda * S mod x^14."""
    omega = [0] * PARITY
    for i, a in enumerate(locator):
        if a == 0:
            continue
        for j in range(PARITY - i):
            omega[i + j] ^= gf.mul(a, synd[j])
    return omega


def derivative(coefficients):
    """Formal derivative over GF(2^m): odd terms shifted down."""
    return [coefficients[i] if i % 2 == 1 else 0 for i in range(1, len(coefficients))]


def chien(locator):
    """Positions q in 0..527 where Lambda(alpha^-(527-q)) = 0, in increasing q."""
    terms = [(i, gf.LOG[c]) for i, c in enumerate(locator) if c]
    roots = []
    for q in range(N):
        d = degree(q)
        value = 0
        for i, log_c in terms:
            value ^= gf.EXP[(log_c - i * d) % gf.ORDER]
        if value == 0:
            roots.append(q)
    return roots


def forney(locator, omega, q):
    """Error value at symbol q from Lambda and Omega = Lambda * S mod x^14."""
    x = gf.alpha_pow(degree(q))
    x_inverse = gf.inv(x)
    numerator = gf.mul(x, gf.poly_eval(omega, x_inverse))
    denominator = gf.poly_eval(derivative(locator), x_inverse)
    if denominator == 0:
        return None
    return gf.div(numerator, denominator)


@dataclass
class DecodeResult:
    """Outcome of a decode.

    ok is False when the word is judged uncorrectable. errors lists (q, value)
    for every root found, in increasing q, even when ok is False, which is
    what a decoder that corrects in readout order applies before its verdict.
    corrected holds the word with those errors removed (only when ok, else
    the received word). applied holds the received word with every found
    error removed whatever the verdict.
    """

    ok: bool
    corrected: list
    errors: list
    syndromes: list
    locator: list
    omega: list
    length: int
    reason: str = ""
    applied: list = field(default_factory=list)
    codeword_after: bool = True


def _finish(received, synd, locator, omega, length, value_of, rule):
    roots = chien(locator)
    errors = []
    for q in roots:
        value = value_of(q)
        errors.append((q, 0 if value is None else value))
    applied = list(received)
    for q, value in errors:
        applied[q] ^= value
    locator_degree = poly_degree(locator)
    expected = locator_degree if rule == "degree" else length
    reason = ""
    if length > T:
        reason = "locator length %d over %d" % (length, T)
    elif len(roots) != expected:
        reason = "%d roots for %s %d" % (len(roots), rule, expected)
    ok = reason == ""
    corrected = applied if ok else list(received)
    after = is_codeword(applied) if errors else not any(synd)
    return DecodeResult(ok, corrected, errors, synd, locator, omega, length, reason, applied, after)


VERDICT_RULES = ("degree", "length")


def decode(received, rule="degree"):
    """Berlekamp-Massey, Chien and Forney decode of a 528-symbol word.

    The word is uncorrectable when L > 7 or when the number of roots among
    the 528 positions differs from deg Lambda (rule "degree") or from L
    (rule "length").

    Note that rule "degree" passes a word whose locator has deg Lambda < L
    and deg Lambda roots, which leaves non-zero syndromes behind. For
    example S_1 = 1 with every other syndrome 0 gives Lambda = 1, L = 2 and
    no correction. Rule "length" flags every such word.
    """
    if rule not in VERDICT_RULES:
        raise ValueError("unknown verdict rule %r" % rule)
    synd = syndromes(received)
    if not any(synd):
        return DecodeResult(True, list(received), [], synd, [1], [0] * PARITY, 0, "", list(received), True)
    locator, length = berlekamp_massey(synd)
    locator = locator[: T + 1] if length <= T else locator
    omega = evaluator(locator, synd)
    return _finish(received, synd, locator, omega, length,
                   lambda q: forney(locator, omega, q), rule)


# reformulated inversionless Berlekamp-Massey

PE_COUNT = 3 * T + 1


@dataclass
class RibmState:
    """Registers of the RiBM array after some iterations.

    delta and theta hold PE 0..21. k and gamma are the control registers.
    Lambda is delta[7..14] (lowest degree first) and Omega is delta[0..6].
    """

    delta: list
    theta: list
    gamma: int
    k: int

    @property
    def locator(self):
        return self.delta[T: 2 * T + 1]

    @property
    def omega(self):
        return self.delta[:T]

    @property
    def length(self):
        """Locator length L = (14 - k) / 2 after all 14 iterations."""
        return (PARITY - self.k) // 2

    @property
    def failed(self):
        """L > 7, the key equation failure."""
        return self.k < 0


def ribm(synd, trace=False):
    """Run 14 RiBM iterations on S_0..S_13.

    Returns the final RibmState, or with trace=True the list of 15 states
    (before the first iteration, then after each one).
    """
    if len(synd) != PARITY:
        raise ValueError("need %d syndromes" % PARITY)
    delta = list(synd) + [0] * (PE_COUNT - PARITY)
    delta[3 * T] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    states = [RibmState(list(delta), list(theta), gamma, k)]
    for r in range(PARITY):
        d0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(d0, theta[i]) for i in range(PE_COUNT)]
        if d0 != 0 and k >= 0:
            theta = shifted
            gamma = d0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
        if trace:
            states.append(RibmState(list(delta), list(theta), gamma, k))
    if trace:
        return states
    return RibmState(delta, theta, gamma, k)


def ribm_forney(locator, omega, q):
    """Error value at symbol q from RiBM's Lambda and Omega registers.

    With X = alpha^(527-q): e = X^-13 * Omega(X^-1) / Lambda'(X^-1).
    Returns None when Lambda'(X^-1) is 0.
    """
    x_inverse = gf.inv(gf.alpha_pow(degree(q)))
    numerator = gf.mul(gf.pow(x_inverse, PARITY - 1), gf.poly_eval(omega, x_inverse))
    denominator = gf.poly_eval(derivative(locator), x_inverse)
    if denominator == 0:
        return None
    return gf.div(numerator, denominator)


def ribm_decode(received, rule="degree"):
    """Decode through RiBM, Chien and ribm_forney, with the same verdict rules as decode."""
    if rule not in VERDICT_RULES:
        raise ValueError("unknown verdict rule %r" % rule)
    synd = syndromes(received)
    state = ribm(synd)
    if not any(synd):
        return DecodeResult(True, list(received), [], synd, state.locator, state.omega, 0, "", list(received), True)
    locator = state.locator
    omega = state.omega
    return _finish(received, synd, locator, omega, state.length,
                   lambda q: ribm_forney(locator, omega, q), rule)
