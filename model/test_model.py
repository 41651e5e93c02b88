#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-tests of the reference model on hand-made nodes
# ============================================================================

import os
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from box_test import (box_test, decode_node, decode_ray, fp32_bits_down,  # noqa: E402
                      fp32_value, rd, ru, transform)
from node_format import pack_node, pack_ray  # noqa: E402
from rnc_model import Stack, check_case, completion_record, leaf_record, walk  # noqa: E402

BIG   = float(1 << 64)
UNIT  = (0.0, 0.0, 0.0)
STEP1 = (127, 127, 127)


def box(low, high, pointer, leaf=False, valid=True):
    return {"low": low, "high": high, "pointer": pointer, "leaf": leaf, "valid": valid}


def x_ray(y=3.5, z=3.5, x=0.0, t_min=0.0, t_max=1000.0, sign=1.0):
    return pack_ray((x, y, z), (sign, BIG, BIG), t_min, t_max)


def leaf(slot, pointer, value):
    return leaf_record(slot, pointer, fp32_bits_down(Fraction(value)))


# ----------------------------------------------------------------------------
# Rounding and FP32
# ----------------------------------------------------------------------------
def test_directed_rounding():
    third = Fraction(1, 3)
    assert rd(third, 4) == Fraction(5, 16)
    assert ru(third, 4) == Fraction(11, 32)
    assert rd(-third, 4) == Fraction(-11, 32)
    assert ru(-third, 4) == Fraction(-5, 16)
    assert rd(Fraction(255), 4) == 240
    assert ru(Fraction(255), 4) == 256
    assert rd(0, 16) == 0 and ru(0, 16) == 0
    assert ru(Fraction(17, 1 << 300), 4) == Fraction(18, 1 << 300)


def test_fp32_reporting():
    assert fp32_bits_down(Fraction(2)) == 0x40000000
    assert fp32_bits_down(Fraction(1 << 128)) == 0x7F7FFFFF
    assert fp32_bits_down(Fraction(1, 1 << 127)) == 0
    assert fp32_bits_down(Fraction(1, 1 << 126)) == 0x00800000
    assert fp32_value(0x00000001) == 0
    assert fp32_value(0x807FFFFF) == 0
    assert fp32_value(0x7F800000) == Fraction(1 << 128)
    assert fp32_bits_down(Fraction(-3)) == 0x40400000


def test_transform_rounds_outward():
    ray = decode_ray(pack_ray((1.0 + 2.0 ** -23, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 1.0))
    node = decode_node(pack_node((-(2.0 ** 20), 0.0, 0.0), (127, 130, 127), []))
    frame = transform(ray, node)
    assert frame.origin_down[0] == 2 ** 20 + 1
    assert frame.origin_up[0] == 2 ** 20 + 1 + Fraction(1, 8)
    assert frame.inverse[1] == 8


# ----------------------------------------------------------------------------
# Box test
# ----------------------------------------------------------------------------
def test_single_leaf():
    line = pack_node(UNIT, STEP1, [box((2, 2, 2), (4, 4, 4), 0x123, leaf=True)])
    memory = {0x40: line}
    result = walk(memory, 7, x_ray(), 0x40)
    assert result.records == [leaf(7, 0x123, 2), completion_record(7, False)]
    assert result.records[0] == (1 << 63) | (7 << 55) | (0x123 << 29) | 0x10000000
    assert result.node_tests == 1


def test_sort_and_ties():
    children = [box((10, 0, 0), (11, 9, 9), 0xA0, leaf=True),
                box((5, 0, 0), (6, 9, 9), 0xA1, leaf=True),
                box((7, 0, 0), (8, 9, 9), 0xA2, leaf=True),
                box((5, 0, 0), (9, 9, 9), 0xA3, leaf=True)]
    memory = {1: pack_node(UNIT, STEP1, children)}
    records = walk(memory, 0, x_ray(), 1).records
    assert records == [leaf(0, 0xA1, 5), leaf(0, 0xA3, 5), leaf(0, 0xA2, 7),
                       leaf(0, 0xA0, 10), completion_record(0, False)]


def test_invalid_and_miss():
    children = [box((2, 2, 2), (4, 4, 4), 0xB0, leaf=True, valid=False),
                box((2, 5, 2), (4, 6, 4), 0xB1, leaf=True)]
    memory = {2: pack_node(UNIT, STEP1, children)}
    results = box_test(x_ray(), memory[2])
    assert not results[0].hit and not results[1].hit
    assert walk(memory, 3, x_ray(), 2).records == [completion_record(3, False)]


def test_negative_direction():
    children = [box((2, 2, 2), (4, 4, 4), 0xC0, leaf=True),
                box((6, 2, 2), (8, 4, 4), 0xC1, leaf=True)]
    memory = {3: pack_node(UNIT, STEP1, children)}
    records = walk(memory, 1, x_ray(x=10.0, sign=-1.0), 3).records
    assert records == [leaf(1, 0xC1, 2), leaf(1, 0xC0, 6), completion_record(1, False)]


def test_t_min_equals_t_max():
    children = [box((2, 2, 2), (4, 4, 4), 0xD0, leaf=True),
                box((5, 2, 2), (6, 4, 4), 0xD1, leaf=True)]
    memory = {4: pack_node(UNIT, STEP1, children)}
    records = walk(memory, 2, x_ray(t_min=4.0, t_max=4.0), 4).records
    assert records == [leaf(2, 0xD0, 4), completion_record(2, False)]


def test_origin_inside_box():
    memory = {5: pack_node(UNIT, STEP1, [box((2, 2, 2), (4, 4, 4), 0xE0, leaf=True)])}
    records = walk(memory, 2, x_ray(x=3.0, t_min=0.5), 5).records
    assert records == [leaf(2, 0xE0, 0.5), completion_record(2, False)]


# ----------------------------------------------------------------------------
# Traversal and stack
# ----------------------------------------------------------------------------
def test_traversal_order():
    root = pack_node(UNIT, STEP1, [box((20, 0, 0), (30, 9, 9), 0x11),
                                   box((1, 0, 0), (10, 9, 9), 0x12),
                                   box((12, 0, 0), (14, 9, 9), 0xF0, leaf=True)])
    far = pack_node(UNIT, STEP1, [box((25, 0, 0), (26, 9, 9), 0xF1, leaf=True)])
    near = pack_node(UNIT, STEP1, [box((3, 0, 0), (4, 9, 9), 0xF2, leaf=True)])
    memory = {0x10: root, 0x11: far, 0x12: near}
    result = walk(memory, 9, x_ray(), 0x10)
    assert result.records == [leaf(9, 0xF0, 12), leaf(9, 0xF2, 3), leaf(9, 0xF1, 25),
                              completion_record(9, False)]
    assert result.node_tests == 3


def test_pop_tie_lowest_level():
    stack = Stack()
    stack.push([(1, 50, 0xA), (2, 40, 0xB), (3, 40, 0xC)])
    assert [entry.pointer for entry in stack.levels[:3]] == [0xA, 0xB, 0xC]
    assert stack.pop()[1].pointer == 0xB
    assert stack.pop()[1].pointer == 0xC
    assert stack.pop()[1].pointer == 0xA
    assert stack.pop() == (None, None)


def test_overflow_drops_farthest():
    stack = Stack()
    stack.push([(1, 10, 1), (2, 90, 2), (3, 30, 3)])
    stack.push([(1, 40, 4), (2, 50, 5), (3, 60, 6)])
    assert not stack.push([(2, 70, 7), (3, 80, 8)])
    trace = []
    assert stack.push([(1, 20, 9), (2, 75, 10), (3, 95, 11)], trace)
    drops = [event for event in trace if event[0] == "drop"]
    assert [(kind, position) for _, kind, position, _, _ in drops] == \
        [("new", 3), ("stored", 1), ("stored", 7)]
    assert stack.levels[1].pointer == 9 and stack.levels[7].pointer == 10


def test_overflow_ties():
    stack = Stack()
    stack.push([(1, 50, 1), (2, 50, 2), (3, 50, 3)])
    stack.push([(1, 50, 4), (2, 50, 5), (3, 10, 6)])
    stack.push([(1, 50, 7), (2, 10, 8)])
    trace = []
    stack.push([(1, 50, 9), (2, 50, 10), (3, 5, 11)], trace)
    drops = [(kind, position) for _, kind, position, _, _ in
             (event for event in trace if event[0] == "drop")]
    assert drops == [("new", 2), ("new", 1), ("stored", 6)]
    assert stack.levels[6].pointer == 11

    stack = Stack()
    stack.push([(1, 20, 1), (2, 20, 2), (3, 20, 3)])
    stack.push([(1, 20, 4), (2, 20, 5), (3, 20, 6)])
    stack.push([(1, 20, 7), (2, 20, 8)])
    trace = []
    stack.push([(3, 10, 9)], trace)
    assert [event[2] for event in trace if event[0] == "drop"] == [7]
    assert stack.levels[7].pointer == 9


def test_specification_example():
    # keys 10 to 70 on levels 0 to 6, then child 1 at 65 and child 3 at 25
    for key_child_1, dropped in ((65, ("stored", 6)), (70, ("new", 1))):
        stack = Stack()
        stack.push([(1, 10, 0), (2, 20, 1), (3, 30, 2)])
        stack.push([(1, 40, 3), (2, 50, 4), (3, 60, 5)])
        stack.push([(1, 70, 6)])
        trace = []
        assert stack.push([(1, key_child_1, 7), (3, 25, 8)], trace)
        drops = [(event[1], event[2]) for event in trace if event[0] == "drop"]
        assert drops == [dropped]
        if dropped[0] == "stored":
            assert stack.levels[6].pointer == 7 and stack.levels[7].pointer == 8
        else:
            assert stack.levels[6].pointer == 6 and stack.levels[7].pointer == 8


def test_cases_agree_with_model():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name for name in os.listdir(cases) if os.path.isdir(os.path.join(cases, name)))
    assert names, "no case in tests/cases"
    for name in names:
        same, _ = check_case(os.path.join(cases, name))
        assert same, "tests/cases/%s/expected.hex differs from the model" % name


def test_restart_flag_in_walk():
    # a comb of nested nodes, each with four internal children, overflows at depth three
    memory = {}
    children = []
    for level in range(3):
        address = 0x100 + 4 * level
        lows = [1 + level, 100 + 10 * level, 101 + 10 * level, 102 + 10 * level]
        children = [box((lows[c], 0, 0), (lows[c], 9, 9), address + 4 + c) for c in range(4)]
        memory[address] = pack_node(UNIT, STEP1, children)
    last = pack_node(UNIT, STEP1, [box((4, 0, 0), (4, 9, 9), 0xFFF, leaf=True)])
    for address in range(0x105, 0x110):
        memory.setdefault(address, last)
    result = walk(memory, 4, x_ray(), 0x100, keep_trace=True)
    drops = [event for event in result.trace if event[0] == "drop"]
    assert result.restart and len(drops) == 1
    assert drops[0][1] == "new" and drops[0][3] == fp32_bits_down(Fraction(122)) >> 8
    assert result.records[-1] == completion_record(4, True)
    assert len(result.records) == 10


TESTS = [test_directed_rounding, test_fp32_reporting, test_transform_rounds_outward,
         test_single_leaf, test_sort_and_ties, test_invalid_and_miss, test_negative_direction,
         test_t_min_equals_t_max, test_origin_inside_box, test_traversal_order,
         test_pop_tie_lowest_level, test_overflow_drops_farthest, test_overflow_ties,
         test_specification_example, test_restart_flag_in_walk, test_cases_agree_with_model]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print("PASS %s" % test.__name__)
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
