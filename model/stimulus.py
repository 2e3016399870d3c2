"""Region contents and lane streams for the testbench cases."""

from .analyzer import (
    MAX_PIVOTS,
    PIVOT_OVERFLOW,
    REPAIRED,
    STORE_OVERFLOW,
    UNITS,
    UNREPAIRABLE,
    Analyzer,
    analyze,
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
