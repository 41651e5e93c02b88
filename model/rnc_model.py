#!/usr/bin/env python3
# ============================================================================
# rnc_model.py : transaction-level reference model of the traversal
# ============================================================================

import os
import sys
from typing import NamedTuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from box_test import box_test, record_distance, stack_key  # noqa: E402

STACK_LEVELS = 8
LINE_MASK    = (1 << 26) - 1
MAX_TESTS    = 1 << 16


# ----------------------------------------------------------------------------
# Result records
# ----------------------------------------------------------------------------
def leaf_record(slot, pointer, distance):
    return (1 << 63) | (slot << 55) | (pointer << 29) | record_distance(distance)


def completion_record(slot, restart):
    return (slot << 55) | (int(restart) << 54)


def describe_record(record):
    slot = (record >> 55) & 0xFF
    if record >> 63:
        pointer = (record >> 29) & LINE_MASK
        distance = (record & ((1 << 29) - 1)) << 2
        return "slot %3d leaf 0x%07x t 0x%08x" % (slot, pointer, distance)
    return "slot %3d done restart %d" % (slot, (record >> 54) & 1)


# ----------------------------------------------------------------------------
# Stack of one ray
# ----------------------------------------------------------------------------
class Entry(NamedTuple):
    key: int
    pointer: int
    order: int       # push sequence number, for traces only


class Stack:
    def __init__(self):
        self.levels = [None] * STACK_LEVELS
        self.pushes = 0

    def valid_count(self):
        return sum(entry is not None for entry in self.levels)

    def pop(self):
        best = None
        for level, entry in enumerate(self.levels):
            if entry is None:
                continue
            if best is None or entry.key < self.levels[best].key:
                best = level
        if best is None:
            return None, None
        entry = self.levels[best]
        self.levels[best] = None
        return best, entry

    def push(self, children, trace=None):
        """children: list of (child index, key, pointer). Returns True on overflow."""
        stored = self.valid_count()
        excess = stored + len(children) - STACK_LEVELS
        survivors = sorted(children)
        overflow = excess > 0
        if overflow:
            # Drop order: largest key, then new before stored, then the higher
            # child index or the higher level.
            candidates = []
            for level, entry in enumerate(self.levels):
                if entry is not None:
                    candidates.append((entry.key, 0, level, "stored"))
            for index, key, _ in children:
                candidates.append((key, 1, index, "new"))
            candidates.sort(reverse=True)
            for key, _, position, kind in candidates[:excess]:
                if kind == "stored":
                    if trace is not None:
                        trace.append(("drop", "stored", position,
                                      self.levels[position].key,
                                      self.levels[position].order))
                    self.levels[position] = None
                else:
                    if trace is not None:
                        trace.append(("drop", "new", position, key, None))
                    survivors = [child for child in survivors if child[0] != position]

        free = [level for level, entry in enumerate(self.levels) if entry is None]
        for (index, key, pointer), level in zip(survivors, free):
            self.levels[level] = Entry(key, pointer, self.pushes)
            self.pushes += 1
            if trace is not None:
                trace.append(("push", level, pointer, key, index))
        return overflow


# ----------------------------------------------------------------------------
# Walk of one ray
# ----------------------------------------------------------------------------
class Walk(NamedTuple):
    records: list
    node_tests: int
    restart: bool
    visited: list    # line addresses in test order
    trace: list


def walk(memory, slot, ray, root, keep_trace=False):
    trace = [] if keep_trace else None
    records = []
    stack = Stack()
    restart = False
    node = root
    tests = 0
    visited = []

    while True:
        if node not in memory:
            raise KeyError("slot %d reaches line 0x%07x, which the image lacks" % (slot, node))
        tests += 1
        visited.append(node)
        if tests > MAX_TESTS:
            raise RuntimeError("slot %d: walk does not end (cycle in the tree?)" % slot)
        results = box_test(ray, memory[node])
        hits = [c for c in range(4) if results[c].hit]
        hits.sort(key=lambda c: (results[c].distance, c))
        if trace is not None:
            trace.append(("test", node, tuple((c, results[c].distance, results[c].leaf)
                                              for c in hits)))

        # leaf records in distance order
        for c in hits:
            if results[c].leaf:
                records.append(leaf_record(slot, results[c].pointer, results[c].distance))

        # nearest internal child, the rest to the stack
        internal = [c for c in hits if not results[c].leaf]
        if internal:
            node = results[internal[0]].pointer
            pushes = [(c, stack_key(results[c].distance), results[c].pointer)
                      for c in internal[1:]]
            if pushes and stack.push(pushes, trace):
                restart = True
            continue

        # pop or finish
        level, entry = stack.pop()
        if entry is None:
            records.append(completion_record(slot, restart))
            if trace is not None:
                trace.append(("done", restart))
            return Walk(records, tests, restart, visited, trace)
        if trace is not None:
            trace.append(("pop", level, entry.pointer, entry.key, entry.order))
        node = entry.pointer


def run(memory, launches):
    """launches: list of (slot, ray word, root). Returns one Walk per launch."""
    return [walk(memory, slot, ray, root) for slot, ray, root in launches]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def _hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(directory):
    counts = _hex_words(os.path.join(directory, "counts.hex"))
    addresses = _hex_words(os.path.join(directory, "node_addr.hex"))
    lines = _hex_words(os.path.join(directory, "node_data.hex"))
    rays = _hex_words(os.path.join(directory, "rays.hex"))
    expected = _hex_words(os.path.join(directory, "expected.hex"))
    memory = dict(zip(addresses, lines))
    launches = []
    for word in rays:
        ray = word & ((1 << 256) - 1)
        root = (word >> 256) & LINE_MASK
        slot = (word >> 282) & 0xFF
        launches.append((slot, ray, root))
    if counts != [len(addresses), len(launches), len(expected)] or len(lines) != len(addresses):
        raise ValueError("%s: counts.hex disagrees with the files" % directory)
    return memory, launches, expected


def check_case(directory):
    memory, launches, expected = read_case(directory)
    records = [record for result in run(memory, launches) for record in result.records]
    return records == expected, len(records)


def show_case(directory):
    memory, launches, _ = read_case(directory)
    for index, (result, (slot, _, root)) in enumerate(zip(run(memory, launches), launches)):
        print("launch %d slot %d root 0x%07x: %d node tests, lines %s"
              % (index, slot, root, result.node_tests,
                 " ".join("%x" % node for node in result.visited)))
        for record in result.records:
            print("  %016x  %s" % (record, describe_record(record)))


def main(arguments):
    if not arguments or arguments[0] in ("-h", "--help"):
        print("usage: rnc_model.py [--show] CASE_DIRECTORY...")
        print("Compares each case's expected.hex with the model, or with --show prints the walks.")
        return 2
    if arguments[0] == "--show":
        for directory in arguments[1:]:
            show_case(directory)
        return 0
    failed = 0
    for directory in arguments:
        same, count = check_case(directory)
        print("%-40s %6d records  %s" % (directory, count, "match" if same else "DIFFER"))
        failed += not same
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
