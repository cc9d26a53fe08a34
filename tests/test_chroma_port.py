# ============================================================================
# test_chroma_port.py : single-port chroma bank against the latency rule
# ============================================================================

import functools
import itertools
import random

import pytest

LANE_COUNTS = (2, 4, 8)
CHROMA_WORD_POSITIONS = 8


# ============================================================================
# Issue cycles of one chroma row
# ============================================================================

def row_cycles(patterns, lanes):
    """Chroma word of each issue cycle, or None for a cycle without chroma.

    Each window pattern is the set of positions 0 to lanes - 1 at which a
    string or unmatched pixel starts. A window takes one issue cycle for
    each start, and at least one, and a tail at position 0 shares the cycle
    of the first start. Chroma samples sit at the even positions of a
    window, and a chroma word spans 8 positions.
    """
    words = []
    for window, starts in enumerate(patterns):
        cuts = sorted(starts)
        if 0 not in starts:
            cuts = cuts[1:]
        bounds = [0] + [cut for cut in cuts if cut > 0] + [lanes]
        for first, last in zip(bounds, bounds[1:]):
            chroma = any(position % 2 == 0 for position in range(first, last))
            words.append(window * lanes // CHROMA_WORD_POSITIONS if chroma else None)
    return words


def paced(words, lanes, due, number):
    """Deadline of an issue cycle after the chroma pacing at eight lanes.

    A window of eight lanes writes a whole chroma word, so an issue cycle
    that writes another word than the cycle before it is due two cycles
    after it.
    """
    if (lanes == CHROMA_WORD_POSITIONS and number > 0 and words[number] is not None
            and words[number - 1] is not None and words[number] != words[number - 1]):
        return max(due, 2)
    return due


def full_rate(words, lanes):
    deadlines = []
    for number in range(len(words)):
        step = paced(words, lanes, 1, number)
        deadlines.append(deadlines[-1] + step if deadlines else 0)
    return deadlines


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

def patterns(lanes):
    return [frozenset(starts) for size in range(lanes + 1)
            for starts in itertools.combinations(range(lanes), size)]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_rule_met_on_every_short_row(lanes):
    # Every start pattern of two chroma words at the full rate
    windows = 2 * CHROMA_WORD_POSITIONS // lanes
    for row in itertools.product(patterns(lanes), repeat=windows):
        words = row_cycles(row, lanes)
        deadlines = full_rate(words, lanes)
        allowance = shared_allowance(words, deadlines)
        assert port_meets(words, deadlines, allowance), row
        assert earliest_deadline_port(words, deadlines, allowance), row


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_rule_met_on_random_rows(lanes):
    rng = random.Random(7)
    choices = patterns(lanes)
    for _ in range(400):
        row = [rng.choice(choices) for _ in range(rng.choice([2, 4, 8, 16]))]
        words = row_cycles(row, lanes)
        deadlines = []
        due = 0
        for number in range(len(words)):
            step = 1 + (rng.choice([0, 0, 0, 1, 2]) if number else 0)
            due += paced(words, lanes, step, number) if number else step
            deadlines.append(due)
        allowance = shared_allowance(words, deadlines)
        assert port_meets(words, deadlines, allowance), (row, deadlines)
        assert earliest_deadline_port(words, deadlines, allowance), (row, deadlines)


@pytest.mark.parametrize("lanes", (2, 4))
def test_port_misses_without_allowance(lanes):
    # Two chroma words at the full rate, each window one string
    words = row_cycles([frozenset({0})] * (2 * CHROMA_WORD_POSITIONS // lanes), lanes)
    deadlines = list(range(len(words)))
    assert not port_meets(words, deadlines, [0] * len(words))


def test_port_misses_with_next_neighbour_only():
    # An allowance only for a cycle followed by a shared one is too tight
    words = [0, 0, 1, None, 1]
    deadlines = list(range(len(words)))
    allowance = [1 if number + 1 < len(words) and words[number + 1] is not None and word is not None
                 else 0 for number, word in enumerate(words)]
    assert not port_meets(words, deadlines, allowance)


def test_eight_lanes_need_pacing():
    # Three windows of eight lanes, one a cycle, even with the one-cycle
    # allowance on every window
    words = row_cycles([frozenset({0})] * 3, 8)
    deadlines = list(range(len(words)))
    assert words == [0, 1, 2]
    assert not port_meets(words, deadlines, shared_allowance(words, deadlines))
    assert full_rate(words, 8) == [0, 2, 4]
