import pytest

from model import NOT_ANALYZED, REPAIRED, UNREPAIRABLE, Lane, Record, Result, run_lane


def fail(region, row, column, last=False):
    return Record(last, region, row, column)


def statuses(results):
    return [(result.region, result.status) for result in results]


@pytest.mark.parametrize("regions", [1, 2, 3])
def test_one_region_more_than_analyzers(regions):
    # A1 B1 C1 A2 B2 C2 (last) with one region more than analyzers
    names = list(range(10, 11 + regions))
    records = [fail(name, name, 0) for name in names]
    records += [fail(name, name, 1, last=True) for name in names]
    results, counts = run_lane(records, regions)
    assert statuses(results) == [(name, REPAIRED) for name in names[:-1]] + [(names[-1], NOT_ANALYZED)]
    assert results[0] == Result(10, REPAIRED, (10,), ())
    assert counts == (2 * len(names), len(names), 0, 1)


def test_skipped_region_stays_skipped_after_an_analyzer_frees():
    records = [fail(1, 1, 1), fail(2, 2, 2), fail(3, 3, 3), fail(1, 1, 2, last=True), fail(3, 3, 4), fail(3, 3, 5, last=True)]
    results, _ = run_lane(records, 2)
    assert statuses(results) == [(1, REPAIRED), (3, NOT_ANALYZED)]
    lane = Lane(2)
    for record in records:
        lane.accept(record)
    assert set(lane.open) == {2} and not lane.skipped


@pytest.mark.parametrize("regions", [1, 2, 3])
def test_last_fail_while_every_analyzer_is_busy(regions):
    records = [fail(name, 0, name) for name in range(regions)]
    records += [fail(99, 5, 5, last=True)]
    records += [fail(name, 1, name, last=True) for name in range(regions)]
    records += [fail(99, 6, 6, last=True)]
    results, counts = run_lane(records, regions)
    assert results[0] == Result(99, NOT_ANALYZED)
    assert results[-1] == Result(99, REPAIRED, (6,), ())
    assert counts == (2 * regions + 2, regions + 2, 0, 1)


def test_ten_regions_skipped_at_once_then_reused():
    records = [fail(100, 1, 1), fail(101, 2, 2)]
    burst = list(range(10, 20))
    records += [fail(name, name, 7) for name in burst]
    records += [fail(name, name, 8) for name in reversed(burst)]
    records += [fail(name, name, 9, last=True) for name in burst]
    records += [fail(100, 1, 2, last=True), fail(101, 2, 3, last=True)]
    for name in burst:
        records += [fail(name, 3, 4), fail(name, 5, 6, last=True)]
    lane = Lane(2)
    results = [result for result in map(lane.accept, records) if result]
    assert statuses(results) == [(name, NOT_ANALYZED) for name in burst] + [(100, REPAIRED), (101, REPAIRED)] + [(name, REPAIRED) for name in burst]
    assert results[-1] == Result(19, REPAIRED, (3, 5), ())
    assert not lane.skipped and not lane.open
    assert lane.counts() == (len(records), 22, 0, 10)


def test_region_reused_right_after_its_last_fail():
    records = [fail(5, 1, 1), fail(5, 1, 2, last=True), fail(5, 9, 9, last=True), fail(5, 4, 4), fail(5, 4, 4, last=True)]
    results, counts = run_lane(records, 1)
    assert results == [Result(5, REPAIRED, (1,), ()), Result(5, REPAIRED, (9,), ()), Result(5, REPAIRED, (4,), ())]
    assert counts == (5, 3, 0, 0)


def test_records_after_an_overflow_are_ignored_up_to_the_last_fail():
    records = [fail(8, row, row) for row in range(7)] + [fail(8, 0, 1), fail(8, 1, 0, last=True), fail(8, 2, 2, last=True)]
    results, counts = run_lane(records, 2)
    assert statuses(results) == [(8, 1), (8, REPAIRED)]
    assert counts == (10, 2, 1, 0)


def test_counters():
    records = [fail(0, row, 2 * row) for row in range(5)] + [fail(0, row, 2 * row + 1) for row in range(5)]
    records[-1] = records[-1]._replace(last=True)
    records += [fail(1, 0, 0), fail(2, 0, 0), fail(3, 0, 0, last=True), fail(1, 0, 1, last=True), fail(2, 0, 1, last=True)]
    results, counts = run_lane(records, 2)
    assert statuses(results) == [(0, UNREPAIRABLE), (3, NOT_ANALYZED), (1, REPAIRED), (2, REPAIRED)]
    assert counts == (15, 4, 1, 1)


def test_results_follow_last_fail_order():
    records = [fail(1, 1, 1), fail(2, 2, 2), fail(2, 2, 3, last=True), fail(1, 1, 4, last=True)]
    results, _ = run_lane(records, 2)
    assert [result.region for result in results] == [2, 1]


def test_words_in_and_out():
    results, _ = run_lane([0x000143, 0x800243], 2)
    assert [result.word() for result in results] == [0x002028000010C000]


def test_offers_in_a_row():
    # Repeats of a skipped region's record count as fails and change nothing else, and
    # repeats of an analyzed record are duplicates.
    records = [fail(1, 1, 1), fail(2, 2, 2), fail(3, 3, 3), fail(3, 4, 4), fail(3, 5, 5, last=True),
               fail(1, 1, 2), fail(1, 1, 3, last=True), fail(2, 2, 3, last=True)]
    for offers in ({3: 1000}, {5: 7}, {4: 3}):
        expanded = [record for index, record in enumerate(records) for _ in range(offers.get(index, 1))]
        assert run_lane(records, 2, offers) == run_lane(expanded, 2)
