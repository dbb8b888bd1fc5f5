"""Write FP32 FMA test vectors for the slot bench.

Each line holds a, b, c, variant, expected result and expected flags as one
136-bit hex word. The expected values come from fma_ref and are checked
against an independent rounding by mpmath before they are written.
"""

import random
import struct
import sys

import mpmath

import fma_ref as ref


def f2u(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def u2f(x):
    return struct.unpack("<f", struct.pack("<I", x))[0]


def normal(exp=None, sign=None):
    e = random.randint(1, 254) if exp is None else max(1, min(254, exp))
    s = random.getrandbits(1) if sign is None else sign
    return (s << 31) | (e << 23) | random.getrandbits(23)


CLASSES = [
    lambda: 0,
    lambda: 0x80000000,
    lambda: random.randint(1, 0x7FFFFF),
    lambda: 0x80000000 | random.randint(1, 0x7FFFFF),
    lambda: 0x7F800000,
    lambda: 0xFF800000,
    lambda: 0x7FC00000 | random.getrandbits(22),
    lambda: 0x7F800000 | random.randint(1, 0x3FFFFF),
    lambda: normal(),
    lambda: normal(127),
    lambda: 0x00800000,
    lambda: 0x7F7FFFFF,
]


def cross_check(a, b, c, v, result, flags):
    """Independent rounding of the exact value with mpmath."""
    if any(ref.fields(x)[1] == 0xFF for x in (a, b, c)):
        return
    vals = []
    for x in (a, b, c):
        s, e, f = ref.fields(x)
        vals.append(mpmath.mpf(0) if e == 0 else (-1) ** s * mpmath.ldexp((1 << 23) | f, e - 150))
    pa, pb, pc = vals
    if v & 2:
        pa = -pa
    if v & 1:
        pc = -pc
    # abs() and comparisons round to the working precision, so all of it stays inside
    with mpmath.workprec(400):
        exact = pa * pb + pc
        if exact == 0:
            return
        rounded = mpmath.mpf(exact, prec=24, rounding="n")
        if abs(exact) < mpmath.ldexp(1, -126):
            assert flags == (ref.UF | ref.NX) and result & 0x7FFFFFFF == 0, (hex(a), hex(b), hex(c))
            return
        if abs(rounded) >= mpmath.ldexp(1, 128):
            assert flags == (ref.OF | ref.NX) and result & 0x7FFFFFFF == 0x7F800000
            return
        assert u2f(result) == float(rounded), (hex(a), hex(b), hex(c), v, hex(result))
        assert (flags & ref.NX != 0) == (rounded != exact)


def vectors(count, seed):
    random.seed(seed)
    out = []

    # every class combination
    for ca in CLASSES:
        for cb in CLASSES:
            for cc in CLASSES:
                out.append((ca(), cb(), cc(), random.getrandbits(2)))

    while len(out) < count:
        kind = random.random()
        a = normal()
        b = normal()
        _, ea, _ = ref.fields(a)
        _, eb, _ = ref.fields(b)
        ep = ea + eb - 127
        if kind < 0.25:
            c = normal()
        elif kind < 0.45:
            # cancellation near the product
            c = normal(ep + random.randint(-2, 2))
        elif kind < 0.55:
            # the rounded product as addend: the result is the rounding error
            a = normal(random.randint(64, 190))
            b = normal(random.randint(64, 190))
            c = f2u(u2f(a) * u2f(b))
        elif kind < 0.65:
            # addend far above or below the product
            c = normal(ep + random.choice([-60, -40, -26, -25, -24, 24, 25, 26, 27, 40, 60]))
        elif kind < 0.75:
            # near the underflow threshold
            a = normal(random.randint(1, 80))
            b = normal(127 - random.randint(1, 80) + random.randint(-3, 3))
            c = normal(random.randint(1, 4)) if random.random() < 0.5 else random.getrandbits(1) << 31
        elif kind < 0.85:
            # near overflow
            a = normal(random.randint(200, 254))
            b = normal(381 - ref.fields(a)[1] + random.randint(-2, 1))
            c = normal(random.randint(240, 254))
        elif kind < 0.92:
            # short significands: exact and tie results
            a = (a & 0xFFFFF000)
            b = (b & 0xFFFF0000)
            c = normal(ep + random.randint(-30, 30)) & 0xFFFFFF00
        else:
            c = random.getrandbits(32)
            a = random.getrandbits(32)
            b = random.getrandbits(32)
        out.append((a, b, c, random.getrandbits(2)))
    return out[:count]


def main():
    path = sys.argv[1]
    count = int(sys.argv[2])
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    with open(path, "w") as handle:
        for a, b, c, v in vectors(count, seed):
            result, flags = ref.fma32(a, b, c, v)
            cross_check(a, b, c, v, result, flags)
            handle.write(f"{a:08x}{b:08x}{c:08x}{v:01x}{result:08x}{flags:01x}\n")


if __name__ == "__main__":
    main()
