# ============================================================================
# node_format.py : ray words, node lines and outward quantization
# ============================================================================

import math
import struct
from fractions import Fraction

from box_test import fp32_value

INVERSE_CLAMP = Fraction(1 << 64)


# ----------------------------------------------------------------------------
# FP32 words
# ----------------------------------------------------------------------------
def fp32_bits(value):
    """Nearest FP32 word of a Python float (or of an int word, unchanged)."""
    if isinstance(value, int) and not isinstance(value, bool):
        return value & 0xFFFFFFFF
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def fp32_round(value):
    """Nearest FP32 value of a float, as a float."""
    return struct.unpack("<f", struct.pack("<f", float(value)))[0]


def fp32_down(x):
    """Largest FP32 value <= x that the tester reads unchanged (normal or zero)."""
    x = Fraction(x)
    bits = fp32_bits(float(x))
    while _exact(bits) > x:
        bits = _next_down(bits)
    while _exact(_next_up(bits)) <= x:
        bits = _next_up(bits)
    if (bits >> 23) & 0xFF == 0:
        bits = 0 if x >= 0 else 0x80800000
    return bits


def _exact(bits):
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def _next_up(bits):
    if bits == 0x80000000:
        return 0x00000001
    if bits >> 31:
        return bits - 1
    return bits + 1


def _next_down(bits):
    if bits == 0:
        return 0x80000001
    if bits >> 31:
        return bits + 1
    return bits - 1


def inverse_bits(direction):
    """FP32 reciprocal of a direction component, clamped to 2^64 as the scheduler does."""
    if direction == 0 or abs(1.0 / direction) > float(INVERSE_CLAMP):
        return fp32_bits(math.copysign(float(INVERSE_CLAMP), direction))
    return fp32_bits(1.0 / direction)


# ----------------------------------------------------------------------------
# Ray word
# ----------------------------------------------------------------------------
def pack_ray(origin, inverse, t_min, t_max):
    fields = list(origin) + list(inverse) + [t_min, t_max]
    word = 0
    for k, field in enumerate(fields):
        word |= fp32_bits(field) << (32 * k)
    return word


def launch_word(slot, root, ray):
    return (slot << 282) | (root << 256) | ray


# ----------------------------------------------------------------------------
# Node line
# ----------------------------------------------------------------------------
def pack_node(origin, exponent, children):
    """children: up to four dicts with low, high (bytes), pointer, leaf; absent ones invalid."""
    line = 0
    for a in range(3):
        line |= fp32_bits(origin[a]) << (32 * a)
        line |= (exponent[a] & 0xFF) << (96 + 8 * a)
    valid = 0
    leaf = 0
    for c, child in enumerate(children):
        if child is None:
            continue
        planes = list(child["low"]) + list(child["high"])
        for k, plane in enumerate(planes):
            assert 0 <= plane <= 255
            line |= plane << (120 + 48 * c + 8 * k)
        line |= (child["pointer"] & 0x3FFFFFF) << (312 + 26 * c)
        if child.get("valid", True):
            valid |= 1 << c
        if child.get("leaf", False):
            leaf |= 1 << c
    line |= valid << 416
    line |= leaf << 420
    return line


# ----------------------------------------------------------------------------
# Outward quantization
# ----------------------------------------------------------------------------
def choose_frame(low, high):
    """Node frame for a box given as Fractions: FP32 origin at or below low, smallest step."""
    origin_bits = [fp32_down(low[a]) for a in range(3)]
    exponent = []
    for a in range(3):
        extent = Fraction(high[a]) - fp32_value(origin_bits[a])
        e = 0
        if extent > 0:
            e = max(0, math.floor(math.log2(extent / 255)) + 126)
        while extent > 255 * Fraction(2) ** (e - 127):
            e += 1
        if e > 255:
            raise ValueError("box too large for one node frame")
        exponent.append(e)
    return origin_bits, exponent


def quantize(origin_bits, exponent, low, high):
    """Outward 8-bit planes of a child box in the frame (origin_bits, exponent)."""
    qlow = []
    qhigh = []
    for a in range(3):
        step = Fraction(2) ** (exponent[a] - 127)
        base = fp32_value(origin_bits[a])
        lo = math.floor((Fraction(low[a]) - base) / step)
        hi = math.ceil((Fraction(high[a]) - base) / step)
        if lo < 0 or hi > 255:
            raise ValueError("child box leaves the node frame")
        qlow.append(lo)
        qhigh.append(hi)
    return qlow, qhigh


def plane_value(origin_bits, exponent, axis, q):
    return fp32_value(origin_bits[axis]) + q * Fraction(2) ** (exponent[axis] - 127)
