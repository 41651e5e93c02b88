#!/usr/bin/env python3
# ============================================================================
# golden.py : exact box test model and vector generator for rnc_tester
# ============================================================================

import argparse
import math
import random
import struct
import sys
from fractions import Fraction

TWO = Fraction(2)
K_BOUND = 13
LARGEST_FP32 = 0x7F7FFFFF


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------
def decode(word):
    sign = word >> 31
    biased = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | fraction) * TWO ** (biased - 127 - 23)
    return -value if sign else value


def floor_log2(x):
    numerator = x.numerator
    denominator = x.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


def round_down(x, width):
    if x == 0:
        return Fraction(0)
    step = TWO ** (floor_log2(abs(x)) - width + 1)
    return math.floor(x / step) * step


def round_up(x, width):
    if x == 0:
        return Fraction(0)
    step = TWO ** (floor_log2(abs(x)) - width + 1)
    return math.ceil(x / step) * step


def pack(x):
    magnitude = abs(x)
    if magnitude < TWO ** -126:
        return 0
    if magnitude >= TWO ** 128:
        return LARGEST_FP32
    exponent = floor_log2(magnitude)
    significand = magnitude / TWO ** (exponent - 23)
    assert significand.denominator == 1
    return ((exponent + 127) << 23) | (int(significand) - (1 << 23))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Box test as specified
# ----------------------------------------------------------------------------
def box_test(ray, node):
    """Return per-child results and the values the claims need."""
    t_min = decode(field(ray, 192, 32))
    t_max = decode(field(ray, 224, 32))
    lower = round_down(t_min, 16)
    upper = round_up(t_max, 16)

    axes = []
    for axis in range(3):
        origin = decode(field(ray, 32 * axis, 32))
        inverse = decode(field(ray, 96 + 32 * axis, 32))
        parent = decode(field(node, 32 * axis, 32))
        shift = field(node, 96 + 8 * axis, 8) - 127
        difference = origin - parent
        axes.append({
            "offset": difference * TWO ** -shift,
            "offset_down": round_down(difference, 24) * TWO ** -shift,
            "offset_up": round_up(difference, 24) * TWO ** -shift,
            "inverse": inverse * TWO ** shift,
        })

    children = []
    for child in range(4):
        entries = []
        exits = []
        planes = []
        for axis in range(3):
            low = field(node, 120 + 48 * child + 8 * axis, 8)
            high = field(node, 120 + 48 * child + 8 * (3 + axis), 8)
            planes.append((low, high))
            values = axes[axis]
            a = round_down(low - values["offset_up"], 16)
            b = round_up(high - values["offset_down"], 16)
            inverse = values["inverse"]
            if inverse > 0:
                entries.append(round_down(a * inverse, 16))
                exits.append(round_up(b * inverse, 16))
            elif inverse < 0:
                entries.append(round_down(b * inverse, 16))
                exits.append(round_up(a * inverse, 16))
            else:
                entries.append(Fraction(0))
                exits.append(Fraction(0))
        t_entry = max([lower] + entries)
        t_exit = min([upper] + exits)
        children.append({
            "slab": t_entry <= t_exit,
            "distance": pack(t_entry),
            "entries": entries,
            "exits": exits,
            "planes": planes,
        })
    return {"axes": axes, "children": children, "t_min": t_min, "t_max": t_max}


def exact_interval(axis_values, low, high, widen):
    offset = axis_values["offset"]
    inverse = axis_values["inverse"]
    if inverse > 0:
        return (low - widen - offset) * inverse, (high + widen - offset) * inverse
    if inverse < 0:
        return (high + widen - offset) * inverse, (low - widen - offset) * inverse
    return Fraction(0), Fraction(0)


def exact_hit(result, child, widen):
    entries = [result["t_min"]]
    exits = [result["t_max"]]
    for axis in range(3):
        low, high = result["children"][child]["planes"][axis]
        entry, exit_ = exact_interval(result["axes"][axis], low, high, widen)
        entries.append(entry)
        exits.append(exit_)
    return max(entries) <= min(exits)


def check_claims(result, counters):
    """Outward rounding on every vector; one-step bound when abs(o') <= 2^K."""
    errors = []
    legal = 0 <= result["t_min"] <= result["t_max"]
    bounded = all(abs(a["offset"]) <= TWO ** K_BOUND for a in result["axes"])
    for child in range(4):
        outcome = result["children"][child]
        for axis in range(3):
            low, high = outcome["planes"][axis]
            entry, exit_ = exact_interval(result["axes"][axis], low, high, 0)
            if outcome["entries"][axis] > entry or outcome["exits"][axis] < exit_:
                errors.append(f"child {child} axis {axis}: rounding not outward")
        if exact_hit(result, child, 0):
            counters["exact_hits"] += 1
            if not outcome["slab"]:
                errors.append(f"child {child}: exact hit lost")
        if outcome["slab"] and legal and bounded:
            counters["bound_checked"] += 1
            if not exact_hit(result, child, 1):
                errors.append(f"child {child}: hit farther than one step")
        if outcome["slab"] and legal and not bounded:
            counters["unbounded_hits"] += 1
            if not exact_hit(result, child, 1):
                counters["unbounded_beyond_step"] += 1
    return errors


# ----------------------------------------------------------------------------
# Vector generation
# ----------------------------------------------------------------------------
def fp32(x):
    try:
        return struct.unpack(">I", struct.pack(">f", x))[0]
    except OverflowError:
        return 0xFF7FFFFF if x < 0 else 0x7F7FFFFF


def value32(word):
    return struct.unpack(">f", struct.pack(">I", word))[0]


def random_word(rng):
    biased = rng.choice([0, 255, rng.randrange(256), rng.randrange(100, 156)])
    return (rng.randrange(2) << 31) | (biased << 23) | rng.getrandbits(23)


class Vector:
    def __init__(self):
        self.origin = [0, 0, 0]
        self.inverse = [0x3F800000] * 3
        self.t_min = 0
        self.t_max = 0x7F7FFFFF
        self.parent = [0, 0, 0]
        self.exponent = [127, 127, 127]
        self.planes = [[0, 0, 0, 255, 255, 255] for _ in range(4)]
        self.pointers = [0, 0, 0, 0]
        self.valid = 0xF
        self.leaf = 0
        self.tag = 0

    def ray(self):
        word = 0
        for axis in range(3):
            word |= self.origin[axis] << (32 * axis)
            word |= self.inverse[axis] << (96 + 32 * axis)
        return word | (self.t_min << 192) | (self.t_max << 224)

    def node(self, rng):
        word = 0
        for axis in range(3):
            word |= self.parent[axis] << (32 * axis)
            word |= self.exponent[axis] << (96 + 8 * axis)
        for child in range(4):
            for k in range(6):
                word |= self.planes[child][k] << (120 + 48 * child + 8 * k)
            word |= self.pointers[child] << (312 + 26 * child)
        word |= self.valid << 416
        word |= self.leaf << 420
        return word | (rng.getrandbits(88) << 424)


def random_pointers(vector, rng):
    vector.pointers = [rng.getrandbits(26) for _ in range(4)]
    vector.leaf = rng.getrandbits(4)
    vector.tag = rng.getrandbits(16)


def scene(rng, reach):
    """A ray aimed at or near one child of a node, with abs(o') up to reach."""
    vector = Vector()
    random_pointers(vector, rng)
    vector.valid = rng.choice([0xF, 0xF, 0xF, rng.getrandbits(4)])
    shifts = [rng.choice([0, rng.randint(-20, 20), rng.randint(-120, 120)]) for _ in range(3)]
    vector.exponent = [127 + s for s in shifts]
    for child in range(4):
        lows = [rng.randrange(200) for _ in range(3)]
        highs = [min(255, low + rng.randrange(56)) for low in lows]
        if rng.random() < 0.05:
            highs[rng.randrange(3)] = max(0, lows[0] - 1)
        vector.planes[child] = lows + highs
    target_child = rng.randrange(4)
    t_hit = 1.0
    direction = []
    for axis in range(3):
        scale = 2.0 ** shifts[axis]
        parent = rng.uniform(-1000.0, 1000.0) * scale
        vector.parent[axis] = fp32(parent)
        parent = value32(vector.parent[axis])
        offset = rng.choice([rng.uniform(-reach, reach + 255), rng.uniform(-20, 280)])
        if rng.random() < 0.1:
            offset = float(rng.choice(vector.planes[target_child]))
        vector.origin[axis] = fp32(parent + offset * scale)
        low = vector.planes[target_child][axis]
        high = vector.planes[target_child][3 + axis]
        aim = rng.uniform(low - 1.5, high + 1.5)
        if rng.random() < 0.2:
            aim = float(rng.choice([low, high])) + rng.choice([0.0, 1e-4, -1e-4, 0.5, -0.5])
        direction.append((aim - offset) * scale)
    for axis in range(3):
        step = direction[axis] / t_hit
        if step == 0 or rng.random() < 0.03:
            vector.inverse[axis] = ((rng.randrange(2)) << 31) | (191 << 23)
        else:
            vector.inverse[axis] = fp32(1.0 / step)
    choice = rng.random()
    if choice < 0.4:
        vector.t_min, vector.t_max = 0, 0x7F7FFFFF
    elif choice < 0.7:
        vector.t_min = fp32(rng.uniform(0.0, 1.0))
        vector.t_max = fp32(value32(vector.t_min) * rng.uniform(1.0, 3.0))
    elif choice < 0.85:
        vector.t_min = fp32(rng.uniform(0.9, 1.0))
        vector.t_max = vector.t_min
    else:
        vector.t_min = fp32(rng.uniform(0.99, 1.01))
        vector.t_max = fp32(value32(vector.t_min) * (1 + rng.uniform(0.0, 1e-4)))
    return vector


def sparse_word(rng, exponent):
    fraction = 0
    for _ in range(rng.randrange(3)):
        fraction |= 1 << rng.randrange(23)
    biased = max(0, min(255, exponent + 127))
    return (rng.randrange(2) << 31) | (biased << 23) | fraction


def sparse(rng):
    """Few significant bits, so that sums and products land on or near the grid."""
    vector = Vector()
    random_pointers(vector, rng)
    vector.valid = rng.getrandbits(4)
    shift = rng.choice([0, rng.randint(-8, 8)])
    for axis in range(3):
        base = rng.randint(-6, 10) + shift
        vector.parent[axis] = sparse_word(rng, base)
        vector.origin[axis] = sparse_word(rng, base + rng.randint(-30, 30))
        vector.inverse[axis] = sparse_word(rng, rng.randint(-6, 6) - shift)
        vector.exponent[axis] = 127 + shift + rng.choice([0, 0, rng.randint(-3, 3)])
    for child in range(4):
        vector.planes[child] = [rng.choice([0, 1, 2, 3, 128, 255, rng.randrange(256)])
                                for _ in range(6)]
    vector.t_min = rng.choice([0, sparse_word(rng, rng.randint(-30, 8)) & 0x7FFFFFFF])
    vector.t_max = rng.choice([0x7F7FFFFF, sparse_word(rng, rng.randint(-4, 12)) & 0x7FFFFFFF])
    return vector


def random_bits(rng):
    vector = Vector()
    random_pointers(vector, rng)
    vector.valid = rng.getrandbits(4)
    vector.origin = [random_word(rng) for _ in range(3)]
    vector.inverse = [random_word(rng) for _ in range(3)]
    vector.parent = [random_word(rng) for _ in range(3)]
    vector.exponent = [rng.choice([0, 255, rng.randrange(256)]) for _ in range(3)]
    vector.planes = [[rng.randrange(256) for _ in range(6)] for _ in range(4)]
    vector.t_min = random_word(rng)
    vector.t_max = random_word(rng)
    return vector


def directed(rng):
    """Hand-picked corners of the arithmetic."""
    vectors = []

    def add(**changes):
        vector = Vector()
        random_pointers(vector, rng)
        for key, value in changes.items():
            setattr(vector, key, value)
        vectors.append(vector)

    one = 0x3F800000
    minus_one = 0xBF800000
    unit_planes = [[0, 0, 0, 1, 1, 1], [1, 1, 1, 2, 2, 2], [0, 0, 0, 255, 255, 255], [3, 4, 5, 3, 4, 5]]

    # Signs of d', d' = 0 from zero and subnormal inverses
    for inverse in ([one] * 3, [minus_one] * 3, [one, minus_one, one], [0, one, one],
                    [0x80000000, minus_one, one], [0x00000001, one, one], [0x807FFFFF, one, one]):
        add(origin=[fp32(-0.5)] * 3, inverse=inverse, planes=unit_planes)
        add(origin=[fp32(0.5)] * 3, inverse=inverse, planes=unit_planes)

    # Equal origins give o' = 0
    for parent in (0, fp32(3.0), fp32(-7.25), fp32(1e-30)):
        add(origin=[parent] * 3, parent=[parent] * 3, inverse=[one, minus_one, fp32(3.0)],
            planes=unit_planes)

    # Large abs(o'), in range and beyond 2^13
    for offset in (8191.0, 8192.0, -8192.0, 8447.0, 16384.0, -70000.0, 2.0 ** 40):
        add(origin=[fp32(offset), fp32(0.5), fp32(0.5)], inverse=[fp32(-1.0 / offset), one, one],
            planes=unit_planes, t_min=0, t_max=fp32(2.0))

    # Exact ties between children and between axes
    add(origin=[fp32(-1.0)] * 3, inverse=[one] * 3,
        planes=[[0, 0, 0, 4, 4, 4], [0, 0, 0, 4, 4, 4], [0, 0, 0, 8, 8, 8], [1, 1, 1, 2, 2, 2]])

    # t_min = t_max, on the entry, inside, on the exit
    for t in (0.5, 1.0, 1.5, 2.0, 0.0):
        add(origin=[fp32(-1.0)] * 3, inverse=[one] * 3, t_min=fp32(t), t_max=fp32(t),
            planes=unit_planes)
    add(origin=[fp32(-1.0)] * 3, inverse=[one] * 3, t_min=fp32(1.0 + 2 ** -20),
        t_max=fp32(1.0 + 2 ** -20), planes=unit_planes)

    # Subnormal and zero fields
    add(origin=[0x00400000, 0x80000001, 0], parent=[0x807FFFFF, 0, 0x00000001],
        t_min=0x00000001, t_max=0x007FFFFF, planes=unit_planes)

    # Invalid children
    add(origin=[fp32(-0.5)] * 3, valid=0x0, planes=unit_planes)
    add(origin=[fp32(-0.5)] * 3, valid=0x5, planes=unit_planes)

    # Node exponents 0 and 255, FP32 exponent fields 0 and 255
    for exponent in ([0, 0, 0], [255, 255, 255], [0, 127, 255]):
        add(origin=[fp32(-0.5)] * 3, exponent=exponent, planes=unit_planes)
        add(origin=[0x7F800000, 0xFF800000, 0x7FC00000], parent=[0xFF7FFFFF, 0x7F800001, 0],
            inverse=[0x7F800000, 0xFF800000, 0x00800000], exponent=exponent, planes=unit_planes)
    add(t_min=0x7F800000, t_max=0x7FFFFFFF, planes=unit_planes)

    # Distances clamped at both ends of the FP32 range
    add(origin=[fp32(-1.0)] * 3, inverse=[fp32(2.0 ** 100)] * 3, exponent=[255] * 3,
        planes=unit_planes)
    add(origin=[fp32(-1.0)] * 3, inverse=[fp32(2.0 ** -100)] * 3, exponent=[0] * 3,
        planes=unit_planes)

    # Alignment of a single bit around the sticky position
    for distance in range(22, 30):
        for parent in (fp32(2.0 ** -distance), fp32(-(2.0 ** -distance)),
                       fp32(3 * 2.0 ** -distance)):
            add(origin=[one, fp32(-1.0), fp32(1.5)], parent=[parent] * 3, inverse=[one] * 3,
                planes=unit_planes)

    # A negative zero exit decides the hit against a zero entry
    add(origin=[fp32(1.0), fp32(0.5), fp32(0.5)], inverse=[minus_one, one, one], t_min=0,
        planes=[[1, 0, 0, 2, 1, 1]] * 4)

    # Product with the carry and only the guard bit below the kept bits
    add(origin=[fp32(-0.9921875), fp32(0.5), fp32(0.5)], inverse=[fp32(1.5), fp32(2.0), fp32(2.0)],
        planes=[[255, 0, 0, 255, 255, 255]] * 4, t_min=fp32(383.9921875))
    add(origin=[fp32(-0.9921875), fp32(0.5), fp32(0.5)], inverse=[fp32(1.5), fp32(2.0), fp32(2.0)],
        planes=[[255, 0, 0, 255, 255, 255]] * 4, t_min=fp32(383.984375))

    # Entries at both ends of the FP32 normal range, with o' = 0 and entry = d'
    for power in (-128, -127, -126, -125, 126, 127, 128, 129):
        shift = max(-100, min(100, power))
        inverse = fp32(2.0 ** (power - shift))
        for scale in (1.0, 1.5):
            add(origin=[fp32(3.0)] * 3, parent=[fp32(3.0)] * 3, exponent=[127 + shift] * 3,
                inverse=[fp32(value32(inverse) * scale)] * 3,
                planes=[[1, 1, 1, 2, 2, 2]] * 4, t_min=0)
    for t_min in (0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x7F7FFFFF, 0x7F000001):
        add(t_min=t_min, t_max=0x7F7FFFFF, origin=[fp32(3.0)] * 3, parent=[fp32(3.0)] * 3,
            inverse=[fp32(2.0 ** -126)] * 3, exponent=[107] * 3, planes=unit_planes)

    # Grazing a plane with the clamped inverse 2^64
    add(origin=[fp32(1.0), fp32(-0.5), fp32(0.5)], inverse=[0x5F800000, one, 0xDF800000],
        planes=unit_planes)
    return vectors


def generate(count, seed):
    rng = random.Random(seed)
    vectors = directed(rng)
    while len(vectors) < count:
        kind = rng.random()
        if kind < 0.45:
            vectors.append(scene(rng, 300.0))
        elif kind < 0.65:
            vectors.append(scene(rng, 8192.0))
        elif kind < 0.75:
            vectors.append(scene(rng, 2.0 ** 20))
        elif kind < 0.9:
            vectors.append(sparse(rng))
        else:
            vectors.append(random_bits(rng))
    return vectors, rng


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    vectors, rng = generate(arguments.count, arguments.seed)
    counters = {"exact_hits": 0, "bound_checked": 0, "unbounded_hits": 0,
                "unbounded_beyond_step": 0, "hits": 0}
    failures = 0
    with open(arguments.out, "w") as out:
        for index, vector in enumerate(vectors):
            ray = vector.ray()
            node = vector.node(rng)
            result = box_test(ray, node)
            errors = check_claims(result, counters)
            for error in errors:
                print(f"vector {index}: {error}")
            failures += len(errors)
            hit = 0
            distance = 0
            pointers = 0
            for child in range(4):
                slab = result["children"][child]["slab"]
                if slab and (vector.valid >> child) & 1:
                    hit |= 1 << child
                distance |= result["children"][child]["distance"] << (31 * child)
                pointers |= vector.pointers[child] << (26 * child)
            counters["hits"] += bin(hit).count("1")
            out.write(f"{ray:064x} {node:0128x} {vector.tag:04x} {hit:x} {vector.leaf:x} "
                      f"{pointers:026x} {distance:031x}\n")

    print(f"golden: {len(vectors)} vectors, {counters['hits']} child hits, "
          f"{counters['exact_hits']} exact hits kept, "
          f"{counters['bound_checked']} hits checked against the one-step bound (K = {K_BOUND}), "
          f"{counters['unbounded_hits']} hits with abs(o') > 2^{K_BOUND} "
          f"({counters['unbounded_beyond_step']} of them beyond one step)")
    if failures:
        print(f"golden: FAIL, {failures} claim violations")
        return 1
    print("golden: claims hold on every vector")
    return 0


if __name__ == "__main__":
    sys.exit(main())
