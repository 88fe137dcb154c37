#!/usr/bin/env python3
"""Writes test vectors for the arithmetic unit benches from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp24  # noqa: E402


def pack(sign, exponent, fraction):
    return ((sign & 1) << 23) | ((exponent & 0xFF) << 15) | (fraction & 0x7FFF)


def random_fp24(rng, low=0, high=255):
    return pack(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(15))


def near(rng, x24, spread):
    """A value with a nearby exponent and a random fraction."""
    exponent = min(255, max(1, fp24.exponent(x24) + rng.randint(-spread, spread)))
    return pack(rng.getrandbits(1), exponent, rng.getrandbits(15))


def bump(rng, x24, ulps):
    """Move x24 by a few units in the last place, staying inside its binade."""
    if fp24.is_zero(x24):
        return x24
    fraction = fp24.fraction_field(x24) + rng.randint(-ulps, ulps)
    fraction = min(0x7FFF, max(0, fraction))
    return (x24 & ~0x7FFF) | fraction


def short_fraction(rng, exponent_low=1, exponent_high=255):
    """A value whose significand has only a few significant bits."""
    bits = rng.randint(0, 7)
    fraction = (rng.getrandbits(bits) << (15 - bits)) if bits else 0
    return pack(rng.getrandbits(1), rng.randint(exponent_low, exponent_high), fraction)


def odd_zero(rng):
    """A zero operand, with a nonzero fraction half of the time."""
    fraction = rng.getrandbits(15) if rng.getrandbits(1) else 0
    return pack(rng.getrandbits(1), 0, fraction)


def part_case(rng, kind):
    """Operands (a, b, c, e, f) of one part, a - b*c + e*f."""
    if kind == "random":
        return random_fp24(rng), random_fp24(rng), random_fp24(rng), random_fp24(rng), random_fp24(rng)
    if kind == "band":
        center = rng.randint(1, 255)
        spread = rng.choice([0, 1, 2, 4, 16, 40])
        b = pack(rng.getrandbits(1), center, rng.getrandbits(15))
        c = near(rng, pack(0, 127, 0), spread)
        e = near(rng, b, spread)
        f = near(rng, c, spread)
        a = near(rng, pack(0, min(255, max(1, center + fp24.exponent(c) - 127)), 0), spread)
        return a, b, c, e, f
    if kind == "cancel":
        # a close to b*c - e*f, so the three terms nearly cancel
        b, c, e, f = (random_fp24(rng, 60, 190) for _ in range(4))
        if rng.getrandbits(1):
            e = near(rng, b, 1)
            f = near(rng, c, 1)
        exact = fp24.decode(b) * fp24.decode(c) - fp24.decode(e) * fp24.decode(f)
        a, _ = fp24.round_fp24(exact)
        return bump(rng, a, rng.choice([0, 0, 1, 3])), b, c, e, f
    if kind == "exact":
        # two terms cancel exactly and the third, anywhere below, is the result
        b = short_fraction(rng, 40, 215)
        c = short_fraction(rng, 40, 215)
        product, _ = fp24.round_fp24(fp24.decode(b) * fp24.decode(c))
        e = random_fp24(rng, 1, 255)
        f = random_fp24(rng, 1, 255)
        choice = rng.randint(0, 2)
        if choice == 0:
            return product, b, c, e, f
        if choice == 1:
            if rng.getrandbits(1):
                return random_fp24(rng), b, c, b, c
            return random_fp24(rng), b, c, fp24.negate(b), fp24.negate(c)
        return fp24.negate(product), e, f, b, c
    if kind == "square":
        # b*c - e*f = -(k ulp)^2 from b = c = u and e, f = u +- k ulp, the deepest product cancellation
        u = pack(0, rng.randint(60, 191), rng.randint(64, 0x7FBF))
        k = rng.randint(1, 63)
        b = c = u
        e = u + k
        f = u - k
        if rng.getrandbits(1):
            b, c, e, f = (fp24.negate(x) for x in (b, c, e, f))
        low = 2 * fp24.exponent(u) - 157 + 2 * (k.bit_length() - 1)
        a = pack(rng.getrandbits(1), min(255, max(1, low + rng.randint(-80, 40))), rng.getrandbits(15))
        return a, b, c, e, f
    if kind == "boundary":
        # a cancels b*c exactly and e*f lies near the distance where the window moves it
        b = short_fraction(rng, 90, 165)
        c = short_fraction(rng, 90, 165)
        a = fp24.negate(fp24.round_fp24(fp24.decode(b) * fp24.decode(c))[0])
        distance = rng.randint(44, 72)
        e_exponent = rng.randint(40, 215)
        f_exponent = fp24.exponent(b) + fp24.exponent(c) - distance - e_exponent
        f_exponent = min(255, max(1, f_exponent))
        e = pack(rng.getrandbits(1), e_exponent, rng.getrandbits(15))
        f = pack(rng.getrandbits(1), f_exponent, rng.getrandbits(15))
        return fp24.negate(a), b, c, e, f
    if kind == "tie":
        # a product with a midpoint pattern, against small terms
        base = rng.randint(1, 7)
        b = pack(rng.getrandbits(1), rng.randint(100, 150), (1 << (15 - base)) | rng.getrandbits(2))
        c = pack(rng.getrandbits(1), rng.randint(100, 150), (1 << (15 - base)))
        small = rng.randint(0, 60)
        a = short_fraction(rng, max(1, fp24.exponent(b) + fp24.exponent(c) - 127 - 16 - small),
                           max(1, fp24.exponent(b) + fp24.exponent(c) - 127 - 16))
        e = short_fraction(rng, 1, 255)
        f = short_fraction(rng, 1, 255)
        if rng.getrandbits(1):
            e = odd_zero(rng)
        return a, b, c, e, f
    if kind == "edge":
        values = [random_fp24(rng) for _ in range(5)]
        for i in range(5):
            roll = rng.random()
            if roll < 0.2:
                values[i] = odd_zero(rng)
            elif roll < 0.35:
                values[i] = pack(rng.getrandbits(1), rng.choice([1, 2, 254, 255]), rng.getrandbits(15))
            elif roll < 0.5:
                values[i] = short_fraction(rng)
        return tuple(values)
    if kind == "tiny":
        # results near the flush boundary
        a = pack(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(15))
        b = pack(rng.getrandbits(1), rng.randint(1, 80), rng.getrandbits(15))
        c = pack(rng.getrandbits(1), rng.randint(1, 80), rng.getrandbits(15))
        e = pack(rng.getrandbits(1), rng.randint(1, 80), rng.getrandbits(15))
        f = pack(rng.getrandbits(1), rng.randint(1, 80), rng.getrandbits(15))
        if rng.getrandbits(1):
            exact = fp24.decode(b) * fp24.decode(c) - fp24.decode(e) * fp24.decode(f)
            b = pack(rng.getrandbits(1), rng.randint(40, 80), rng.getrandbits(15))
            c = pack(rng.getrandbits(1), rng.randint(40, 80), rng.getrandbits(15))
            exact = fp24.decode(b) * fp24.decode(c) - fp24.decode(e) * fp24.decode(f)
            a, _ = fp24.round_fp24(exact)
            a = bump(rng, a, 2)
        return a, b, c, e, f
    if kind == "huge":
        a = pack(rng.getrandbits(1), rng.randint(240, 255), rng.getrandbits(15))
        b = pack(rng.getrandbits(1), rng.randint(180, 255), rng.getrandbits(15))
        c = pack(rng.getrandbits(1), rng.randint(120, 255), rng.getrandbits(15))
        e = pack(rng.getrandbits(1), rng.randint(120, 255), rng.getrandbits(15))
        f = pack(rng.getrandbits(1), rng.randint(120, 255), rng.getrandbits(15))
        return a, b, c, e, f
    raise ValueError(kind)


KINDS = ["random", "band", "band", "cancel", "cancel", "exact", "square", "boundary", "tie", "edge", "tiny", "huge"]

DIRECTED_REAL = [
    # flush boundary: 2^-126 - 2^-144 rounds to 2^-126, and 2^-126 - 2^-142 is flushed
    (0x008000, 0x1B8000_000000, 0x1B8000_000000),
    (0x008000, 0x1C0000_000000, 0x1C0000_000000),
    # plain subtraction and a plain product
    (0x3F8000, 0x3F8000_000000, fp24.COMPLEX_ONE),
    (0x000000, 0x40C000_3F8000, 0x404000_BF8000),
    # every operand zero, with and without fractions
    (0x000000, 0x000000_000000, 0x000000_000000),
    (0x807FFF, 0x007FFF_807FFF, 0x000001_800001),
    # saturation both ways
    (0x7F8000, 0xFF8000_000000, 0x7F8000_000000),
    (0xFFFFFF, 0x7FFFFF_000000, 0x7FFFFF_000000),
]


def part_to_complex(rng, re_case, im_case):
    """Spread two part cases over complex operands: the real part takes re_case exactly."""
    a_re, b_re, c_re, e, f = re_case
    a = fp24.join(a_re, im_case[0])
    b = fp24.join(b_re, e)
    c = fp24.join(c_re, f)
    return a, b, c


def part_terms(a, x1, y1, negate1, x2, y2, negate2):
    first = fp24._product(x1, y1)
    second = fp24._product(x2, y2)
    if negate1:
        first = fp24._negated(first)
    if negate2:
        second = fp24._negated(second)
    return [fp24._scaled(a), first, second]


def classify(terms, tally):
    """Count the cases that a part's operands reach."""
    n, _ = fp24._sum_of_terms(terms)
    values = [fp24.Fraction(m) * fp24.Fraction(2) ** e for m, e in terms]
    nonzero = [v for v in values if v != 0]
    exact = sum(values)
    bits, saturated = fp24.round_fp24(exact)
    keys = []
    if len(nonzero) < 3:
        keys.append("zero term")
    if saturated:
        keys.append("saturated")
    if exact != 0 and bits == 0:
        keys.append("flushed")
    if exact == 0:
        keys.append("exact zero")
    if exact != 0 and nonzero:
        largest = max(abs(v) for v in nonzero)
        if abs(exact) < largest / 2 ** 24:
            keys.append("cancellation below 2^-24 of the largest term")
        pairs = [(values[i], values[j], values[3 - i - j]) for i, j in ((0, 1), (0, 2), (1, 2))]
        if any(p + q == 0 and p != 0 and r != 0 for p, q, r in pairs):
            keys.append("two terms cancel exactly")
        if any(p + q == 0 and p != 0 and r != 0 and abs(r) < abs(p) / 2 ** 50 for p, q, r in pairs):
            keys.append("two terms cancel exactly, the third below 2^-50 of them")
    if n != 0:
        magnitude = abs(n)
        shift = magnitude.bit_length() - 16
        if shift > 0 and magnitude & ((1 << shift) - 1) == 1 << (shift - 1):
            keys.append("tie")
    for key in keys:
        tally[key] = tally.get(key, 0) + 1


def report(name, tally):
    print(f"{name}: " + ", ".join(f"{key} {tally[key]}" for key in sorted(tally)))


def msub_vectors(rng, count):
    rows = []
    for a, b, c in DIRECTED_REAL:
        rows.append((fp24.join(a, a), fp24.join(fp24.real_part(b), fp24.real_part(b)),
                     fp24.join(fp24.real_part(c), 0)))
        rows.append((fp24.join(a, a), b, c))
    while len(rows) < count:
        kind = rng.choice(KINDS)
        re_case = part_case(rng, kind)
        im_case = part_case(rng, rng.choice(KINDS))
        a, b, c = part_to_complex(rng, re_case, im_case)
        if rng.random() < 0.25:
            # make the imaginary part the hard one instead: Im(d) = a_i - b_r c_i - b_i c_r
            a_i, b_r, c_i, e, f = part_case(rng, kind)
            a = fp24.join(fp24.real_part(a), a_i)
            b = fp24.join(b_r, e)
            c = fp24.join(fp24.negate(f), c_i)
        rows.append((a, b, c))
    lines = []
    tally = {}
    for a, b, c in rows[:count]:
        d, saturated = fp24.msub(a, b, c)
        lines.append(f"{a:012x}{b:012x}{c:012x}{d:012x}{int(saturated):x}")
        br, bi, cr, ci = fp24.real_part(b), fp24.imag_part(b), fp24.real_part(c), fp24.imag_part(c)
        classify(part_terms(fp24.real_part(a), br, cr, True, bi, ci, False), tally)
        classify(part_terms(fp24.imag_part(a), br, ci, True, bi, cr, True), tally)
    report("msub parts", tally)
    return lines


def msub_real_vectors(rng, count):
    if fp24.msub_real(*DIRECTED_REAL[0]) != (0x008000, False):
        raise SystemExit("the model does not round 2^-126 - 2^-144 to 0x008000")
    rows = list(DIRECTED_REAL)
    while len(rows) < count:
        a, b_r, c_r, e, f = part_case(rng, rng.choice(KINDS))
        rows.append((a, fp24.join(b_r, e), fp24.join(c_r, f)))
        if rng.random() < 0.3:
            b = random_fp24(rng) << 24 | random_fp24(rng)
            rows[-1] = (a, b, rows[-1][2])
    lines = []
    tally = {}
    for a, b, c in rows[:count]:
        d, saturated = fp24.msub_real(a, b, c)
        lines.append(f"{a:06x}{b:012x}{c:012x}{d:06x}{int(saturated):x}")
        br, bi, cr, ci = fp24.real_part(b), fp24.imag_part(b), fp24.real_part(c), fp24.imag_part(c)
        classify(part_terms(a, br, cr, True, bi, ci, False), tally)
    report("msub_real", tally)
    return lines


def scale_operand(rng):
    """One part of the scaled row: anything from zeros with fractions to the largest values."""
    roll = rng.random()
    if roll < 0.1:
        return odd_zero(rng)
    if roll < 0.2:
        return short_fraction(rng)
    if roll < 0.3:
        return pack(rng.getrandbits(1), rng.choice([1, 2, 127, 128, 254, 255]), rng.getrandbits(15))
    return random_fp24(rng)


def scale_reciprocal(rng, b):
    """A reciprocal that takes one part of b near the flush or the saturation boundary, or anywhere."""
    roll = rng.random()
    target = fp24.exponent(fp24.real_part(b) if rng.getrandbits(1) else fp24.imag_part(b))
    if roll < 0.3 and target:
        # product exponent near 0: rounding may lift it to the smallest normal
        exponent = min(255, max(1, 127 - target + rng.randint(-2, 1)))
        return pack(rng.getrandbits(1), exponent, rng.choice([0x7FFF, 0x7FFE, rng.getrandbits(15)]))
    if roll < 0.5 and target:
        # product exponent near 255
        exponent = min(255, max(1, 382 - target + rng.randint(-1, 1)))
        return pack(rng.getrandbits(1), exponent, rng.getrandbits(15))
    if roll < 0.6:
        return odd_zero(rng)
    return scale_operand(rng)


DIRECTED_SCALE = [
    # (b, r): plain products, zeros with fractions, exponent 255 and one above, and the smallest normal
    (0x3F8000_BF8000, 0x3F8000),
    (0x40C000_000000, 0xBF4000),
    (0x007FFF_807FFF, 0x3F8000),
    (0x3F8000_3F8000, 0x807FFF),
    (0x7F8000_FF8000, 0x3F8000),
    (0x7FFFFF_FFFFFF, 0x400000),
    (0x7FFFFF_FFFFFF, 0x3F8000),
    (0x3F8000_BF8000, 0x008000),
    # just below 2^-126: rounded up to the smallest normal, and flushed
    (0x3F7F58_BF7F58, 0x008054),
    (0x3F7F58_3F7F58, 0x008030),
    # ties both ways, from significands with one low bit each
    (0x3F8001_3F8003, 0x3FC000),
    (0x3F8001_3F8003, 0x3F8001),
]


def scale_vectors(rng, count):
    rows = list(DIRECTED_SCALE)
    while len(rows) < count:
        b = fp24.join(scale_operand(rng), scale_operand(rng))
        rows.append((b, scale_reciprocal(rng, b)))
    lines = []
    tally = {}
    for b, r in rows[:count]:
        # the pivot unit's lanes as the model forms them, 0 - b * (-r)
        d, saturated = fp24.msub(0, b, fp24.join(fp24.negate(r), 0))
        lines.append(f"{b:012x}{r:06x}{d:012x}{int(saturated):x}")
        for x in (fp24.real_part(b), fp24.imag_part(b)):
            exact = fp24.decode(x) * fp24.decode(r)
            bits, part_saturated = fp24.round_fp24(exact)
            if exact == 0:
                key = "zero operand"
            elif part_saturated:
                key = "saturated"
            elif bits == 0:
                key = "flushed"
            elif abs(exact) < fp24.decode(0x008000):
                key = "rounded up to the smallest normal"
            else:
                key = "normal"
            tally[key] = tally.get(key, 0) + 1
    report("scale parts", tally)
    return lines


DIRECTED_ADD = [
    # one rounding: 1 + 2^-16 is a tie that stays at 1, 1 + 3*2^-16 rounds up to the even neighbour
    (0x3F8000, 0x378000),
    (0x3F8001, 0x378000),
    (0x3F8000, 0x37C000),
    # exact cancellation, both signs first, and the flush after rounding
    (0x3F8000, 0xBF8000),
    (0xBF8000, 0x3F8000),
    (0x00C000, 0x808000),
    (0x010000, 0x80FFFF),
    # zero operands, with and without fractions and signs
    (0x000000, 0x000000),
    (0x800000, 0x000000),
    (0x807FFF, 0x3F8000),
    (0x3F8000, 0x007FFF),
    # saturation both ways, from a tie at the largest value, and a quarter step that still fits
    (0x7FFFFF, 0x7FFFFF),
    (0xFFFFFF, 0xFF8000),
    (0x7FFFFF, 0x778000),
    (0x7FFFFF, 0x770000),
]


def short_fraction_near(rng, x24, gap):
    """A value gap binades below x24, of either sign, whose significand has few set bits."""
    exponent = fp24.exponent(x24) - gap
    if exponent < 1:
        return odd_zero(rng)
    bits = rng.randint(0, 3)
    fraction = (rng.getrandbits(bits) << (15 - bits)) if bits else 0
    if rng.getrandbits(1):
        fraction |= 1
    return pack(rng.getrandbits(1), exponent, fraction)


def add_case(rng, kind):
    """Operands (a, b) of one loading sum, a + b."""
    if kind == "random":
        return random_fp24(rng), random_fp24(rng)
    if kind == "gap":
        # every exponent gap from equal to far below the window
        a = random_fp24(rng, 1, 255)
        gap = rng.randint(0, 24)
        exponent = fp24.exponent(a) - gap
        b = pack(rng.getrandbits(1), exponent, rng.getrandbits(15)) if exponent >= 1 else odd_zero(rng)
        return (a, b) if rng.getrandbits(1) else (b, a)
    if kind == "tie":
        # the smaller operand on the rounding boundary, or one sticky bit away from it
        a = random_fp24(rng, 20, 255)
        b = short_fraction_near(rng, a, rng.randint(15, 20))
        return (a, b) if rng.getrandbits(1) else (b, a)
    if kind == "cancel":
        # nearly opposite operands, down to exact cancellation
        a = random_fp24(rng, 1, 255)
        b = bump(rng, fp24.negate(a), rng.choice([0, 0, 1, 2, 40, 0x4000]))
        if rng.getrandbits(1):
            b = pack(fp24.sign(b), max(1, fp24.exponent(b) - 1), rng.getrandbits(15))
        return a, b
    if kind == "tiny":
        # results near the flush boundary
        a = pack(rng.getrandbits(1), rng.randint(1, 20), rng.getrandbits(15))
        b = pack(rng.getrandbits(1), rng.randint(1, 20), rng.getrandbits(15))
        return a, b
    if kind == "huge":
        a = pack(rng.getrandbits(1), rng.randint(240, 255), rng.getrandbits(15))
        b = pack(rng.getrandbits(1), rng.randint(240, 255), rng.getrandbits(15))
        return a, b
    if kind == "edge":
        values = [random_fp24(rng), random_fp24(rng)]
        for i in range(2):
            roll = rng.random()
            if roll < 0.3:
                values[i] = odd_zero(rng)
            elif roll < 0.5:
                values[i] = pack(rng.getrandbits(1), rng.choice([1, 2, 254, 255]), rng.getrandbits(15))
            elif roll < 0.7:
                values[i] = short_fraction(rng)
        return tuple(values)
    raise ValueError(kind)


ADD_KINDS = ["random", "gap", "gap", "tie", "tie", "cancel", "cancel", "tiny", "huge", "edge"]


def add_vectors(rng, count):
    """The loader's sums, each expected as the model loads a diagonal element: through the real
    cell with b = (D, 0) and c = -1."""
    rows = list(DIRECTED_ADD)
    while len(rows) < count:
        rows.append(add_case(rng, rng.choice(ADD_KINDS)))
    lines = []
    tally = {}
    for a, b in rows[:count]:
        d, saturated = fp24.msub_real(a, fp24.join(b, 0), fp24.MINUS_ONE << 24)
        lines.append(f"{a:06x}{b:06x}{d:06x}{int(saturated):x}")
        classify([fp24._scaled(a), fp24._scaled(b), (0, 0)], tally)
    report("add", tally)
    return lines


def recip_vectors(rng, count):
    values = []
    for exponent in (1, 2, 3, 126, 127, 128, 200, 252, 253, 254, 255):
        sign = 1 if exponent in (3, 252) else 0
        values.extend(pack(sign, exponent, fraction) for fraction in range(1 << 15))
    values.extend(pack(s, 0, f) for s in (0, 1) for f in (0, 1, 0x4000, 0x7FFF))
    values.extend(random_fp24(rng) for _ in range(count))
    lines = []
    for p in values:
        r, pivot = fp24.recip(p)
        lines.append(f"{p:06x}{r:06x}{int(pivot):x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/arith")
    parser.add_argument("--count", type=int, default=250000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    for name, make in (("msub", msub_vectors), ("msub_real", msub_real_vectors),
                       ("recip", recip_vectors), ("scale", scale_vectors), ("add", add_vectors)):
        lines = make(rng, args.count)
        with open(os.path.join(args.out, f"{name}.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{name}: {len(lines)} vectors")


if __name__ == "__main__":
    main()
