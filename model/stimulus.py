"""Region contents and lane streams for the testbench cases."""

from collections import Counter

from .analyzer import (
    COMPLETION_SLOTS,
    LINE_LIMIT,
    MAX_PIVOTS,
    PIVOT_OVERFLOW,
    REPAIRED,
    STORE_OVERFLOW,
    STORE_SIZE,
    UNITS,
    UNREPAIRABLE,
    Analyzer,
    analyze,
    covered,
)
from .fields import Record

ROWS = 1024
COLUMNS = 64
MAX_IDLE = 254


def distinct(rng, space, count):
    return rng.sample(range(space), count)


def six_pivot_region(rng, count):
    """Six line-disjoint fails, then fails on the lines of a repair through them."""
    rows = distinct(rng, ROWS, MAX_PIVOTS)
    columns = distinct(rng, COLUMNS, MAX_PIVOTS)
    letters = rng.choice(UNITS)
    fails = list(zip(rows, columns))
    analyzer = Analyzer()
    for row, column in fails:
        analyzer.add(row, column)

    for _ in range(100 * count):
        if len(fails) == count:
            break
        slot = rng.randrange(MAX_PIVOTS)
        if letters[slot] == "R":
            fail = (rows[slot], rng.randrange(COLUMNS))
        else:
            fail = (rng.randrange(ROWS), columns[slot])
        if analyzer.add(*fail) == "stored":
            fails.append(fail)

    verdict = analyzer.evaluate()
    assert len(fails) == count and len(analyzer.pivots) == MAX_PIVOTS and verdict.status == REPAIRED
    return fails


def repairable_region(rng, count):
    """Fails on at most three rows and three columns, sometimes crowded."""
    row_span = rng.choice((ROWS, 16, 6))
    column_span = rng.choice((COLUMNS, 16, 6))
    row_base = rng.randrange(ROWS - row_span + 1)
    column_base = rng.randrange(COLUMNS - column_span + 1)
    rows = [row_base + offset for offset in distinct(rng, row_span, rng.randint(0, 3))]
    columns = [column_base + offset for offset in distinct(rng, column_span, rng.randint(0, 3))]
    if not rows and not columns:
        rows = [row_base]

    fails = []
    for _ in range(count):
        if rows and (not columns or rng.random() < 0.5):
            fails.append((rng.choice(rows), column_base + rng.randrange(column_span)))
        else:
            fails.append((row_base + rng.randrange(row_span), rng.choice(columns)))
    return fails


def crowded_region(rng, count):
    """Fails in a small box, which often need more than three rows and three columns."""
    if count < 16:
        return paired_region(rng, count)
    row_span = rng.randint(5, 8)
    column_span = rng.randint(5, 8)
    row_base = rng.randrange(ROWS - row_span + 1)
    column_base = rng.randrange(COLUMNS - column_span + 1)
    return [(row_base + rng.randrange(row_span), column_base + rng.randrange(column_span)) for _ in range(count)]


def paired_region(rng, count):
    """Pairs of fails on distinct lines, which need more than three spares of one kind."""
    pairs = min(count // 2, MAX_PIVOTS)
    row_pairs = rng.choice((0, pairs)) if rng.random() < 0.5 else rng.randint(0, pairs)
    rows = distinct(rng, ROWS, 2 * pairs)
    columns = distinct(rng, COLUMNS, 2 * pairs)
    fails = []
    for index in range(pairs):
        if index < row_pairs:
            fails += [(rows[index], columns[2 * index]), (rows[index], columns[2 * index + 1])]
        else:
            fails += [(rows[2 * index], columns[index]), (rows[2 * index + 1], columns[index])]
    while len(fails) < count:
        fails.append(rng.choice(fails[: 2 * pairs]))
    rng.shuffle(fails)
    return fails


def many_pivot_region(rng, count):
    """Seven line-disjoint fails among fails on their lines."""
    rows = distinct(rng, ROWS, MAX_PIVOTS + 1)
    columns = distinct(rng, COLUMNS, MAX_PIVOTS + 1)
    fails = []
    for slot in range(MAX_PIVOTS + 1):
        fails.append((rows[slot], columns[slot]))
        while len(fails) < count - (MAX_PIVOTS - slot) and rng.random() < 0.5:
            # an extra fail follows the pivot whose line it shares
            earlier = rng.randrange(slot + 1)
            if rng.random() < 0.5:
                fails.append((rows[earlier], rng.randrange(COLUMNS)))
            else:
                fails.append((rng.randrange(ROWS), columns[earlier]))
    return fails


def overflow_region(rng, count):
    """Six pivots, then fails crossing their lines until a 25th must be stored."""
    rows = distinct(rng, ROWS, MAX_PIVOTS)
    columns = distinct(rng, COLUMNS, MAX_PIVOTS)
    free_rows = [row for row in range(ROWS) if row not in rows]
    free_columns = [column for column in range(COLUMNS) if column not in columns]
    rng.shuffle(free_rows)
    rng.shuffle(free_columns)

    extras = []
    for slot in range(MAX_PIVOTS):
        for _ in range(3):
            extras.append((rows[slot], free_columns.pop()))
            extras.append((free_rows.pop(), columns[slot]))
    rng.shuffle(extras)
    return list(zip(rows, columns)) + extras[: count - MAX_PIVOTS]


def completion_region(rng, pivots, count, letters, spoilers=0, boxes=(ROWS, 48, 12)):
    """Line-disjoint pivots, then fails on the lines of one unit, most of them for its completion slots."""
    box = rng.choice(boxes)
    row_span, column_span = box, min(box, COLUMNS)
    rows = distinct(rng, row_span, MAX_PIVOTS)
    columns = distinct(rng, column_span, MAX_PIVOTS)
    slots = list(range(pivots)) + [slot for slot in COMPLETION_SLOTS if slot >= pivots]

    # A completion line crosses the lines the unit leaves unused at the pivots,
    # so only the completion slots can cover its fails.
    unused_rows = [rows[slot] for slot in range(pivots) if letters[slot] == "C"] or rows[:pivots]
    unused_columns = [columns[slot] for slot in range(pivots) if letters[slot] == "R"] or columns[:pivots]
    fails = []
    while len(fails) < count - pivots:
        slot = rng.choice(slots)
        crossing = rng.random() < 0.8
        if slot < pivots and letters[slot] == "R":
            fails.append((rows[slot], rng.randrange(column_span)))
        elif slot < pivots:
            fails.append((rng.randrange(row_span), columns[slot]))
        elif letters[slot] == "R":
            fails.append((rows[slot], rng.choice(unused_columns if crossing else columns[:pivots])))
        else:
            fails.append((rng.choice(unused_rows if crossing else rows[:pivots]), columns[slot]))

    # a spoiler needs one line more than the unit has
    for _ in range(spoilers):
        if rng.random() < 0.5:
            fails.insert(rng.randrange(len(fails) + 1), (rng.randrange(row_span), rng.choice(unused_columns)))
        else:
            fails.insert(rng.randrange(len(fails) + 1), (rng.choice(unused_rows), rng.randrange(column_span)))
    return list(zip(rows[:pivots], columns[:pivots])) + fails


def grid_region(rng):
    """Three pivots and fails where their lines cross two fresh rows and two fresh columns.

    Some pivot lines also carry fails on lines of their own. The completion slots
    then add fresh lines, so units other than the first can win.
    """
    rows = distinct(rng, ROWS, 5)
    columns = distinct(rng, COLUMNS, 5)
    pivots = list(zip(rows[:3], columns[:3]))
    crossings = [(row, column) for row in rows for column in columns
                 if (row in rows[:3] or column in columns[:3]) and (row, column) not in pivots]
    fails = rng.sample(crossings, rng.randint(3, 10))
    others = iter([row for row in rng.sample(range(ROWS), 14) if row not in rows])
    other_columns = iter([column for column in rng.sample(range(COLUMNS), 14) if column not in columns])
    for slot in range(3):
        if rng.random() < 0.3:
            fails += [(rows[slot], next(other_columns)) for _ in range(rng.randint(1, 3))]
        if rng.random() < 0.3:
            fails += [(next(others), columns[slot]) for _ in range(rng.randint(1, 3))]
    rng.shuffle(fails)
    return pivots + fails


def fallback_region(rng, count):
    """Three pivots whose rows and columns all carry fails, so only all six pivot lines repair."""
    row_span, column_span = rng.choice(((ROWS, COLUMNS), (48, 48), (12, 12)))
    rows = distinct(rng, row_span, 3)
    columns = distinct(rng, column_span, 3)
    lines = [("R", row) for row in rows] + [("C", column) for column in columns]
    fails = list(zip(rows, columns))
    while len(fails) < count:
        letter, value = rng.choice(lines)
        if letter == "R":
            fails.append((value, rng.choice(columns + [rng.randrange(column_span)] * 3)))
        else:
            fails.append((rng.choice(rows + [rng.randrange(row_span)] * 3), value))
    return fails


def dense_region(rng, pivots, count, letters, overflow=False):
    """The lines of one unit crowded with fails, then records on the full lines.

    The lines fill to four fails and the store nears 24 entries. A record that
    meets a full line on a fresh crossing line would be a pivot unless dropped.
    With overflow set, a full store then meets one fail more on a pivot line.
    """
    fails = completion_region(rng, pivots, count, letters, rng.choice((0, 0, 1)), (16, 40))
    analyzer, _, _ = filled(fails)
    rows = Counter(row for row, _ in analyzer.fails)
    columns = Counter(column for _, column in analyzer.fails)
    full_rows = [row for row, fails_on_row in rows.items() if fails_on_row >= LINE_LIMIT]
    full_columns = [column for column, fails_on_column in columns.items() if fails_on_column >= LINE_LIMIT]
    fresh_rows = [row for row in range(ROWS) if row not in rows]
    fresh_columns = [column for column in range(COLUMNS) if column not in columns]
    for _ in range(rng.randint(1, 4)):
        if full_rows and fresh_columns and (not full_columns or rng.random() < 0.5):
            fails.append((rng.choice(full_rows), rng.choice(fresh_columns)))
        elif full_columns:
            fails.append((rng.choice(fresh_rows), rng.choice(full_columns)))
    open_columns = [analyzer.fails[index][1] for index in analyzer.pivots if columns[analyzer.fails[index][1]] < LINE_LIMIT]
    if overflow and len(analyzer.fails) == STORE_SIZE and open_columns:
        fails.append((rng.choice(fresh_rows), rng.choice(open_columns)))
    return fails


def probe_region(rng, entry, across, line_fails):
    """Six pivots and fails up to the given entry, then fails on a line free of pivots and a record probing it.

    The line (a row, or a column with across false) takes its fails where it
    crosses pivot lines, so they are stored from that entry on, some of them
    followed by a fail elsewhere on the same crossing line. The probe meets the
    line on a fresh crossing line, so it is a seventh pivot unless the line is
    full and drops it.
    """
    for _ in range(1000):
        fails = completion_region(rng, MAX_PIVOTS, 60, rng.choice(UNITS), 0, (40, ROWS))
        analyzer = Analyzer()
        kept = []
        for fail in fails:
            if len(analyzer.fails) == entry:
                break
            analyzer.add(*fail)
            kept.append(fail)

        # Rows and columns trade places, so one routine serves both directions.
        stored = [(row, column) if across else (column, row) for row, column in analyzer.fails]
        used_lines = {line for line, _ in stored}
        used_crossings = Counter(crossing for _, crossing in stored)
        free_crossings = [stored[index][1] for index in analyzer.pivots if used_crossings[stored[index][1]] < LINE_LIMIT]
        line_space, crossing_space = (ROWS, COLUMNS) if across else (COLUMNS, ROWS)
        line = rng.choice([value for value in range(line_space) if value not in used_lines])
        fresh = rng.choice([value for value in range(crossing_space) if value not in used_crossings])

        # Fails elsewhere on a crossing line make the line's entries see matches
        # that are not on their own line.
        others = iter([value for value in rng.sample(range(line_space), 40) if value not in used_lines and value != line])
        room = STORE_SIZE - entry
        probes = []
        for crossing in rng.sample(free_crossings, min(line_fails, len(free_crossings), room)):
            probes.append((line, crossing))
            if rng.random() < 0.5 and used_crossings[crossing] < LINE_LIMIT - 1 and len(probes) < room - 1:
                probes.append((next(others), crossing))
        probes.append((line, fresh))
        if not across:
            probes = [(row, column) for column, row in probes]

        outcomes = [analyzer.add(*fail) for fail in probes[:-1]]
        if len(analyzer.fails) == entry + len(outcomes):
            return kept + probes + fails[len(kept):len(kept) + rng.randint(0, 3)]
    raise RuntimeError("no probe region found")


def filled(fails):
    analyzer = Analyzer()
    outcomes = [analyzer.add(row, column) for row, column in fails]
    return analyzer, outcomes, analyzer.evaluate()


def late_drops(outcomes, after=14):
    stored = 0
    drops = 0
    for outcome in outcomes:
        if outcome in ("stored", "pivot"):
            stored += 1
        elif outcome in ("row full", "column full") and stored > after:
            drops += 1
    return drops


def completion_lines(analyzer, verdict):
    return len(analyzer.unit_lines(UNITS[verdict.unit])) - len(analyzer.pivots)


def misses(analyzer, letters):
    """Stored fails that one unit's lines leave uncovered."""
    lines = analyzer.unit_lines(letters)
    return sum(not covered(fail, lines) for fail in analyzer.fails)


def close_misses(analyzer, units):
    """Units that each leave exactly one stored fail uncovered, or None if one of them repairs."""
    found = 0
    for letters in units:
        left = misses(analyzer, letters)
        if left == 0:
            return None
        found += left == 1
    return found


def decided_region(rng, kind, unit=0, status=REPAIRED, pivots=None):
    """A region whose verdict turns on the completion slots or on a crowded store.

    The kinds are "completion" (four or five pivots, repaired by the given unit
    with at least one completion line), "near" (four or five pivots and no unit
    covers), "low" (three pivots, repaired by a unit other than 0 with two
    completion lines), "fallback" (three pivots and no unit covers) and "dense"
    (20 stored fails or more, records dropped on full lines late in the store,
    and the given status). Failing units should mostly miss one fail only, so
    that a fault which covers one fail too many shows. So the units below the
    winner of a completion region, and four units of a near or fallback region,
    leave exactly one fail uncovered.
    """
    count = pivots or rng.choice((4, 5))
    wanted = {"completion": count, "near": count, "low": 3, "fallback": 3}.get(kind)
    for _ in range(5000):
        if kind == "fallback":
            fails = fallback_region(rng, rng.randint(10, 24))
        elif kind == "low":
            fails = grid_region(rng)
        elif kind == "dense":
            letters = rng.choice(UNITS)
            fails = dense_region(rng, rng.choice((4, 5, 6, 6)), rng.randint(26, 40), letters, status == STORE_OVERFLOW)
        else:
            letters = rng.choice(UNITS) if kind == "near" else UNITS[unit]
            spoilers = rng.randint(1, 2) if kind == "near" else 0
            fails = completion_region(rng, count, rng.randint(count + 3, 22), letters, spoilers)
            # Pivots that arrive late leave early fails for the completion stages,
            # and fails that the pivot lines cover push the first uncovered fail
            # toward the end of the store.
            if rng.random() < 0.5:
                rng.shuffle(fails)
            else:
                lines = [("R", row) if letter == "R" else ("C", column) for (row, column), letter in zip(fails, letters[:count])]
                rest = fails[count:]
                ahead = [index for index, fail in enumerate(rest) if covered(fail, lines)]
                ahead = set(ahead[:rng.randint(0, len(ahead))])
                fails = fails[:count] + [rest[index] for index in sorted(ahead)] + [fail for index, fail in enumerate(rest) if index not in ahead]
        analyzer = Analyzer()
        outcomes = [analyzer.add(row, column) for row, column in fails]
        if wanted is not None and len(analyzer.pivots) != wanted:
            continue

        # The unit counts stand in for the verdict where they decide it.
        if kind == "completion":
            if analyzer.status or misses(analyzer, UNITS[unit]):
                continue
            near_units = close_misses(analyzer, UNITS[:unit])
            lines = analyzer.unit_lines(UNITS[unit])
            good = near_units is not None and near_units >= min(unit, 2) and len(lines) > count
        elif kind in ("near", "fallback"):
            near_units = None if analyzer.status else close_misses(analyzer, UNITS)
            good = near_units is not None and near_units >= 4
        else:
            verdict = analyzer.evaluate()
            if kind == "low":
                good = bool(verdict.unit) and completion_lines(analyzer, verdict) == 2
            else:
                good = verdict.status == status and len(analyzer.fails) >= 20 and late_drops(outcomes) > 0
        if good:
            return fails
    raise RuntimeError(f"no {kind} region found")


BUILDERS = {
    REPAIRED: (repairable_region, 1, 20),
    UNREPAIRABLE: (crowded_region, 8, 24),
    PIVOT_OVERFLOW: (many_pivot_region, 7, 20),
    STORE_OVERFLOW: (overflow_region, 25, 30),
}


def region_with_status(rng, status, low=None, high=None):
    """Fails of a region whose verdict has the given status."""
    builder, default_low, default_high = BUILDERS[status]
    low = default_low if low is None else max(low, default_low)
    high = default_high if high is None else high
    for _ in range(10000):
        fails = builder(rng, rng.randint(low, high))
        if analyze(fails).status == status:
            return fails
    raise RuntimeError(f"no region with status {status} found")


def random_status(rng):
    return rng.choices((REPAIRED, UNREPAIRABLE, PIVOT_OVERFLOW, STORE_OVERFLOW), (55, 25, 12, 8))[0]


class Stream:
    """Records of one lane with the idle cycles before each."""

    def __init__(self):
        self.entries = []
        self.pending_idle = 0

    def wait(self, cycles):
        self.pending_idle += cycles

    def send(self, region, row, column, last=False, idle=0):
        idle += self.pending_idle
        assert 0 <= idle <= MAX_IDLE, idle
        self.pending_idle = 0
        self.entries.append((idle, Record(last, region, row, column)))

    def send_region(self, region, fails, idle=0):
        for index, (row, column) in enumerate(fails):
            self.send(region, row, column, index == len(fails) - 1, idle if index == 0 else 0)

    def open_regions(self):
        regions = set()
        for _, record in self.entries:
            if record.last:
                regions.discard(record.region)
            else:
                regions.add(record.region)
        return regions

    def __len__(self):
        return len(self.entries)

    def records(self):
        return [record for _, record in self.entries]

    def words(self):
        return [idle << 24 | record.word() for idle, record in self.entries]


def mixed_traffic(rng, stream, count, regions, max_idle=3, max_open=None):
    """Interleaved regions of every status, up to one more open than the lane analyzes."""
    max_open = regions + 1 if max_open is None else max_open
    active = {}
    recent = []
    sent = 0
    while sent < count or active:
        may_open = sent < count and len(active) < max_open
        if may_open and (not active or rng.random() < 0.3):
            free = [number for number in recent if number not in active]
            if free and rng.random() < 0.4:
                region = free[-1]
            else:
                region = rng.choice([number for number in range(128) if number not in active])
            active[region] = region_with_status(rng, random_status(rng))
            sent += len(active[region])

        region = rng.choice(list(active))
        fails = active[region]
        row, column = fails.pop(0)
        stream.send(region, row, column, not fails, rng.randint(0, max_idle))
        if not fails:
            del active[region]
            recent.append(region)
    return stream


def decided_traffic(rng, stream, plan, regions, max_idle=1):
    """Planned regions taking turns, with no more open than the lane analyzes.

    The plan lists a builder and its arguments after rng for each region. None
    is skipped, because a record never finds every analyzer open with another
    region.
    """
    pending = list(plan)
    active = {}
    while pending or active:
        if pending and len(active) < regions and (not active or rng.random() < 0.4):
            region = rng.choice([number for number in range(128) if number not in active])
            builder, *arguments = pending.pop(0)
            active[region] = builder(rng, *arguments)

        region = rng.choice(list(active))
        fails = active[region]
        row, column = fails.pop(0)
        stream.send(region, row, column, not fails, rng.randint(0, max_idle))
        if not fails:
            del active[region]
    return stream
