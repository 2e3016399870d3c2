import random
from collections import Counter
from functools import lru_cache
from itertools import combinations

import numpy as np

from model import REPAIRED, UNITS, Analyzer

REGION_COUNT = 20000


# region shapes
def spans(rng):
    return rng.choice(((1024, 64), (16, 16), (10, 10), (8, 8)))


def random_fail(rng, row_span, column_span):
    return (rng.randrange(row_span), rng.randrange(column_span))


def on_line(rng, line, row_span, column_span):
    letter, value = line
    return (value, rng.randrange(column_span)) if letter == "R" else (rng.randrange(row_span), value)


def pivot_shape(rng):
    # line-disjoint fails, then fails on the lines of a repair through them
    row_span, column_span = spans(rng)
    count = rng.choice((3, 4, 4, 4, 4, 4, 4, 5, 5, 5, 6, 7))
    rows = rng.sample(range(row_span), count)
    columns = rng.sample(range(column_span), count)
    pivots = list(zip(rows, columns))
    letters = rng.choice(UNITS)
    lines = [("R", rows[slot]) if letters[slot] == "R" else ("C", columns[slot]) for slot in range(min(count, 6))]
    for slot in range(count, 6):
        lines.append(("R", rng.randrange(row_span)) if letters[slot] == "R" else ("C", rng.randrange(column_span)))
    if rng.random() < 0.3:
        # one line too many
        lines.append(rng.choice((("R", rng.randrange(row_span)), ("C", rng.randrange(column_span)))))
    extras = []
    for _ in range(rng.randint(0, 30)):
        slot = rng.randrange(len(lines))
        letter, value = lines[slot]
        if rng.random() < (0.5 if slot < count else 0.9):
            # crossing a pivot line keeps the pivot count
            extras.append((value, rng.choice(columns)) if letter == "R" else (rng.choice(rows), value))
        else:
            extras.append(on_line(rng, (letter, value), row_span, column_span))
    extras += [random_fail(rng, row_span, column_span) for _ in range(rng.choice((0, 0, 1, 2)))]
    rng.shuffle(extras)
    fails = pivots + extras
    if rng.random() < 0.3:
        rng.shuffle(fails)
    return fails


def full_shape(rng):
    # three rows and three columns with four or more fails each
    row_span, column_span = rng.choice(((1024, 64), (64, 64), (16, 16)))
    rows = rng.sample(range(row_span), 3)
    columns = rng.sample(range(column_span), 3)
    other_rows = [row for row in range(row_span) if row not in rows]
    other_columns = [column for column in range(column_span) if column not in columns]
    fails = []
    for row in rows:
        fails += [(row, column) for column in rng.sample(other_columns, rng.randint(4, 6))]
    for column in columns:
        fails += [(row, column) for row in rng.sample(other_rows, rng.randint(4, 6))]
    fails += [(rng.choice(rows), rng.choice(columns)) for _ in range(rng.choice((0, 0, 1, 2)))]
    fails += [random_fail(rng, row_span, column_span) for _ in range(rng.choice((0, 0, 0, 1, 2)))]
    rng.shuffle(fails)
    return fails


def overflow_shape(rng):
    # six line-disjoint fails and many fails crossing their lines
    row_span, column_span = spans(rng)
    rows = rng.sample(range(row_span), 6)
    columns = rng.sample(range(column_span), 6)
    lines = [("R", row) for row in rows] + [("C", column) for column in columns]
    fails = list(zip(rows, columns))
    fails += [on_line(rng, rng.choice(lines), row_span, column_span) for _ in range(rng.randint(14, 40))]
    if rng.random() < 0.3:
        rng.shuffle(fails)
    return fails


def crowded_shape(rng):
    row_span = rng.randint(3, 8)
    column_span = rng.randint(3, 8)
    return [random_fail(rng, row_span, column_span) for _ in range(rng.randint(5, 40))]


def sparse_shape(rng):
    row_span, column_span = spans(rng)
    return [random_fail(rng, row_span, column_span) for _ in range(rng.randint(1, 9))]


SHAPES = ((pivot_shape, 48), (full_shape, 17), (overflow_shape, 18), (crowded_shape, 12), (sparse_shape, 5))


def regions(seed, count):
    rng = random.Random(seed)
    shapes = [shape for shape, _ in SHAPES]
    weights = [weight for _, weight in SHAPES]
    for _ in range(count):
        yield rng.choices(shapes, weights)[0](rng)


# brute force over every choice of up to three rows
@lru_cache(maxsize=None)
def row_choices(count):
    choices = []
    for size in range(min(3, count) + 1):
        chosen = list(combinations(range(count), size))
        choices.append(np.array(chosen, dtype=np.intp).reshape(len(chosen), size))
    return choices


def repairable(fails):
    rows = sorted({row for row, _ in fails})
    matrix = np.zeros((len(rows), 64), dtype=np.int16)
    for row, column in fails:
        matrix[rows.index(row), column] = 1
    column_counts = matrix.sum(axis=0)
    for chosen in row_choices(len(rows)):
        remaining = column_counts - matrix[chosen].sum(axis=1)
        if ((remaining > 0).sum(axis=1) <= 3).any():
            return True
    return False


def test_brute_force_reference():
    assert repairable([(row, row) for row in range(6)])
    assert not repairable([(row, row) for row in range(7)])
    assert repairable([(0, column) for column in range(10)] + [(row, 0) for row in range(10)])
    assert not repairable([(row, column) for row in range(4) for column in range(4)])
    assert repairable([(row, column) for row in range(3) for column in range(20)] + [(50, 1), (51, 2), (52, 3)])


def test_verdicts_match_brute_force():
    pivots = Counter()
    statuses = Counter()
    full_stores = 0
    fallbacks = 0
    for fails in regions(20261221, REGION_COUNT):
        analyzer = Analyzer()
        for row, column in fails:
            analyzer.add(row, column)
        verdict = analyzer.evaluate()

        statuses[verdict.status] += 1
        pivots[len(analyzer.pivots)] += verdict.status in (0, 3)
        full_stores += len(analyzer.fails) == 24
        fallbacks += verdict.status == REPAIRED and verdict.unit is None
        context = f"fails {fails} verdict {verdict}"

        assert (verdict.status == REPAIRED) == repairable(fails), context
        if verdict.status == REPAIRED:
            assert len(set(verdict.rows)) == len(verdict.rows) <= 3, context
            assert len(set(verdict.columns)) == len(verdict.columns) <= 3, context
            assert all(row in verdict.rows or column in verdict.columns for row, column in fails), context
        else:
            assert verdict.rows == () and verdict.columns == (), context

    # the weighting reaches the hard cases
    print(f"\npivots of evaluated regions {sorted(pivots.items())}")
    print(f"statuses {sorted(statuses.items())}, full stores {full_stores}, fallbacks {fallbacks}")
    assert pivots[4] >= 0.15 * REGION_COUNT and pivots[5] >= 0.15 * REGION_COUNT
    assert full_stores >= 0.1 * REGION_COUNT
    assert statuses[2] >= 0.05 * REGION_COUNT and statuses[1] >= 0.05 * REGION_COUNT
    assert statuses[3] >= 0.1 * REGION_COUNT and statuses[0] >= 0.3 * REGION_COUNT
