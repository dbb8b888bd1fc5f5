#!/usr/bin/env python3
"""FP64 fused multiply-add vectors for the gang network testbench.

The reference rounds the exact sum, held as an integer times a power of two, once to nearest
even. Each output line is one vector in hex: variant, a, b, c, result and flags.
"""

import argparse
import math
import random
import struct

QNAN = 0x7FF8000000000000
FLAG_NV = 8
FLAG_OF = 4
FLAG_UF = 2
FLAG_NX = 1
MASK52 = (1 << 52) - 1


def fields(x):
    return x >> 63, (x >> 52) & 0x7FF, x & MASK52


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def is_nan(x):
    _, e, f = fields(x)
    return e == 0x7FF and f != 0


def is_snan(x):
    return is_nan(x) and not (x >> 51) & 1


def is_inf(x):
    _, e, f = fields(x)
    return e == 0x7FF and f == 0


def is_zero(x):
    return x & ~(1 << 63) == 0


def significand(x):
    _, e, f = fields(x)
    if e == 0:
        return f, -1074
    return f | (1 << 52), e - 1075


def round_exact(sign, magnitude, scale):
    """Round sign * magnitude * 2^scale (magnitude > 0) to FP64."""
    top = scale + magnitude.bit_length() - 1
    tiny = top < -1022
    ulp = max(top - 52, -1074)
    shift = ulp - scale
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        inexact = rest != 0
        if rest > half or (rest == half and kept & 1):
            kept += 1
    else:
        kept = magnitude << -shift
        inexact = False
    if kept >> 53:
        kept >>= 1
        ulp += 1
    flags = FLAG_NX if inexact else 0
    if tiny and inexact:
        flags |= FLAG_UF
    if kept >> 52:
        exponent = ulp + 1075
    else:
        exponent = 0
    if exponent >= 0x7FF:
        return pack(sign, 0x7FF, 0), FLAG_OF | FLAG_NX
    return pack(sign, exponent, kept & MASK52), flags


def fma(variant, a, b, c):
    """Result and flags [NV OF UF NX] of the FMA variant on FP64 bit patterns."""
    product_sign = (a >> 63) ^ (b >> 63) ^ (variant >> 1)
    addend_sign = (c >> 63) ^ (variant & 1)
    zero_times_inf = (is_zero(a) and is_inf(b)) or (is_inf(a) and is_zero(b))
    if is_nan(a) or is_nan(b) or is_nan(c):
        invalid = is_snan(a) or is_snan(b) or is_snan(c) or zero_times_inf
        return QNAN, FLAG_NV if invalid else 0
    if zero_times_inf:
        return QNAN, FLAG_NV
    product_inf = is_inf(a) or is_inf(b)
    if product_inf and is_inf(c) and product_sign != addend_sign:
        return QNAN, FLAG_NV
    if product_inf:
        return pack(product_sign, 0x7FF, 0), 0
    if is_inf(c):
        return pack(addend_sign, 0x7FF, 0), 0
    sig_a, scale_a = significand(a)
    sig_b, scale_b = significand(b)
    sig_c, scale_c = significand(c)
    product = sig_a * sig_b
    product_scale = scale_a + scale_b
    scale = min(product_scale, scale_c)
    total = (-1 if product_sign else 1) * (product << (product_scale - scale))
    total += (-1 if addend_sign else 1) * (sig_c << (scale_c - scale))
    if total == 0:
        if product == 0 and sig_c == 0:
            return pack(product_sign & addend_sign, 0, 0), 0
        return 0, 0
    return round_exact(1 if total < 0 else 0, abs(total), scale)


def to_float(x):
    return struct.unpack('<d', x.to_bytes(8, 'little'))[0]


def from_float(value):
    return int.from_bytes(struct.pack('<d', value), 'little')


def cross_check(count, rng):
    """Compare result values with math.fma where it exists (Python 3.13 and later)."""
    if not hasattr(math, 'fma'):
        raise SystemExit('math.fma is missing: run the cross-check with Python 3.13 or later')
    checked = 0
    for _ in range(count):
        variant, a, b, c = random_case(rng)
        value, _ = fma(variant, a, b, c)
        x, y, z = to_float(a), to_float(b), to_float(c)
        if variant >> 1:
            x = -x
        if variant & 1:
            z = -z
        try:
            expected = from_float(math.fma(x, y, z))
        except (OverflowError, ValueError):
            continue
        if is_nan(expected):
            expected = QNAN
        if expected != value:
            raise SystemExit(f'model mismatch {variant} {a:016x} {b:016x} {c:016x}: {value:016x} != {expected:016x}')
        checked += 1
    print(f'cross-check: {checked} values equal to math.fma')


def datapath_classes(variant, a, b, c):
    """Classes of the wide sum as the gang network forms it, for a coverage count."""
    _, result_flags = fma(variant, a, b, c)
    if is_nan(a) or is_nan(b) or is_nan(c) or is_inf(a) or is_inf(b) or is_inf(c):
        return ['special']
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return ['special']
    exponent = [max((x >> 52) & 0x7FF, 1) for x in (a, b, c)]
    shift = exponent[0] + exponent[1] - exponent[2] - 967
    if is_zero(c) and not product_zero and shift < 0:
        return ['tiny product']
    sig_a, _ = significand(a)
    sig_b, _ = significand(b)
    sig_c, _ = significand(c)
    subtract = ((a >> 63) ^ (b >> 63) ^ (variant >> 1)) != ((c >> 63) ^ (variant & 1))
    anchored = product_zero or shift < 0
    place = 111 if anchored else 111 - shift
    placed = sig_c << place if place >= 0 else sig_c >> -place
    sticky = place < 0 and sig_c & ((1 << -place) - 1) != 0
    product = (sig_a * sig_b) << 3
    total = product - placed - (1 if subtract and sticky else 0) if subtract else product + placed
    limit = exponent[2] - 1 if anchored else exponent[0] + exponent[1] - 968
    classes = ['subtract' if subtract else 'add']
    classes.append('anchored by addend' if anchored else 'sticky addend' if sticky else 'addend in sum')
    if total < 0:
        classes.append('negative')
        magnitude = -total
    else:
        magnitude = total
    if magnitude == 0:
        return classes + ['exact zero']
    leading = 164 - magnitude.bit_length()
    applied = min(leading, limit)
    if applied < leading:
        classes.append(f'limit in section step {min(limit, 164) // 41}, leading in {leading // 41}')
    else:
        classes.append(f'shift step {applied // 41}')
    low_zero = magnitude & ((1 << max(110 - applied, 0)) - 1) == 0 if total < 0 else False
    if total < 0 and low_zero:
        classes.append('carry into window')
    if result_flags & FLAG_UF:
        classes.append('underflow')
    if result_flags & FLAG_OF:
        classes.append('overflow')
    if leading >= 110:
        classes.append('massive cancellation')
    return classes


def random_double(rng, low=0, high=0x7FF):
    exponent = rng.randint(low, high)
    return pack(rng.getrandbits(1), exponent, rng.getrandbits(52))


def edge_fraction(rng):
    choice = rng.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return MASK52
    if choice == 2:
        return 1 << rng.randrange(52)
    if choice == 3:
        return MASK52 ^ (1 << rng.randrange(52))
    if choice == 4:
        return rng.getrandbits(rng.randrange(1, 53))
    return rng.getrandbits(52)


def special_double(rng):
    choice = rng.randrange(8)
    sign = rng.getrandbits(1)
    if choice == 0:
        return pack(sign, 0, 0)
    if choice == 1:
        return pack(sign, 0x7FF, 0)
    if choice == 2:
        return pack(sign, 0x7FF, (1 << 51) | rng.getrandbits(51))
    if choice == 3:
        return pack(sign, 0x7FF, rng.getrandbits(51) | 1)
    if choice == 4:
        return pack(sign, 0, edge_fraction(rng) or 1)
    if choice == 5:
        return pack(sign, 1, edge_fraction(rng))
    if choice == 6:
        return pack(sign, 0x7FE, edge_fraction(rng))
    return pack(sign, 1023, edge_fraction(rng))


def cancelling_addend(rng, variant, a, b):
    """An addend close to the product, so that an effective subtraction cancels."""
    x, y = to_float(a), to_float(b)
    value = x * y
    if math.isinf(value) or math.isnan(value):
        return random_double(rng)
    magnitude = from_float(abs(value))
    if magnitude and magnitude < 0x7FF0000000000000:
        magnitude = min(max(magnitude + rng.randint(-3, 3), 0), 0x7FEFFFFFFFFFFFFF)
    product_sign = (a >> 63) ^ (b >> 63) ^ (variant >> 1)
    sign = product_sign ^ 1 ^ (variant & 1)
    if rng.random() < 0.1:
        sign ^= 1
    return (sign << 63) | magnitude


def short_cancellation(rng, variant, product_exponent):
    """Operands with short significands, so that the product has few bits and an addend near it
    cancels down to the lowest sections of the sum, or to zero."""
    width_a = rng.randint(1, 40)
    width_b = rng.randint(1, 53 - width_a if rng.random() < 0.5 else 40)
    fraction_a = (rng.getrandbits(width_a) << (52 - width_a)) & MASK52
    fraction_b = (rng.getrandbits(width_b) << (52 - width_b)) & MASK52
    exponent_a = rng.randint(max(1, product_exponent - 1022), min(0x7FE, product_exponent + 1022))
    exponent_b = min(max(product_exponent - exponent_a + 1023, 1), 0x7FE)
    a = pack(rng.getrandbits(1), exponent_a, fraction_a)
    b = pack(rng.getrandbits(1), exponent_b, fraction_b)
    return a, b, cancelling_addend(rng, variant, a, b)


def random_case(rng):
    variant = rng.randrange(4)
    kind = rng.randrange(15)
    if kind == 0:
        a, b, c = (rng.getrandbits(64) for _ in range(3))
    elif kind == 1:
        a = random_double(rng, 1, 0x7FE)
        b = random_double(rng, 1, 0x7FE)
        c = random_double(rng, 1, 0x7FE)
    elif kind == 2:
        # exponents near each other, all alignments of the addend
        ea = rng.randint(600, 1400)
        eb = rng.randint(600, 1400)
        ec = ea + eb - 1023 + rng.randint(-60, 115)
        ec = min(max(ec, 0), 0x7FE)
        a = pack(rng.getrandbits(1), ea, edge_fraction(rng))
        b = pack(rng.getrandbits(1), eb, edge_fraction(rng))
        c = pack(rng.getrandbits(1), ec, edge_fraction(rng))
    elif kind == 3:
        a = random_double(rng, 1, 0x7FE)
        b = random_double(rng, 1, 0x7FE)
        c = cancelling_addend(rng, variant, a, b)
    elif kind == 4:
        # results near and below the smallest normal
        ea = rng.randint(0, 1100)
        eb = min(max(rng.randint(963, 1083) - ea, 0), 0x7FE)
        a = pack(rng.getrandbits(1), ea, edge_fraction(rng))
        b = pack(rng.getrandbits(1), eb, edge_fraction(rng))
        c = pack(rng.getrandbits(1), rng.randint(0, 60), edge_fraction(rng))
    elif kind == 5:
        # subnormal operand with a large partner
        a = pack(rng.getrandbits(1), 0, edge_fraction(rng) or 1)
        b = pack(rng.getrandbits(1), rng.randint(900, 0x7FE), edge_fraction(rng))
        sig_scale = (a & MASK52).bit_length() - 1074 + ((b >> 52) & 0x7FF) - 1023
        ec = min(max(sig_scale + 1023 + rng.randint(-60, 60), 0), 0x7FE)
        c = pack(rng.getrandbits(1), ec, edge_fraction(rng))
    elif kind == 6:
        a, b, c = (special_double(rng) for _ in range(3))
    elif kind == 7:
        a = special_double(rng)
        b = random_double(rng)
        c = special_double(rng) if rng.random() < 0.5 else random_double(rng)
        if rng.random() < 0.5:
            a, b = b, a
    elif kind == 8:
        # overflow and near overflow
        a = random_double(rng, 1000, 0x7FE)
        b = random_double(rng, 1000, 0x7FE)
        c = random_double(rng, 1900, 0x7FE)
    elif kind == 9:
        # tiny products
        a = random_double(rng, 0, 300)
        b = random_double(rng, 0, 300)
        c = special_double(rng) if rng.random() < 0.5 else random_double(rng, 0, 80)
    elif kind == 10:
        # all-ones and single-bit significands
        a = pack(rng.getrandbits(1), rng.randint(900, 1100), edge_fraction(rng))
        b = pack(rng.getrandbits(1), rng.randint(900, 1100), edge_fraction(rng))
        c = pack(rng.getrandbits(1), rng.randint(850, 1200), edge_fraction(rng))
    elif kind == 11:
        a = random_double(rng, 1, 0x7FE)
        b = random_double(rng, 1, 0x7FE)
        c = cancelling_addend(rng, variant, a, b)
        a = a ^ rng.getrandbits(2)
    elif kind == 12:
        a, b, c = short_cancellation(rng, variant, rng.randint(200, 1800))
    elif kind == 13:
        # cancellation that ends below the smallest normal
        a, b, c = short_cancellation(rng, variant, rng.randint(-60, 80))
    else:
        # a subnormal multiplicand leaves the product in the low sections, and an addend cancels it
        a = pack(rng.getrandbits(1), 0, rng.getrandbits(rng.randint(1, 52)) or 1)
        b = pack(rng.getrandbits(1), rng.randint(1000, 1250), edge_fraction(rng))
        if rng.random() < 0.5:
            a, b = b, a
        c = cancelling_addend(rng, variant, a, b)
    return variant, a, b, c


def directed_cases():
    one_half = 0x3FF8000000000000
    cases = []
    for variant in range(4):
        cases.append((variant, one_half, one_half, 0))
        cases.append((variant, one_half, one_half, 0x3FD0000000000000))
        cases.append((variant, 0x3FFFFFFFFFFFFFFF, 0x3FFFFFFFFFFFFFFF, 0xBFFFFFFFFFFFFFFF))
        cases.append((variant, 0x7FEFFFFFFFFFFFFF, 0x3FFFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF))
        cases.append((variant, 0x000FFFFFFFFFFFFF, 0x3FF0000000000000, 0x0000000000000001))
        cases.append((variant, 0x0000000000000001, 0x0000000000000001, 0))
        cases.append((variant, 0x0000000000000001, 0x3FE0000000000000, 0))
        cases.append((variant, 0x0000000000000001, 0x3FE0000000000001, 0))
        cases.append((variant, 0x0010000000000000, 0x3FEFFFFFFFFFFFFF, 0))
        cases.append((variant, 0x0010000000000000, 0x3FF0000000000000, 0x8000000000000001))
        cases.append((variant, 0x8000000000000000, 0x3FF0000000000000, 0x8000000000000000))
        cases.append((variant, 0, 0x7FF0000000000000, 0x7FF8000000000000))
        cases.append((variant, 0x7FF0000000000000, 0x3FF0000000000000, 0xFFF0000000000000))
        cases.append((variant, 0x7FF4000000000000, 0x3FF0000000000000, 0))
        cases.append((variant, 0x3FF0000000000001, 0x3FF0000000000001, 0xBFF0000000000002))
        cases.append((variant, 0x4340000000000000, 0x3FF0000000000000, 0xBFF0000000000000))
        cases.append((variant, 0x3FF0000000000000, 0x0010000000000000, 0x8000000000000001))
        cases.append((variant, 0x0008000000000000, 0x4000000000000000, 0x8010000000000000))
        cases.append((variant, 0x0010000000000000, 0x3FF0000000000000, 0x8020000000000000))
        cases.append((variant, 0x0008000000000000, 0x4000000000000000, 0x8020000000000000))
        cases.append((variant, 0x4008000000000000, 0x3FF0000000000000, 0xC010000000000000))
        cases.append((variant, 0x3FF0000000000001, 0x3FF0000000000001, 0xBFF0000000000000))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--count', type=int, default=20000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--cross-check', type=int, default=0)
    parser.add_argument('--report', action='store_true')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.cross_check:
        cross_check(args.cross_check, rng)
    cases = directed_cases()
    while len(cases) < args.count:
        cases.append(random_case(rng))
    with open(args.out, 'w') as out:
        for variant, a, b, c in cases:
            value, flags = fma(variant, a, b, c)
            out.write(f'{variant:x}{a:016x}{b:016x}{c:016x}{value:016x}{flags:x}\n')
    print(f'{len(cases)} vectors in {args.out}')
    if args.report:
        counts = {}
        for case in cases:
            for name in datapath_classes(*case):
                counts[name] = counts.get(name, 0) + 1
        for name in sorted(counts):
            print(f'{counts[name]:8d}  {name}')


if __name__ == '__main__':
    main()
