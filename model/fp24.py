"""FP24 arithmetic of Biela-IRC, exact and rounded once per result."""

from fractions import Fraction

FRACTION_BITS = 15
BIAS = 127
MAX_EXPONENT = 255
MAX_MAGNITUDE = 0x7FFFFF
SIGN_BIT = 1 << 23
ONE = 0x3F8000
MINUS_ONE = 0xBF8000
COMPLEX_ONE = ONE << 24


# Field access

def sign(x24):
    return (x24 >> 23) & 1


def exponent(x24):
    return (x24 >> 15) & 0xFF


def fraction_field(x24):
    return x24 & 0x7FFF


def is_zero(x24):
    return exponent(x24) == 0


def real_part(x48):
    return (x48 >> 24) & 0xFFFFFF


def imag_part(x48):
    return x48 & 0xFFFFFF


def join(re24, im24):
    return ((re24 & 0xFFFFFF) << 24) | (im24 & 0xFFFFFF)


def negate(x24):
    return x24 ^ SIGN_BIT


def negate_complex(x48):
    return x48 ^ ((SIGN_BIT << 24) | SIGN_BIT)


# Exact values

def _scaled(x24):
    """Return (M, e) with the value of x24 equal to M * 2**e and M a signed integer."""
    e = exponent(x24)
    if e == 0:
        return 0, 0
    m = (1 << FRACTION_BITS) | fraction_field(x24)
    if sign(x24):
        m = -m
    return m, e - BIAS - FRACTION_BITS


def decode(x24):
    m, e = _scaled(x24)
    if m == 0:
        return Fraction(0)
    if e >= 0:
        return Fraction(m << e)
    return Fraction(m, 1 << -e)


# Rounding

def _pack(negative, mantissa, unbiased):
    """Encode 1.f * 2**unbiased, mantissa holding 16 significant bits."""
    biased = unbiased + BIAS
    if biased > MAX_EXPONENT:
        return (SIGN_BIT if negative else 0) | MAX_MAGNITUDE, True
    if biased < 1:
        return 0, False
    bits = (biased << FRACTION_BITS) | (mantissa - (1 << FRACTION_BITS))
    if negative:
        bits |= SIGN_BIT
    return bits, False


def _round_scaled(n, e):
    """Round the exact value n * 2**e (n an integer)."""
    if n == 0:
        return 0, False
    negative = n < 0
    n = -n if negative else n
    length = n.bit_length()
    unbiased = length - 1 + e
    shift = length - (FRACTION_BITS + 1)
    if shift <= 0:
        return _pack(negative, n << -shift, unbiased)
    mantissa = n >> shift
    rest = n & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (mantissa & 1)):
        mantissa += 1
    if mantissa == 1 << (FRACTION_BITS + 1):
        mantissa >>= 1
        unbiased += 1
    return _pack(negative, mantissa, unbiased)


def round_fp24(q):
    """Round an exact rational to FP24; returns (bits24, saturated)."""
    q = Fraction(q)
    if q == 0:
        return 0, False
    negative = q < 0
    a = -q if negative else q
    num, den = a.numerator, a.denominator

    # binade of a, so that 2**unbiased <= a < 2**(unbiased+1)
    unbiased = num.bit_length() - den.bit_length()
    if unbiased >= 0:
        if num < den << unbiased:
            unbiased -= 1
    elif num << -unbiased < den:
        unbiased -= 1

    # scale to [2**15, 2**16) and round to nearest even
    shift = FRACTION_BITS - unbiased
    if shift >= 0:
        top, bottom = num << shift, den
    else:
        top, bottom = num, den << -shift
    mantissa, rest = divmod(top, bottom)
    if 2 * rest > bottom or (2 * rest == bottom and (mantissa & 1)):
        mantissa += 1
    if mantissa == 1 << (FRACTION_BITS + 1):
        mantissa >>= 1
        unbiased += 1
    return _pack(negative, mantissa, unbiased)


def _sum_of_terms(terms):
    """Exact sum of scaled terms [(n, e), ...] as one (n, e)."""
    terms = [(n, e) for n, e in terms if n != 0]
    if not terms:
        return 0, 0
    low = min(e for _, e in terms)
    return sum(n << (e - low) for n, e in terms), low


def _product(x24, y24):
    mx, ex = _scaled(x24)
    my, ey = _scaled(y24)
    return mx * my, ex + ey


def _negated(term):
    return -term[0], term[1]


# Cells

def msub_parts(a48, b48, c48):
    """Complex d = a - b*c, each part rounded once from its three terms; returns
    (d48, real saturated, imaginary saturated)."""
    ar, ai = real_part(a48), imag_part(a48)
    br, bi = real_part(b48), imag_part(b48)
    cr, ci = real_part(c48), imag_part(c48)
    re, re_sat = _round_scaled(*_sum_of_terms(
        [_scaled(ar), _negated(_product(br, cr)), _product(bi, ci)]))
    im, im_sat = _round_scaled(*_sum_of_terms(
        [_scaled(ai), _negated(_product(br, ci)), _negated(_product(bi, cr))]))
    return join(re, im), re_sat, im_sat


def msub(a48, b48, c48):
    """Complex d = a - b*c; returns (d48, saturated)."""
    d, re_sat, im_sat = msub_parts(a48, b48, c48)
    return d, re_sat or im_sat


def msub_real(a24, b48, c48):
    """Real d = a - Re(b)Re(c) + Im(b)Im(c), rounded once."""
    br, bi = real_part(b48), imag_part(b48)
    cr, ci = real_part(c48), imag_part(c48)
    return _round_scaled(*_sum_of_terms(
        [_scaled(a24), _negated(_product(br, cr)), _product(bi, ci)]))


def recip(p24):
    """r = 1/p rounded; returns (r24, pivot) with pivot set for p <= 0."""
    p = decode(p24)
    if p == 0:
        return MAX_MAGNITUDE, True
    r, _ = round_fp24(1 / p)
    return r, p < 0


# Conversions for tests and case generation

def encode(value):
    """Round a float (or anything Fraction takes) to FP24 bits."""
    return round_fp24(Fraction(value))[0]


def encode_complex(value):
    value = complex(value)
    return join(encode(value.real), encode(value.imag))


def to_float(x24):
    return float(decode(x24))


def to_complex(x48):
    return complex(to_float(real_part(x48)), to_float(imag_part(x48)))
