"""Exact FP32 FMA reference for the slot's development tests.

Values are held as integer significands with power-of-two scales, so every
result is computed exactly before the single rounding.
"""

QNAN = 0x7FC00000
NV, OF, UF, NX = 8, 4, 2, 1


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    _, e, f = fields(x)
    return e == 0xFF and f != 0


def is_snan(x):
    _, e, f = fields(x)
    return e == 0xFF and f != 0 and not (f >> 22) & 1


def is_inf(x):
    _, e, f = fields(x)
    return e == 0xFF and f == 0


def is_zero(x):
    # subnormal inputs are flushed to zero
    return fields(x)[1] == 0


def significand(x):
    # value = sig * 2^(scale) for finite normal x
    _, e, f = fields(x)
    return (1 << 23) | f, e - 150


def round_pack(sign, mag, scale):
    """Round sign * mag * 2^scale (mag > 0) to FP32 with flush to zero."""
    top = mag.bit_length() - 1
    exp_unbiased = top + scale
    if exp_unbiased < -126:
        return (sign << 31), UF | NX
    shift = top - 23
    if shift > 0:
        kept = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        inexact = rest != 0
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                exp_unbiased += 1
    else:
        kept = mag << (-shift)
        inexact = False
    flags = NX if inexact else 0
    if exp_unbiased > 127:
        return (sign << 31) | 0x7F800000, OF | NX
    return (sign << 31) | ((exp_unbiased + 127) << 23) | (kept & 0x7FFFFF), flags


def fma32(a, b, c, variant):
    sa, _, _ = fields(a)
    sb, _, _ = fields(b)
    sc, _, _ = fields(c)
    sp = sa ^ sb ^ ((variant >> 1) & 1)
    sc = sc ^ (variant & 1)

    invalid_mul = (is_inf(a) and is_zero(b)) or (is_inf(b) and is_zero(a))
    nv = is_snan(a) or is_snan(b) or is_snan(c) or invalid_mul
    if is_nan(a) or is_nan(b) or is_nan(c) or invalid_mul:
        return QNAN, NV if nv else 0
    prod_inf = is_inf(a) or is_inf(b)
    if prod_inf and is_inf(c) and sp != sc:
        return QNAN, NV
    if prod_inf:
        return (sp << 31) | 0x7F800000, 0
    if is_inf(c):
        return (sc << 31) | 0x7F800000, 0

    # exact sum as a signed integer times 2^-300
    total = 0
    if not (is_zero(a) or is_zero(b)):
        ma, ea = significand(a)
        mb, eb = significand(b)
        total += (-1 if sp else 1) * (ma * mb << (ea + eb + 300))
    if not is_zero(c):
        mc, ec = significand(c)
        total += (-1 if sc else 1) * (mc << (ec + 300))
    if total == 0:
        # exact cancellation gives +0; only two zero addends keep a common sign
        both_zero = (is_zero(a) or is_zero(b)) and is_zero(c)
        return ((sp & sc) << 31 if both_zero else 0), 0
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), -300)
