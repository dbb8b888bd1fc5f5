#!/usr/bin/env python3
"""Reference FMA arithmetic on exact rationals.

No floating-point operation of the host is used, so this model shares no
algorithm with the SystemVerilog model that it checks.
"""

from fractions import Fraction

NV = 8
OF = 4
UF = 2
NX = 1


class Format:
    def __init__(self, name, exponent_bits, fraction_bits, flush):
        self.name = name
        self.exponent_bits = exponent_bits
        self.fraction_bits = fraction_bits
        self.precision = fraction_bits + 1
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.width = exponent_bits + fraction_bits + 1
        self.flush = flush
        self.exponent_mask = (1 << exponent_bits) - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.quiet_nan = (self.exponent_mask << fraction_bits) | (1 << (fraction_bits - 1))

    def fields(self, bits):
        sign = (bits >> (self.width - 1)) & 1
        exponent = (bits >> self.fraction_bits) & self.exponent_mask
        fraction = bits & self.fraction_mask
        return sign, exponent, fraction

    def pack(self, sign, exponent, fraction):
        return (sign << (self.width - 1)) | (exponent << self.fraction_bits) | fraction

    def infinity(self, sign):
        return self.pack(sign, self.exponent_mask, 0)

    def zero(self, sign):
        return self.pack(sign, 0, 0)


FP32 = Format("fp32", 8, 23, flush=True)
FP64 = Format("fp64", 11, 52, flush=False)


def decode(bits, fmt):
    """Return ('nan', signalling), ('inf', sign) or ('num', sign, magnitude)."""
    sign, exponent, fraction = fmt.fields(bits)
    if exponent == fmt.exponent_mask:
        if fraction:
            return ("nan", not (fraction >> (fmt.fraction_bits - 1)) & 1)
        return ("inf", sign)
    if exponent == 0:
        if fmt.flush or fraction == 0:
            return ("num", sign, Fraction(0))
        return ("num", sign, Fraction(fraction, 1 << (fmt.bias - 1 + fmt.fraction_bits)))
    significand = (1 << fmt.fraction_bits) | fraction
    scale = exponent - fmt.bias - fmt.fraction_bits
    if scale >= 0:
        return ("num", sign, Fraction(significand << scale))
    return ("num", sign, Fraction(significand, 1 << -scale))


def floor_log2(value):
    """Largest k with 2**k <= value, for a positive Fraction."""
    k = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** k > value:
        k -= 1
    if Fraction(2) ** (k + 1) <= value:
        k += 1
    return k


def round_exact(sign, magnitude, fmt):
    """Round a nonzero exact magnitude to the format, nearest even."""
    flags = 0
    exponent = floor_log2(magnitude)
    tiny = exponent < fmt.emin
    if tiny and fmt.flush:
        return fmt.zero(sign), UF | NX
    exponent = max(exponent, fmt.emin)
    quantum = Fraction(2) ** (exponent - fmt.fraction_bits)
    scaled = magnitude / quantum
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    inexact = remainder != 0
    if integer == 1 << fmt.precision:
        integer >>= 1
        exponent += 1
    if exponent > fmt.emax:
        return fmt.infinity(sign), OF | NX
    if inexact:
        flags |= NX
        if tiny:
            flags |= UF
    if integer >> fmt.fraction_bits:
        return fmt.pack(sign, exponent + fmt.bias, integer & fmt.fraction_mask), flags
    return fmt.pack(sign, 0, integer), flags


def fma(a, b, c, variant, fmt):
    """Fused multiply-add of one thread: returns (result bits, flags)."""
    negate_product = (variant >> 1) & 1
    negate_addend = variant & 1
    da, db, dc = decode(a, fmt), decode(b, fmt), decode(c, fmt)

    def is_zero(d):
        return d[0] == "num" and d[2] == 0

    signalling = any(d[0] == "nan" and d[1] for d in (da, db, dc))
    product_invalid = (da[0] == "inf" and is_zero(db)) or (is_zero(da) and db[0] == "inf")
    if any(d[0] == "nan" for d in (da, db, dc)):
        return fmt.quiet_nan, NV if (signalling or product_invalid) else 0
    if product_invalid:
        return fmt.quiet_nan, NV

    product_sign = da[1] ^ db[1] ^ negate_product
    addend_sign = dc[1] ^ negate_addend
    if da[0] == "inf" or db[0] == "inf":
        if dc[0] == "inf" and addend_sign != product_sign:
            return fmt.quiet_nan, NV
        return fmt.infinity(product_sign), 0
    if dc[0] == "inf":
        return fmt.infinity(addend_sign), 0

    product = da[2] * db[2] * (-1 if product_sign else 1)
    addend = dc[2] * (-1 if addend_sign else 1)
    total = product + addend
    if total == 0:
        both_negative = product_sign and addend_sign and product == 0 and addend == 0
        return fmt.zero(1 if both_negative else 0), 0
    return round_exact(1 if total < 0 else 0, abs(total), fmt)


def fma32(a, b, c, variant=0):
    return fma(a, b, c, variant, FP32)


def fma64(a, b, c, variant=0):
    return fma(a, b, c, variant, FP64)
