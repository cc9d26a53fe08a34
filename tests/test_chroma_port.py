# ============================================================================
# test_chroma_port.py : single-port chroma bank against the latency rule
# ============================================================================

import functools
import itertools
import random

LANES = 4


# ============================================================================
# Issue cycles of one chroma row
# ============================================================================

def row_cycles(patterns):
    """Chroma word of each issue cycle, or None for a cycle without chroma.

    Each window pattern is the set of positions 0 to 3 at which a string or
    unmatched pixel starts. A window takes one issue cycle for each start,
    and at least one, and a tail at position 0 shares the cycle of the
    first start. Chroma samples sit at positions 0 and 2 of a window, and
    two windows make one chroma word.
    """
    words = []
    for window, starts in enumerate(patterns):
        cuts = sorted(starts)
        if 0 not in starts:
            cuts = cuts[1:]
        bounds = [0] + [cut for cut in cuts if cut > 0] + [LANES]
        for first, last in zip(bounds, bounds[1:]):
            chroma = any(position % 2 == 0 for position in range(first, last))
            words.append(window // 2 if chroma else None)
    return words


def shared_allowance(words, deadlines):
    """One cycle where an issue cycle due one cycle away writes another word."""
    allowance = []
    for number, word in enumerate(words):
        neighbours = [other for other in range(len(words))
                      if abs(deadlines[other] - deadlines[number]) == 1]
        shared = word is not None and any(words[other] is not None and words[other] != word
                                          for other in neighbours)
        allowance.append(1 if shared else 0)
    return allowance


# ============================================================================
# Port search
# ============================================================================

def port_meets(words, deadlines, allowance):
    """True when one write a cycle can meet every Cb and Cr deadline.

    Both words of an issue cycle are ready one cycle before its deadline. A
    write of a word and component carries the bytes of every issue cycle
    that is ready by then.
    """
    demands = [(number, component) for number, word in enumerate(words) if word is not None
               for component in (0, 1)]
    ready = {demand: deadlines[demand[0]] - 1 for demand in demands}
    latest = {demand: deadlines[demand[0]] + allowance[demand[0]] for demand in demands}
    end = max(latest.values(), default=0)

    @functools.lru_cache(maxsize=None)
    def search(cycle, pending):
        pending = set(pending) | {demand for demand in demands if ready[demand] == cycle}
        if any(latest[demand] < cycle for demand in pending):
            return False
        if cycle > end:
            return not pending
        writes = {(words[number], component) for number, component in pending}
        if not writes:
            return search(cycle + 1, frozenset(pending))
        for word, component in writes:
            left = frozenset(demand for demand in pending
                             if (words[demand[0]], demand[1]) != (word, component))
            if search(cycle + 1, left):
                return True
        return False

    start = min(ready.values(), default=0)
    return search(start, frozenset())


def earliest_deadline_port(words, deadlines, allowance):
    """The port of section 7.6: each cycle, the waiting write due first."""
    demands = [(number, component) for number, word in enumerate(words) if word is not None
               for component in (0, 1)]
    if not demands:
        return True
    ready = {demand: deadlines[demand[0]] - 1 for demand in demands}
    latest = {demand: deadlines[demand[0]] + allowance[demand[0]] for demand in demands}
    pending = set()
    for cycle in range(min(ready.values()), max(latest.values()) + 2):
        pending |= {demand for demand in demands if ready[demand] == cycle}
        if any(latest[demand] < cycle for demand in pending):
            return False
        if pending:
            first = min(pending, key=lambda demand: (latest[demand], demand[1], demand[0]))
            write = (words[first[0]], first[1])
            pending = {demand for demand in pending if (words[demand[0]], demand[1]) != write}
    return not pending


# ============================================================================
# Tests
# ============================================================================

PATTERNS = [frozenset(starts) for size in range(5)
            for starts in itertools.combinations(range(LANES), size)]


def test_rule_met_on_every_short_row():
    # Every start pattern of two chroma words (four windows) at the full rate
    for patterns in itertools.product(PATTERNS, repeat=4):
        words = row_cycles(patterns)
        deadlines = list(range(len(words)))
        allowance = shared_allowance(words, deadlines)
        assert port_meets(words, deadlines, allowance), patterns
        assert earliest_deadline_port(words, deadlines, allowance), patterns


def test_rule_met_on_random_rows():
    rng = random.Random(7)
    for _ in range(400):
        patterns = [rng.choice(PATTERNS) for _ in range(rng.choice([2, 4, 8, 16]))]
        words = row_cycles(patterns)
        deadlines = []
        due = 0
        for number in range(len(words)):
            due += 1 + (rng.choice([0, 0, 0, 1, 2]) if number else 0)
            deadlines.append(due)
        allowance = shared_allowance(words, deadlines)
        assert port_meets(words, deadlines, allowance), (patterns, deadlines)
        assert earliest_deadline_port(words, deadlines, allowance), (patterns, deadlines)


def test_port_misses_without_allowance():
    # Two windows of one word and two of the next, at the full rate
    words = row_cycles([frozenset({0})] * 4)
    deadlines = list(range(len(words)))
    assert not port_meets(words, deadlines, [0] * len(words))


def test_port_misses_with_next_neighbour_only():
    # An allowance only for a cycle followed by a shared one is too tight
    words = [0, 0, 1, None, 1]
    deadlines = list(range(len(words)))
    allowance = [1 if number + 1 < len(words) and words[number + 1] is not None and word is not None
                 else 0 for number, word in enumerate(words)]
    assert not port_meets(words, deadlines, allowance)
