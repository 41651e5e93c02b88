# ============================================================================
# box_test.py : bit-exact box test of one BVH node
# ============================================================================

from fractions import Fraction
from typing import NamedTuple

PLANE_BITS    = 16
DIFF_BITS     = 24
FP32_MAX_BITS = 0x7F7FFFFF
FP32_MIN_NORM = Fraction(1, 1 << 126)
FP32_OVERFLOW = Fraction(1 << 128)


# ----------------------------------------------------------------------------
# Directed rounding
# ----------------------------------------------------------------------------
def _floor_log2(x):
    magnitude = abs(x.numerator)
    denominator = x.denominator
    exponent = magnitude.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = magnitude < (denominator << exponent)
    else:
        below = (magnitude << -exponent) < denominator
    return exponent - 1 if below else exponent


def _round(x, bits, up):
    if x == 0:
        return Fraction(0)
    shift = bits - 1 - _floor_log2(x)
    numerator = x.numerator
    denominator = x.denominator
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    quotient, remainder = divmod(numerator, denominator)
    if up and remainder:
        quotient += 1
    if shift >= 0:
        return Fraction(quotient, 1 << shift)
    return Fraction(quotient << -shift)


def rd(x, bits):
    return _round(Fraction(x), bits, up=False)


def ru(x, bits):
    return _round(Fraction(x), bits, up=True)


# ----------------------------------------------------------------------------
# FP32 encode and decode
# ----------------------------------------------------------------------------
def fp32_value(bits):
    """Value of an FP32 word as the tester reads it.

    Subnormals read as zero, and an all-ones exponent field reads as a finite
    2^128 binade, because the tester has no infinity or NaN.
    """
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def fp32_bits_down(x):
    """Magnitude of x to FP32 bits [30:0], rounded down, clamped and flushed."""
    x = abs(x)
    if x >= FP32_OVERFLOW:
        return FP32_MAX_BITS
    if x < FP32_MIN_NORM:
        return 0
    value = rd(x, 24)
    exponent = _floor_log2(value)
    significand = value * Fraction(2) ** (23 - exponent)
    assert significand.denominator == 1
    return ((exponent + 127) << 23) | (int(significand) - (1 << 23))


# ----------------------------------------------------------------------------
# Ray and node fields
# ----------------------------------------------------------------------------
class Ray(NamedTuple):
    origin: tuple
    inverse: tuple
    t_min: Fraction
    t_max: Fraction


class Child(NamedTuple):
    valid: bool
    leaf: bool
    pointer: int
    low: tuple
    high: tuple


class Node(NamedTuple):
    origin: tuple
    exponent: tuple
    children: tuple


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_ray(word):
    values = [fp32_value(_field(word, 32 * k, 32)) for k in range(8)]
    return Ray(tuple(values[0:3]), tuple(values[3:6]), values[6], values[7])


def decode_node(line):
    origin = tuple(fp32_value(_field(line, 32 * a, 32)) for a in range(3))
    exponent = tuple(_field(line, 96 + 8 * a, 8) for a in range(3))
    valid = _field(line, 416, 4)
    leaf = _field(line, 420, 4)
    children = []
    for c in range(4):
        planes = [_field(line, 120 + 48 * c + 8 * k, 8) for k in range(6)]
        children.append(Child(valid=bool((valid >> c) & 1),
                              leaf=bool((leaf >> c) & 1),
                              pointer=_field(line, 312 + 26 * c, 26),
                              low=tuple(planes[0:3]),
                              high=tuple(planes[3:6])))
    return Node(origin, exponent, tuple(children))


# ----------------------------------------------------------------------------
# Transform into the node frame
# ----------------------------------------------------------------------------
class Frame(NamedTuple):
    origin_down: tuple
    origin_up: tuple
    inverse: tuple
    t_min: Fraction
    t_max: Fraction


def transform(ray, node):
    origin_down = []
    origin_up = []
    inverse = []
    for a in range(3):
        scale = Fraction(2) ** (node.exponent[a] - 127)
        difference = ray.origin[a] - node.origin[a]
        origin_down.append(rd(difference, DIFF_BITS) / scale)
        origin_up.append(ru(difference, DIFF_BITS) / scale)
        inverse.append(ray.inverse[a] * scale)
    return Frame(tuple(origin_down), tuple(origin_up), tuple(inverse),
                 rd(ray.t_min, PLANE_BITS), ru(ray.t_max, PLANE_BITS))


# ----------------------------------------------------------------------------
# Slab test of one child
# ----------------------------------------------------------------------------
def slab(frame, child):
    """Returns (t_entry, t_exit) of the rounded test, before the valid bit."""
    entry = frame.t_min
    exit_ = frame.t_max
    for a in range(3):
        near = rd(child.low[a] - frame.origin_up[a], PLANE_BITS)
        far = ru(child.high[a] - frame.origin_down[a], PLANE_BITS)
        inverse = frame.inverse[a]
        if inverse > 0:
            entry_a = rd(near * inverse, PLANE_BITS)
            exit_a = ru(far * inverse, PLANE_BITS)
        elif inverse == 0:
            entry_a = Fraction(0)
            exit_a = Fraction(0)
        else:
            entry_a = rd(far * inverse, PLANE_BITS)
            exit_a = ru(near * inverse, PLANE_BITS)
        entry = max(entry, entry_a)
        exit_ = min(exit_, exit_a)
    return entry, exit_


class ChildResult(NamedTuple):
    hit: bool
    leaf: bool
    pointer: int
    distance: int    # reported t_entry, FP32 bits [30:0]


def box_test(ray_word, line):
    ray = decode_ray(ray_word)
    node = decode_node(line)
    frame = transform(ray, node)
    results = []
    for child in node.children:
        entry, exit_ = slab(frame, child)
        hit = child.valid and entry <= exit_
        results.append(ChildResult(hit, child.leaf, child.pointer, fp32_bits_down(entry)))
    return results


def record_distance(distance):
    return distance >> 2


def stack_key(distance):
    return distance >> 8
