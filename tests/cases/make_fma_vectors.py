#!/usr/bin/env python3
"""Write the fused multiply-add vectors that the testbench reads.

Each line is one hex word: variant (4 bits), a, b, c, result (64 bits each,
FP32 values zero-extended) and flags (4 bits: NV OF UF NX).  The results
come from the exact model in model/koper_model.py.  With --check, FP64
results are also compared with the host's math.fma (Python 3.13 or newer).
"""

import argparse
import math
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import koper_model as km  # noqa: E402


def special_values(fmt):
    f = fmt
    top = f.exponent_mask
    values = [
        f.zero(0), f.zero(1), f.infinity(0), f.infinity(1),
        f.quiet_nan, f.quiet_nan | (1 << (f.width - 1)) | 5,
        f.pack(0, top, 1), f.pack(1, top, f.fraction_mask >> 1),
        f.pack(0, 0, 1), f.pack(1, 0, 1), f.pack(0, 0, f.fraction_mask), f.pack(1, 0, f.fraction_mask),
        f.pack(0, 1, 0), f.pack(1, 1, 0), f.pack(0, 1, f.fraction_mask),
        f.pack(0, top - 1, f.fraction_mask), f.pack(1, top - 1, f.fraction_mask),
        f.pack(0, f.bias, 0), f.pack(1, f.bias, 0), f.pack(0, f.bias + 1, 0),
        f.pack(0, f.bias, 1 << (f.fraction_bits - 1)), f.pack(0, f.bias, f.fraction_mask),
        f.pack(0, f.bias - 1, f.fraction_mask),
    ]
    return values


def random_number(rng, fmt, exponent_low=None, exponent_high=None, sign=None):
    low = 1 if exponent_low is None else max(0, exponent_low)
    high = fmt.exponent_mask - 1 if exponent_high is None else min(fmt.exponent_mask - 1, exponent_high)
    exponent = rng.randint(low, high)
    choice = rng.random()
    if choice < 0.15:
        fraction = fmt.fraction_mask
    elif choice < 0.3:
        fraction = rng.getrandbits(8) << (fmt.fraction_bits - 8)
    elif choice < 0.4:
        fraction = rng.getrandbits(4)
    else:
        fraction = rng.getrandbits(fmt.fraction_bits)
    if sign is None:
        sign = rng.getrandbits(1)
    return fmt.pack(sign, exponent, fraction)


def short_number(rng, fmt, exponent, bits):
    fraction = rng.getrandbits(bits) << (fmt.fraction_bits - bits)
    return fmt.pack(rng.getrandbits(1), exponent, fraction)


def biased(fmt, value_exponent):
    return value_exponent + fmt.bias


def negate_exact_product(rng, fmt, a, b):
    """An addend near -(a*b), for cancellation."""
    da, db = km.decode(a, fmt), km.decode(b, fmt)
    if da[0] != "num" or db[0] != "num":
        return random_number(rng, fmt)
    product = da[2] * db[2]
    if product == 0:
        return random_number(rng, fmt)
    sign = da[1] ^ db[1] ^ 1
    bits, _ = km.round_exact(sign, product, fmt)
    step = rng.choice([0, 0, 1, -1, 2, -3])
    candidate = bits + step
    if (candidate >> (fmt.width - 1)) != (bits >> (fmt.width - 1)) or candidate < 0:
        candidate = bits
    return candidate & ((1 << fmt.width) - 1)


def tie_case(rng, fmt):
    """Short significands give an exact product; the addend sits near half its ulp."""
    bits = fmt.precision // 2 - 1
    ea = rng.randint(biased(fmt, -20), biased(fmt, 20))
    eb = rng.randint(biased(fmt, -20), biased(fmt, 20))
    a = short_number(rng, fmt, ea, bits)
    b = short_number(rng, fmt, eb, bits)
    product = km.decode(a, fmt)[2] * km.decode(b, fmt)[2]
    exponent = km.floor_log2(product)
    shift = rng.choice([0, 0, 1, -1, 2])
    half_ulp = exponent - fmt.precision + shift
    multiplier = rng.choice([1, 1, 3, 5])
    value_exponent = half_ulp + (multiplier.bit_length() - 1)
    fraction = (multiplier << fmt.fraction_bits >> (multiplier.bit_length() - 1)) & fmt.fraction_mask
    c = fmt.pack(rng.getrandbits(1), biased(fmt, value_exponent), fraction)
    return a, b, c


def tiny_case(rng, fmt):
    """Products and sums near the smallest normal number."""
    target = fmt.emin + rng.randint(-(fmt.precision + 4), 3)
    ea = rng.randint(biased(fmt, target // 2 - 3), biased(fmt, target // 2 + 3))
    eb = biased(fmt, target) - ea + fmt.bias
    eb = min(max(eb, 1), fmt.exponent_mask - 1)
    a = random_number(rng, fmt, ea, ea)
    b = random_number(rng, fmt, eb, eb)
    pick = rng.random()
    if pick < 0.4:
        c = fmt.zero(rng.getrandbits(1))
    elif pick < 0.7:
        c = random_number(rng, fmt, 1, biased(fmt, fmt.emin + 2))
    elif pick < 0.85:
        c = fmt.pack(rng.getrandbits(1), 0, rng.getrandbits(fmt.fraction_bits))
    else:
        c = negate_exact_product(rng, fmt, a, b)
    return a, b, c


def below_normal_by_rounding(rng, fmt):
    """Exact results just under the smallest normal that round up to it."""
    a = fmt.pack(0, fmt.bias, fmt.fraction_mask)
    b = fmt.pack(rng.getrandbits(1), 1, rng.choice([0, 1, 2]))
    c = fmt.zero(0) if rng.random() < 0.5 else fmt.pack(0, 0, rng.getrandbits(3))
    return a, b, c


def huge_case(rng, fmt):
    top = fmt.exponent_mask - 1
    ea = rng.randint(top - fmt.bias // 2 - 2, top - fmt.bias // 2 + 2)
    eb = rng.randint(fmt.bias + fmt.bias // 2 - 3, fmt.bias + fmt.bias // 2 + 2)
    a = random_number(rng, fmt, ea, ea)
    b = random_number(rng, fmt, eb, eb)
    c = random_number(rng, fmt, top - 2, top) if rng.random() < 0.5 else random_number(rng, fmt)
    return a, b, c


def subnormal_operand_case(rng, fmt):
    sub = fmt.pack(rng.getrandbits(1), 0, rng.getrandbits(fmt.fraction_bits) | 1)
    other = random_number(rng, fmt, biased(fmt, -4), biased(fmt, fmt.precision + 4))
    c = rng.choice([fmt.zero(rng.getrandbits(1)), fmt.pack(rng.getrandbits(1), 0, rng.getrandbits(fmt.fraction_bits)),
                    random_number(rng, fmt, 1, biased(fmt, fmt.emin + fmt.precision))])
    if rng.random() < 0.5:
        return sub, other, c
    return other, sub, c


def directed_fp64():
    f = km.FP64
    one_five = f.pack(0, f.bias, 1 << 51)
    all_ones = f.pack(0, f.bias, f.fraction_mask)
    all_ones_big = f.pack(0, f.bias + 40, f.fraction_mask)
    max_sub = f.pack(0, 0, f.fraction_mask)
    min_sub = f.pack(0, 0, 1)
    cases = [
        (one_five, one_five, f.zero(0)),
        (one_five, one_five, f.pack(0, f.bias, 0)),
        (one_five, one_five, f.pack(1, f.bias + 1, 1 << 50)),
        (all_ones, all_ones, f.zero(0)),
        (all_ones, all_ones, f.pack(1, f.bias + 1, f.fraction_mask)),
        (all_ones, all_ones, f.pack(1, f.bias, f.fraction_mask)),
        (all_ones_big, all_ones, f.pack(1, f.bias - 20, f.fraction_mask)),
        (f.pack(1, f.bias, f.fraction_mask), all_ones, f.pack(0, f.bias + 1, 0)),
        (max_sub, f.pack(0, f.bias, 0), f.zero(0)),
        (max_sub, f.pack(0, f.bias + 1, 0), min_sub),
        (min_sub, f.pack(0, f.bias - 1, 0), f.zero(0)),
        (min_sub, f.pack(0, f.bias - 1, 1), f.zero(0)),
        (f.pack(0, 0, 3), f.pack(0, f.bias - 1, 0), f.zero(1)),
        (max_sub, max_sub, f.pack(0, 1, 0)),
        (f.pack(0, 1, 0), f.pack(0, f.bias - 1, f.fraction_mask), f.zero(0)),
        (f.pack(0, 1, 0), f.pack(0, f.bias - 1, 0), min_sub),
        (f.pack(0, 1, 5), f.pack(1, f.bias, 0), f.pack(0, 1, 0)),
        (f.pack(0, 3, 0), f.pack(0, f.bias - 2, 0), f.pack(1, 2, 1)),
    ]
    return cases


def directed_fp32():
    f = km.FP32
    one_five = f.pack(0, f.bias, 1 << 22)
    all_ones = f.pack(0, f.bias, f.fraction_mask)
    return [
        (one_five, one_five, f.zero(0)),
        (all_ones, all_ones, f.zero(0)),
        (all_ones, all_ones, f.pack(1, f.bias + 1, f.fraction_mask)),
        (f.pack(0, 1, 0), f.pack(0, f.bias - 1, 0), f.zero(0)),
        (f.pack(0, 1, 0), f.pack(0, f.bias - 1, f.fraction_mask), f.zero(1)),
        (f.pack(0, 1, 0), f.pack(0, f.bias, 0), f.pack(1, 1, 0)),
        (f.pack(0, 2, 0), f.pack(0, f.bias, 0), f.pack(1, 1, f.fraction_mask)),
        (f.pack(0, 0, 77), f.infinity(0), f.zero(0)),
        (f.pack(1, 0, 77), f.pack(0, f.bias, 0), f.zero(1)),
    ]


def generate(fmt, count, rng):
    specials = special_values(fmt)
    cases = list(directed_fp64() if fmt is km.FP64 else directed_fp32())
    for a in specials[:8]:
        for b in specials[:8]:
            cases.append((a, b, rng.choice(specials)))
    makers = [
        (0.22, lambda: (random_number(rng, fmt), random_number(rng, fmt), random_number(rng, fmt))),
        (0.18, lambda: (lambda a, b: (a, b, negate_exact_product(rng, fmt, a, b)))(
            random_number(rng, fmt, biased(fmt, -30), biased(fmt, 30)),
            random_number(rng, fmt, biased(fmt, -30), biased(fmt, 30)))),
        (0.14, lambda: tie_case(rng, fmt)),
        (0.12, lambda: tiny_case(rng, fmt)),
        (0.04, lambda: below_normal_by_rounding(rng, fmt)),
        (0.08, lambda: huge_case(rng, fmt)),
        (0.10, lambda: subnormal_operand_case(rng, fmt)),
        (0.12, lambda: tuple(rng.choice(specials) if rng.random() < 0.5 else random_number(rng, fmt)
                             for _ in range(3))),
    ]
    weights = [w for w, _ in makers]
    while len(cases) < count:
        _, maker = rng.choices(makers, weights=weights)[0]
        cases.append(maker())
    vectors = []
    for a, b, c in cases[:count]:
        variant = rng.getrandbits(2)
        result, flags = km.fma(a, b, c, variant, fmt)
        vectors.append((variant, a, b, c, result, flags))
    return vectors


def host_check(vectors):
    """Compare FP64 results with the host's fused multiply-add."""
    if not hasattr(math, "fma"):
        raise SystemExit("math.fma is missing: run the check with Python 3.13 or newer")
    checked = 0
    for variant, a, b, c, result, flags in vectors:
        x, y, z = (struct.unpack("<d", struct.pack("<Q", v))[0] for v in (a, b, c))
        if variant & 2:
            x = -x
        if variant & 1:
            z = -z
        try:
            host = math.fma(x, y, z)
        except ValueError:
            host = math.nan
        except OverflowError:
            if (result & ~(1 << 63)) != km.FP64.infinity(0) or not flags & km.OF:
                raise SystemExit(f"mismatch on {a:016x} {b:016x} {c:016x} v{variant}: model {result:016x}, host overflow")
            checked += 1
            continue
        if math.isnan(host):
            if result != km.FP64.quiet_nan:
                raise SystemExit(f"mismatch on {a:016x} {b:016x} {c:016x} v{variant}: model {result:016x}, host NaN")
            checked += 1
            continue
        host_bits = struct.unpack("<Q", struct.pack("<d", host))[0]
        if host_bits != result:
            raise SystemExit(f"mismatch on {a:016x} {b:016x} {c:016x} v{variant}: "
                             f"model {result:016x}, host {host_bits:016x}")
        checked += 1
    return checked


def write(path, vectors, fmt, seed):
    with open(path, "w") as out:
        out.write(f"// generated by tests/cases/make_fma_vectors.py --format {fmt.name} "
                  f"--count {len(vectors)} --seed {seed}\n")
        for variant, a, b, c, result, flags in vectors:
            out.write(f"{variant:01x}{a:016x}{b:016x}{c:016x}{result:016x}{flags:01x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--format", choices=["fp32", "fp64"], required=True)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    fmt = km.FP32 if args.format == "fp32" else km.FP64
    vectors = generate(fmt, args.count, random.Random(args.seed))
    if args.check and fmt is km.FP64:
        print(f"{host_check(vectors)} results agree with the host")
    if args.out:
        write(args.out, vectors, fmt, args.seed)


if __name__ == "__main__":
    main()
