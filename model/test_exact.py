#!/usr/bin/env python3
# ============================================================================
# test_exact.py : box test claims against exact slab arithmetic
# ============================================================================

import argparse
import math
import os
import random
import struct
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from box_test import box_test, decode_node, decode_ray, slab, transform  # noqa: E402
from node_format import pack_node  # noqa: E402

BOUND        = Fraction(1 << 13)
FP32_MAX     = struct.unpack("<f", struct.pack("<I", 0x7F7FFFFF))[0]
CLAMP        = float(1 << 64)
WORD_MASK    = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Exact slab test on the inputs as read
# ----------------------------------------------------------------------------
def exact_slab(ray, node, low, high):
    entry = ray.t_min
    exit_ = ray.t_max
    for a in range(3):
        scale = Fraction(2) ** (node.exponent[a] - 127)
        origin = (ray.origin[a] - node.origin[a]) / scale
        inverse = ray.inverse[a] * scale
        near = (low[a] - origin) * inverse
        far = (high[a] - origin) * inverse
        if inverse < 0:
            near, far = far, near
        entry = max(entry, near)
        exit_ = min(exit_, far)
    return entry, exit_


def frame_origin(ray, node):
    return [(ray.origin[a] - node.origin[a]) / Fraction(2) ** (node.exponent[a] - 127)
            for a in range(3)]


class Tally:
    def __init__(self):
        self.vectors = 0
        self.children = 0
        self.exact_hits = 0
        self.hits = 0
        self.widened_checked = 0
        self.beyond_checked = 0
        self.beyond_outside = 0


def check_vector(ray_word, line, tally, notes):
    """Checks claims (a) and (b) on every child; returns the list of broken claims."""
    ray = decode_ray(ray_word)
    node = decode_node(line)
    frame = transform(ray, node)
    results = box_test(ray_word, line)
    within = all(abs(value) <= BOUND for value in frame_origin(ray, node))
    broken = []
    tally.vectors += 1
    for c, child in enumerate(node.children):
        tally.children += 1
        entry, exit_ = slab(frame, child)
        exact_entry, exact_exit = exact_slab(ray, node, child.low, child.high)
        exact_hit = child.valid and exact_entry <= exact_exit
        tally.exact_hits += exact_hit
        tally.hits += results[c].hit

        # (a) no hit lost, and the rounded interval covers the exact one
        if entry > exact_entry or exit_ < exact_exit:
            broken.append("child %d: interval [%s, %s] inside exact [%s, %s]"
                          % (c, float(entry), float(exit_), float(exact_entry), float(exact_exit)))
        if exact_hit and not results[c].hit:
            broken.append("child %d: exact hit lost" % c)

        # (b) a reported hit touches the box grown by one step
        if results[c].hit:
            low = [q - 1 for q in child.low]
            high = [q + 1 for q in child.high]
            wide_entry, wide_exit = exact_slab(ray, node, low, high)
            inside = wide_entry <= wide_exit
            if within:
                tally.widened_checked += 1
                if not inside:
                    broken.append("child %d: hit outside the widened box" % c)
            else:
                tally.beyond_checked += 1
                tally.beyond_outside += not inside
    if broken:
        notes.append((ray_word, line, broken))
    return broken


# ----------------------------------------------------------------------------
# Random vectors
# ----------------------------------------------------------------------------
def fp32_word(value):
    if value != value:
        raise ValueError("NaN")
    if abs(value) > FP32_MAX:
        value = math.copysign(FP32_MAX, value)
    return struct.unpack("<I", struct.pack("<f", value))[0]


def word_value(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def random_exponent(rng):
    roll = rng.random()
    if roll < 0.85:
        return rng.randint(112, 142)
    if roll < 0.90:
        return rng.randint(0, 3)
    if roll < 0.95:
        return rng.randint(252, 255)
    return rng.randint(0, 255)


def random_parent(rng, exponent):
    roll = rng.random()
    if roll < 0.25:
        return 0
    if roll < 0.27:
        return rng.randint(1, 0x7FFFFF) | (rng.randint(0, 1) << 31)
    if roll < 0.28:
        return (0xFF << 23) | rng.randint(0, 0x7FFFFF) | (rng.randint(0, 1) << 31)
    if roll < 0.72:
        scale = 2.0 ** (exponent - 127)
        return fp32_word(rng.choice((-1.0, 1.0)) * scale * 2.0 ** rng.uniform(-8, 12))
    return fp32_word(rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(-20, 20))


def random_planes(rng):
    roll = rng.random()
    if roll < 0.03:
        low = rng.randint(1, 255)
        return low, rng.randint(0, low - 1)
    if roll < 0.10:
        plane = rng.randint(0, 255)
        return plane, plane
    low = rng.randint(0, 254)
    return low, rng.randint(low, min(255, low + rng.choice((1, 4, 32, 255))))


def random_frame_origin(rng, low, high):
    roll = rng.random()
    if roll < 0.08:
        return 0.0
    if roll < 0.18:
        return float(rng.choice((low, high)))
    if roll < 0.70:
        return rng.uniform(-300.0, 560.0)
    if roll < 0.88:
        return rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(-8, 13)
    return rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(13, 40)


def random_target(rng, low, high, aimed):
    roll = rng.random() * (0.75 if aimed else 1.0)
    lo, hi = min(low, high), max(low, high)
    if roll < 0.45:
        return rng.uniform(lo, hi)
    if roll < 0.75:
        return float(rng.choice((lo, hi)))
    delta = 2.0 ** rng.uniform(-24, 1)
    return rng.choice((lo - delta, hi + delta))


def inverse_word(rng, frame_direction, scale):
    if frame_direction == 0.0 or rng.random() < 0.03:
        return fp32_word(rng.choice((-1.0, 1.0)) * CLAMP)
    inverse = 1.0 / (frame_direction * scale)
    if abs(inverse) > CLAMP:
        inverse = math.copysign(CLAMP, inverse)
    word = fp32_word(inverse)
    if word & 0x7FFFFFFF == 0:
        word = (word & 0x80000000) | rng.randint(1, 0x7FFFFF)
    return word


def random_t_range(rng, ray_words, node_line, child):
    roll = rng.random()
    if roll < 0.35:
        return 0, fp32_word(FP32_MAX)
    if roll < 0.55:
        t_min = fp32_word(2.0 ** rng.uniform(-30, 30))
        t_max = fp32_word(word_value(t_min) * 2.0 ** rng.uniform(0, 20))
        return t_min, t_max
    if roll < 0.60:
        return rng.randint(1, 0x7FFFFF), rng.choice((rng.randint(1, 0x7FFFFF), 0x7F7FFFFF))

    # t range pinned to the exact entry or exit of the target child
    words = ray_words[:6] + [0, 0x7F7FFFFF]
    ray = decode_ray(pack_words(words))
    node = decode_node(node_line)
    entry, exit_ = exact_slab(ray, node, child.low, child.high)
    pick = entry if rng.random() < 0.6 else exit_
    pick = max(pick, Fraction(0))
    pinned = fp32_word(float(pick)) if pick < Fraction(2) ** 127 else 0x7F7FFFFF
    if rng.random() < 0.5:
        return pinned, pinned
    if rng.random() < 0.5:
        return pinned, 0x7F7FFFFF
    return 0, pinned


def pack_words(words):
    word = 0
    for k, value in enumerate(words):
        word |= (value & WORD_MASK) << (32 * k)
    return word


def grazing_ray(rng, node, target):
    """Far origin aimed past one face of the target, just beyond the one-step margin."""
    axis = rng.randint(0, 2)
    origin_words = []
    inverse_words = []
    for a in range(3):
        low, high = min(target.low[a], target.high[a]), max(target.low[a], target.high[a])
        if a == axis:
            gap = 1.0 + 2.0 ** -rng.uniform(1, 22) if rng.random() < 0.6 else 2.0 ** -rng.uniform(0, 22)
            point = high + gap if rng.random() < 0.5 else low - gap
        else:
            point = rng.uniform(low, high)
        frame_origin_a = point + rng.choice((-1.0, 1.0)) * 2.0 ** rng.uniform(4, 12.95)
        scale = 2.0 ** (node.exponent[a] - 127)
        base = float(node.origin[a])
        origin_words.append(fp32_word(base + frame_origin_a * scale))
        inverse_words.append(inverse_word(rng, point - frame_origin_a, scale))
    return origin_words + inverse_words + [0, fp32_word(FP32_MAX)]


def corner_ray(rng, node, target):
    """Far origin aimed past an edge of the target, near the one-step margin.

    In the plane of axes a and b the ray passes the widened box's edge outside
    both faces and moves away from the box on each of them, so only the
    rounding can make it hit. A long origin distance makes that rounding large.
    """
    a, b = rng.sample(range(3), 2)
    c = 3 - a - b
    point = [0.0, 0.0, 0.0]
    direction = [0.0, 0.0, 0.0]
    for axis, sign in ((a, rng.choice((-1, 1))), (b, rng.choice((-1, 1)))):
        low, high = min(target.low[axis], target.high[axis]), max(target.low[axis], target.high[axis])
        margin = 1.0 + rng.choice((1.0, -1.0)) * 2.0 ** -rng.uniform(1, 22)
        point[axis] = high + margin if sign > 0 else low - margin
        direction[axis] = float(sign)
    direction[a] = -direction[a]
    direction[b] *= 2.0 ** rng.uniform(-2, 2)
    low, high = min(target.low[c], target.high[c]), max(target.low[c], target.high[c])
    point[c] = rng.uniform(low, high)
    direction[c] = 0.0 if rng.random() < 0.3 else rng.uniform(-0.01, 0.01)
    reach = rng.uniform(4, 12.9) if rng.random() < 0.5 else rng.uniform(11, 12.9)
    length = 2.0 ** reach / max(abs(value) for value in direction)

    words = [0] * 8
    for axis in range(3):
        scale = 2.0 ** (node.exponent[axis] - 127)
        frame_origin_a = point[axis] - length * direction[axis]
        words[axis] = fp32_word(float(node.origin[axis]) + frame_origin_a * scale)
        words[3 + axis] = inverse_word(rng, direction[axis] * length, scale)
    words[7] = fp32_word(FP32_MAX)
    return words


def random_vector(rng):
    exponent = [random_exponent(rng) for _ in range(3)]
    parent = [random_parent(rng, exponent[a]) for a in range(3)]
    children = []
    for c in range(4):
        planes = [random_planes(rng) for _ in range(3)]
        children.append({"low": [plane[0] for plane in planes],
                         "high": [plane[1] for plane in planes],
                         "pointer": rng.randint(0, (1 << 26) - 1),
                         "leaf": rng.random() < 0.5,
                         "valid": rng.random() < 0.9})
    line = pack_node(parent, exponent, children)
    node = decode_node(line)
    target = node.children[rng.randint(0, 3)]

    roll = rng.random()
    if roll < 0.4 and all(110 <= e <= 145 for e in exponent):
        rays = corner_ray if roll < 0.25 else grazing_ray
        return pack_words(rays(rng, node, target)), line

    # Aimed rays pass through the target child, or run inside its slab on an
    # axis whose inverse direction is clamped.
    aimed = rng.random() < 0.5
    origin_words = []
    inverse_words = []
    for a in range(3):
        scale = 2.0 ** (exponent[a] - 127)
        base = float(node.origin[a])
        frame_origin_a = random_frame_origin(rng, target.low[a], target.high[a])
        point = random_target(rng, target.low[a], target.high[a], aimed)
        direction = point - frame_origin_a
        if rng.random() < 0.05 and not aimed:
            direction = 0.0
        inverse = inverse_word(rng, direction, scale)
        if aimed and abs(word_value(inverse)) >= CLAMP:
            frame_origin_a = point
        origin_words.append(fp32_word(base + frame_origin_a * scale))
        inverse_words.append(inverse)
    if rng.random() < 0.03:
        origin_words[rng.randint(0, 2)] = rng.randint(1, 0x7FFFFF) | (rng.randint(0, 1) << 31)

    t_min, t_max = random_t_range(rng, origin_words + inverse_words, line, target)
    return pack_words(origin_words + inverse_words + [t_min, t_max]), line


# ----------------------------------------------------------------------------
# Directed vectors
# ----------------------------------------------------------------------------
UNIT_FRAME = ([0.0, 0.0, 0.0], [127, 127, 127])


def directed_node(children, origin=None, exponent=None):
    frame_origin_words = origin if origin is not None else UNIT_FRAME[0]
    frame_exponent = exponent if exponent is not None else UNIT_FRAME[1]
    specs = []
    for child in children:
        low, high = child[0], child[1]
        valid = child[2] if len(child) > 2 else True
        specs.append({"low": low, "high": high, "pointer": 0x100 + len(specs),
                      "leaf": True, "valid": valid})
    return pack_node(frame_origin_words, frame_exponent, specs)


def ray_of(origin, inverse, t_min=0.0, t_max=FP32_MAX):
    words = [value if isinstance(value, int) else fp32_word(value)
             for value in list(origin) + list(inverse) + [t_min, t_max]]
    return pack_words(words)


def hits_of(ray_word, line):
    return [result.hit for result in box_test(ray_word, line)]


def distances_of(ray_word, line):
    return [result.distance for result in box_test(ray_word, line)]


def directed_cases():
    """Yields (name, ray word, line, expectation or None)."""
    box = ([2, 2, 2], [6, 6, 6])
    line = directed_node([box])

    # negative directions
    yield ("negative directions", ray_of((9.0, 9.5, 10.0), (-1.0, -1.0, -1.0)), line,
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(4.0))
    yield ("negative direction leaving the box", ray_of((1.0, 4.0, 4.0), (-1.0, CLAMP, CLAMP)),
           line, lambda r, l: not hits_of(r, l)[0])
    yield ("mixed signs", ray_of((8.0, 0.0, 4.0), (-2.0, 2.0, CLAMP)), line,
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(4.0))

    # origin on a plane
    yield ("origin on the low plane, moving in", ray_of((2.0, 4.0, 4.0), (1.0, CLAMP, CLAMP)),
           line, lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == 0)
    yield ("origin on the low plane, moving out", ray_of((2.0, 4.0, 4.0), (-1.0, CLAMP, CLAMP)),
           line, lambda r, l: hits_of(r, l)[0])
    yield ("origin on a face, parallel", ray_of((4.0, 6.0, 4.0), (1.0, CLAMP, -CLAMP)),
           line, lambda r, l: hits_of(r, l)[0])
    yield ("origin on an edge of the grown box", ray_of((1.0, 1.0, 4.0), (CLAMP, CLAMP, 1.0)),
           line, lambda r, l: not hits_of(r, l)[0])
    shifted = directed_node([box], origin=[0.75, 0.0, 0.0], exponent=[125, 127, 127])
    yield ("origin on a plane of a scaled frame", ray_of((1.25, 4.0, 4.0), (1.0, CLAMP, CLAMP)),
           shifted, lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == 0)

    # t_min = t_max
    yield ("t_min = t_max at the entry", ray_of((0.0, 4.0, 4.0), (1.0, CLAMP, CLAMP), 2.0, 2.0),
           line, lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(2.0))
    yield ("t_min = t_max at the exit", ray_of((0.0, 4.0, 4.0), (1.0, CLAMP, CLAMP), 6.0, 6.0),
           line, lambda r, l: hits_of(r, l)[0])
    yield ("t_min = t_max past the exit", ray_of((0.0, 4.0, 4.0), (1.0, CLAMP, CLAMP), 6.5, 6.5),
           line, lambda r, l: not hits_of(r, l)[0])
    yield ("t_min = t_max = 0 inside", ray_of((3.0, 3.0, 3.0), (1.0, 1.0, 1.0), 0.0, 0.0),
           line, lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == 0)
    odd = 1.0 + 2.0 ** -20
    yield ("t_min = t_max not on the 16-bit grid",
           ray_of((2.0 - odd, 4.0, 4.0), (1.0, CLAMP, CLAMP), odd, odd), line,
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(1.0))

    # subnormal inputs, read as zero
    subnormal = 0x00000400
    negative_subnormal = 0x80000400
    yield ("subnormal origin", ray_of((subnormal, 4.0, 4.0), (1.0, CLAMP, CLAMP)), line,
           lambda r, l: distances_of(r, l)[0] == fp32_word(2.0))
    yield ("subnormal inverse direction", ray_of((3.0, 3.0, 0.0), (CLAMP, CLAMP, negative_subnormal)),
           line, lambda r, l: hits_of(r, l)[0])
    yield ("subnormal inverse direction outside the slab",
           ray_of((3.0, 3.0, 9.0), (CLAMP, CLAMP, subnormal)), line,
           lambda r, l: hits_of(r, l)[0])
    yield ("subnormal inverse direction, t_min above zero",
           ray_of((3.0, 3.0, 9.0), (CLAMP, CLAMP, subnormal), 1.0, 2.0), line,
           lambda r, l: not hits_of(r, l)[0])
    yield ("subnormal t_min and t_max", ray_of((3.0, 3.0, 3.0), (1.0, 1.0, 1.0), subnormal, subnormal),
           line, lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == 0)
    yield ("subnormal parent origin", ray_of((0.0, 4.0, 4.0), (1.0, CLAMP, CLAMP)),
           directed_node([box], origin=[subnormal, negative_subnormal, 0]),
           lambda r, l: distances_of(r, l)[0] == fp32_word(2.0))

    # exponents near 0 and 255
    corner = ([0, 0, 2], [6, 6, 6])
    for e in (0, 1, 2, 253, 254, 255):
        step = 2.0 ** (e - 127)
        node = directed_node([corner], exponent=[e, e, e])
        inverse = fp32_word(min(max(1.0 / step, 2.0 ** -126), CLAMP))
        origin = fp32_word(min(step, FP32_MAX))
        yield ("exponent %d" % e, ray_of((origin, origin, 0.0), (CLAMP, CLAMP, inverse)), node,
               lambda r, l: hits_of(r, l)[0])
    yield ("exponent 0, origin far outside the bound",
           ray_of((1.0, 1.0, 1.0), (-1.0, -1.0, -1.0)), directed_node([box], exponent=[0, 0, 0]),
           None)
    yield ("exponent 255, distance clamped to the largest FP32",
           ray_of((0.0, 0.0, 0.0), (1.0, 1.0, 1.0)),
           directed_node([([1, 0, 0], [6, 255, 255])], exponent=[255, 255, 255]),
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == 0x7F7FFFFF)
    all_ones = 0x7F800000
    yield ("parent origin with an all-ones exponent field",
           ray_of((FP32_MAX, 0.0, 0.0), (2.0 ** -60, CLAMP, CLAMP)),
           directed_node([([0, 0, 0], [255, 255, 255])], origin=[all_ones, 0.0, 0.0],
                         exponent=[254, 127, 127]),
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(2.0 ** 44))

    # invalid children
    invalid = directed_node([box, (box[0], box[1], False), ([0, 0, 0], [255, 255, 255], False)])
    yield ("invalid children never hit", ray_of((3.0, 3.0, 3.0), (1.0, 1.0, 1.0)), invalid,
           lambda r, l: hits_of(r, l) == [True, False, False, False]
           and distances_of(r, l)[1] == distances_of(r, l)[0])

    # ties in t_entry
    twins = directed_node([box, box, ([2, 1, 0], [9, 9, 9]), ([1, 2, 2], [9, 9, 9])])
    yield ("ties in t_entry between children", ray_of((0.0, 0.0, 0.0), (1.0, 1.0, 1.0)), twins,
           lambda r, l: all(hits_of(r, l)) and len(set(distances_of(r, l)[:3])) == 1)
    yield ("tie between t_min and the plane entry",
           ray_of((0.0, 4.0, 4.0), (1.0, CLAMP, CLAMP), 2.0, 3.0), line,
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(2.0))
    yield ("tie between all three axis entries", ray_of((0.0, 0.0, 0.0), (0.5, 0.5, 0.5)), line,
           lambda r, l: hits_of(r, l)[0] and distances_of(r, l)[0] == fp32_word(1.0))

    # degenerate and inverted boxes
    flat = directed_node([([4, 4, 4], [4, 4, 4]), ([6, 2, 2], [2, 6, 6])])
    yield ("point box on the ray", ray_of((0.0, 0.0, 0.0), (1.0, 1.0, 1.0)), flat,
           lambda r, l: hits_of(r, l)[0] and not hits_of(r, l)[1])

    # origin far outside the bound: only claim (a) applies
    yield ("origin 2^20 steps away", ray_of((-(2.0 ** 20), 4.0, 4.0), (1.0, CLAMP, CLAMP)), line,
           lambda r, l: hits_of(r, l)[0])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    passed = 0
    failed = 0
    tally = Tally()
    notes = []

    # directed vectors
    for name, ray_word, line, expectation in directed_cases():
        broken = check_vector(ray_word, line, tally, notes)
        if expectation is not None and not expectation(ray_word, line):
            broken.append("expected outcome not met")
        if broken:
            failed += 1
            print("FAIL directed: %s: %s" % (name, "; ".join(broken)))
        else:
            passed += 1
            print("PASS directed: %s" % name)

    # random vectors
    rng = random.Random(options.seed)
    start = time.time()
    random_failed = 0
    for _ in range(options.vectors):
        ray_word, line = random_vector(rng)
        if check_vector(ray_word, line, tally, notes):
            random_failed += 1
            failed += 1
        else:
            passed += 1
    print("random vectors: %d (seed %d, %.1f s), %d failed"
          % (options.vectors, options.seed, time.time() - start, random_failed))
    for ray_word, line, broken in notes[:10]:
        print("  ray 0x%064x" % ray_word)
        print("  line 0x%0128x" % line)
        for item in broken:
            print("    %s" % item)

    print("children tested: %d, exact hits: %d, reported hits: %d"
          % (tally.children, tally.exact_hits, tally.hits))
    print("hits checked against the widened box (|o'| <= 2^13): %d" % tally.widened_checked)
    print("hits with |o'| > 2^13 (claim (b) not required): %d, of which outside the widened box: %d"
          % (tally.beyond_checked, tally.beyond_outside))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
