from model import PIVOT_OVERFLOW, REPAIRED, STORE_OVERFLOW, UNITS, UNREPAIRABLE, Analyzer, analyze


def fill(fails):
    analyzer = Analyzer()
    outcomes = [analyzer.add(row, column) for row, column in fails]
    return analyzer, outcomes


def diagonal(count, rows=range(0, 1024, 1), columns=range(0, 64, 1)):
    return [(rows[slot], columns[slot]) for slot in range(count)]


# unit order
def test_unit_order():
    names = ["".join(letters) for letters in UNITS]
    assert len(names) == 20 and len(set(names)) == 20
    assert names[:3] == ["RRRCCC", "RRCRCC", "RRCCRC"]
    assert names[19] == "CCCRRR"
    assert names == sorted(names, key=lambda name: name.replace("R", "0").replace("C", "1"))


# review streams
def test_two_fails_on_one_column():
    assert analyze([(5, 3), (9, 3)]) == (REPAIRED, (5,), (3,), 0)


def test_one_fail():
    assert analyze([(7, 9)]) == (REPAIRED, (7,), (), 0)


def test_diagonal_then_cross_takes_unit_one():
    verdict = analyze(diagonal(6) + [(3, 0)])
    assert verdict == (REPAIRED, (0, 1, 3), (2, 4, 5), 1)


# store and pivots
def test_drop_rules():
    analyzer, outcomes = fill([(1, 1), (1, 1), (1, 2), (1, 3), (1, 4), (1, 5), (2, 1), (3, 1), (4, 1), (5, 1)])
    assert outcomes == ["pivot", "duplicate", "stored", "stored", "stored", "row full", "stored", "stored", "stored", "column full"]
    assert analyzer.fails == [(1, 1), (1, 2), (1, 3), (1, 4), (2, 1), (3, 1), (4, 1)]
    assert analyzer.pivots == [0]


def test_pivots_are_line_disjoint_with_earlier_pivots():
    analyzer, outcomes = fill([(0, 0), (0, 1), (1, 1), (2, 0), (2, 2)])
    assert outcomes == ["pivot", "stored", "pivot", "stored", "pivot"]
    assert analyzer.pivots == [0, 2, 4]


def test_seventh_pivot():
    analyzer, outcomes = fill(diagonal(7) + [(0, 1)])
    assert outcomes[6:] == ["pivot overflow", "ignored"]
    assert analyzer.status == PIVOT_OVERFLOW
    assert analyze(diagonal(7)).status == PIVOT_OVERFLOW


def full_store():
    # six pivots, three rows and three columns of them holding three more fails each
    fails = diagonal(6, range(0, 60, 10), range(0, 60, 10))
    for slot in range(3):
        fails += [(10 * slot, 10 * slot + offset) for offset in (1, 2, 3)]
    for slot in range(3, 6):
        fails += [(10 * slot + offset, 10 * slot) for offset in (1, 2, 3)]
    return fails


def test_store_overflow():
    analyzer, outcomes = fill(full_store() + [(0, 0), (1, 10), (0, 5)])
    assert len(analyzer.fails) == 24 and len(analyzer.pivots) == 6
    assert outcomes[24:] == ["duplicate", "store overflow", "ignored"]
    assert analyzer.status == STORE_OVERFLOW


def test_pivot_overflow_is_tested_before_store_overflow():
    analyzer, outcomes = fill(full_store() + [(999, 63)])
    assert outcomes[-1] == "pivot overflow"
    assert analyzer.status == PIVOT_OVERFLOW


def test_full_store_repairs():
    verdict = analyze(full_store())
    assert verdict == (REPAIRED, (0, 10, 20), (30, 40, 50), 0)


# completion slots
def test_both_completion_slots_at_four_pivots():
    assert analyze(diagonal(4) + [(20, 0), (21, 1)]) == (REPAIRED, (0, 1, 2), (3, 0, 1), 0)


def test_only_slot_five_at_five_pivots():
    # Slot 4 would be a column in unit 0 and would cover (10, 0), so a slot 4
    # stage running at five pivots shows up as a different result.
    assert analyze(diagonal(5) + [(0, 10), (10, 0)]) == (REPAIRED, (0, 1, 2), (3, 4, 0), 0)
    assert analyze(diagonal(5) + [(10, 0), (11, 1)]).unit == 4


def test_no_completion_at_six_pivots():
    verdict = analyze(diagonal(6) + [(0, 7)])
    assert verdict == (REPAIRED, (0, 1, 2), (3, 4, 5), 0)
    assert analyze(diagonal(6) + [(7, 0), (0, 7)]).status == UNREPAIRABLE


def test_slot_letters_at_three_pivots():
    # Both completion stages run with the letters of slots 4 and 5.
    assert analyze(diagonal(3) + [(20, 0), (21, 1)]) == (REPAIRED, (0, 1, 2), (0, 1), 0)


# selection
def test_fallback_takes_every_pivot_line():
    fails = diagonal(3)
    for slot in range(3):
        fails += [(slot, column) for column in (10, 11, 12)]
        fails += [(row, slot) for row in (20, 21, 22)]
    analyzer, outcomes = fill(fails)
    assert len(analyzer.pivots) == 3 and "row full" not in outcomes
    assert analyzer.evaluate() == (REPAIRED, (0, 1, 2), (0, 1, 2), None)


def test_no_assignment_covers():
    fails = []
    for row in range(5):
        fails += [(row, 2 * row), (row, 2 * row + 1)]
    analyzer, _ = fill(fails)
    assert len(analyzer.pivots) == 5
    assert analyzer.evaluate() == (UNREPAIRABLE, (), (), None)
