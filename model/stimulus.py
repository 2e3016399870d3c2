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


class Sketch:
    """A region under construction around the lines of one unit.

    Rows and columns are drawn from one space of 64 values, so that a sketch can
    be transposed, and the rows are spread over the region's 1,024 once it is
    kept.
    """

    def __init__(self, rng, letters):
        self.rng = rng
        self.letters = letters
        self.fails = []
        self.rows = Counter()
        self.columns = Counter()
        self.free_rows = self.shuffled()
        self.free_columns = self.shuffled()
        self.pivot_rows = []
        self.pivot_columns = []

    def shuffled(self):
        # An odd stride walks every value once, and costs less than a shuffle
        # for a sketch that is often thrown away.
        start = self.rng.randrange(COLUMNS)
        stride = 2 * self.rng.randrange(COLUMNS // 2) + 1
        return [(start + stride * index) % COLUMNS for index in range(COLUMNS)]

    def fits(self, row, column, limit=LINE_LIMIT):
        return (row, column) not in self.fails and self.rows[row] < limit and self.columns[column] < limit

    def add(self, row, column):
        self.fails.append((row, column))
        self.rows[row] += 1
        self.columns[column] += 1

    def pivot(self):
        row = self.free_rows.pop()
        column = self.free_columns.pop()
        self.pivot_rows.append(row)
        self.pivot_columns.append(column)
        self.add(row, column)

    def slots(self, letter):
        return [slot for slot in range(len(self.pivot_rows)) if self.letters[slot] == letter]

    def unit_line(self, slot):
        return ("R", self.pivot_rows[slot]) if self.letters[slot] == "R" else ("C", self.pivot_columns[slot])

    def on_line(self, line, avoid=()):
        """A fail on the line that crosses a line the unit leaves unused, or a fresh one.

        A line that is no pivot line must cross a pivot line, or the fail would
        become a pivot.
        """
        letter, value = line
        if letter == "R":
            unused = [self.pivot_columns[slot] for slot in self.slots("R")]
            pivot_line = value in self.pivot_rows
        else:
            unused = [self.pivot_rows[slot] for slot in self.slots("C")]
            pivot_line = value in self.pivot_columns
        crossings = [crossing for crossing in unused if crossing not in avoid]
        self.rng.shuffle(crossings)
        if pivot_line:
            fresh = self.free_columns[-1] if letter == "R" else self.free_rows[-1]
            crossings.insert(0 if self.rng.random() < 0.7 else len(crossings), fresh)
        for crossing in crossings:
            fail = (value, crossing) if letter == "R" else (crossing, value)
            if self.fits(*fail):
                if fail[1] == self.free_columns[-1]:
                    self.free_columns.pop()
                if fail[0] == self.free_rows[-1]:
                    self.free_rows.pop()
                return fail
        return None

    def line_load(self, line):
        return (self.rows if line[0] == "R" else self.columns)[line[1]]

    def covering_fail(self, lines, avoid=(), fullest=False):
        """A fail on one of the given lines that still has room, the least loaded first unless fullest is set."""
        open_lines = [line for line in lines if self.line_load(line) < LINE_LIMIT]
        self.rng.shuffle(open_lines)
        open_lines.sort(key=self.line_load, reverse=fullest)
        for line in open_lines:
            fail = self.on_line(line, avoid)
            if fail:
                return fail
        return None

    def open_fail(self, lines, letter):
        """A fail that no given line covers, on a line of a placed pivot that the unit leaves unused.

        Its line of the given letter is fresh where it can be, so the stage that
        takes it adds a line no pivot has.
        """
        row, column = self.free_rows[-1], self.free_columns[-1]
        on_row = [(row, self.pivot_columns[slot]) for slot in self.slots("R")]
        on_column = [(self.pivot_rows[slot], column) for slot in self.slots("C")]
        self.rng.shuffle(on_row)
        self.rng.shuffle(on_column)
        for fail in on_row + on_column if letter == "R" else on_column + on_row:
            if self.fits(*fail) and not covered(fail, lines):
                if fail[0] == row:
                    self.free_rows.pop()
                if fail[1] == column:
                    self.free_columns.pop()
                return fail
        return None


def oriented(fails, transpose):
    return [(column, row) for row, column in fails] if transpose else list(fails)


def spread(rng, fails):
    """Fails of a sketch with the rows spread over the region's 1,024."""
    rows = rng.sample(range(ROWS), COLUMNS)
    return [(rows[row], column) for row, column in fails]


def transposed(letters):
    return "".join("C" if letter == "R" else "R" for letter in letters)


def stage_picks(analyzer, letters):
    """Store indices of the fails that one unit's slot 4 and slot 5 stages take, None where a stage adds nothing."""
    lines = analyzer.unit_lines(letters)[: len(analyzer.pivots)]
    picks = []
    for slot in COMPLETION_SLOTS:
        uncovered = [index for index, fail in enumerate(analyzer.fails) if not covered(fail, lines)]
        if len(analyzer.pivots) > slot or not uncovered:
            picks.append(None)
            continue
        row, column = analyzer.fails[uncovered[0]]
        lines.append(("R", row) if letters[slot] == "R" else ("C", column))
        picks.append(uncovered[0])
    return tuple(picks)


def spares(lines):
    return [value for letter, value in lines if letter == "R"], [value for letter, value in lines if letter == "C"]


def sole_repair(analyzer, unit):
    """Whether no other unit repairs the region with the same spares, so that a fault which fails the unit shows."""
    own = spares(analyzer.unit_lines(UNITS[unit]))
    for other, letters in enumerate(UNITS):
        lines = analyzer.unit_lines(letters)
        if other != unit and all(covered(fail, lines) for fail in analyzer.fails) and spares(lines) == own:
            return False
    return True


def winner_region(rng, unit, pivots, slot4=None, slot5=None, count=None, attempts=500):
    """A region that the given unit repairs, with its stages taking the fails at the given store indices.

    Every fail ahead of a stage's index lies on a line the unit already has.
    The other fails sit on the unit's lines where these cross a fresh line or
    one the unit leaves unused, three or more to a pivot line and to the slot 4
    line, so that the units below fail and no other unit repairs with the same
    spares. With six pivots and a count of 24, every stored fail is covered by
    a pivot line of the unit.
    """
    picks = {index: slot for index, slot in ((slot4, 4), (slot5, 5)) if index is not None}
    ahead = min(picks, default=count)
    for _ in range(attempts):
        transpose = rng.random() < 0.5
        letters = transposed(UNITS[unit]) if transpose else UNITS[unit]
        sketch = Sketch(rng, letters)

        # Pivot j arrives at index 4j at the latest, so that the pivot lines
        # ahead of it hold every fail before it. The rest come after the first stage.
        early = rng.randint(min(pivots, -(-ahead // LINE_LIMIT)), min(pivots, ahead))
        arrivals = [0]
        for pivot in range(1, early):
            arrivals.append(rng.randint(arrivals[-1] + 1, min(LINE_LIMIT * pivot, ahead - early + pivot)))
        last = max(picks, default=ahead - 1)
        later = [index for index in range(ahead + 1, last + 1) if index not in picks]
        arrivals += sorted(rng.sample(later, min(len(later), pivots - early)))
        arrivals += [last + 1 + index for index in range(pivots - len(arrivals))]

        pivot_lines = []
        stage_lines = {}
        index = 0
        while True:
            # Fails between the stages stay on pivot lines, so that a stage that
            # skips its fail meets a fail of another line next. The slot 5 line
            # keeps its one fail for the same reason.
            room = pivot_lines + ([stage_lines[4]] if index > last and 4 in stage_lines else [])
            if index in picks:
                slot = picks[index]
                fail = sketch.open_fail(pivot_lines + list(stage_lines.values()), letters[slot])
                if fail is None:
                    break
                sketch.add(*fail)
                stage_lines[slot] = ("R", fail[0]) if letters[slot] == "R" else ("C", fail[1])
            elif index in arrivals:
                sketch.pivot()
                pivot_lines.append(sketch.unit_line(len(sketch.pivot_rows) - 1))
            elif index <= last or (count and index < count):
                fail = sketch.covering_fail(room)
                if fail is None:
                    break
                sketch.add(*fail)
            elif not count and (fail := sketch.covering_fail([line for line in room if sketch.line_load(line) < 3])):
                sketch.add(*fail)
            else:
                fails = oriented(sketch.fails, transpose)
                analyzer, outcomes, verdict = filled(fails)
                if (all(outcome in ("pivot", "stored") for outcome in outcomes) and len(analyzer.pivots) == pivots
                        and verdict.unit == unit and stage_picks(analyzer, UNITS[unit]) == (slot4, slot5)
                        and sole_repair(analyzer, unit)):
                    return spread(rng, fails)
                break
            index += 1
    raise RuntimeError(f"no region for unit {unit} with {pivots} pivots and stages at {slot4} and {slot5}")


def single_miss_region(rng, unit, spoiler, row_mates=(), column_mates=(), attempts=200):
    """Six pivots and a region that the given unit covers except for one fail, which no unit repairs.

    The missed fail sits at the spoiler index, on a fresh row and on the column
    of a pivot whose row the unit takes. Fails that share its row or its column
    are placed at the wanted mate indices where they fit, so that a line cover
    that wrongly takes one of them shows. Pivots that no mate needs may come
    after the missed fail. Returns the fails and the indices of the fails ahead
    of the missed one on its row and on its column.
    """
    for _ in range(attempts):
        transpose = rng.random() < 0.5
        letters = transposed(UNITS[unit]) if transpose else UNITS[unit]
        wanted_rows, wanted_columns = (column_mates, row_mates) if transpose else (row_mates, column_mates)
        sketch = Sketch(rng, letters)
        row_slots = [slot for slot in range(MAX_PIVOTS) if letters[slot] == "R"]
        column_slots = [slot for slot in range(MAX_PIVOTS) if letters[slot] == "C"]
        target = rng.choice(row_slots)

        # Pivots arrive early enough for the lines ahead of them to hold every
        # fail, and mostly off the mate indices.
        mates = set(wanted_rows) | set(wanted_columns) if rng.random() < 0.7 else set()
        arrivals = [0]
        for pivot in range(1, MAX_PIVOTS):
            free = [index for index in range(arrivals[-1] + 1, LINE_LIMIT * pivot + 1)
                    if index != spoiler and (index not in mates or (pivot == target and index in wanted_columns))]
            if not free:
                break
            arrivals.append(rng.choice(free[:6]))
        if len(arrivals) < MAX_PIVOTS or arrivals[target] > spoiler:
            continue

        # mates take the lines they need from pivots that are already there
        rows = {}
        for index in sorted(wanted_rows):
            slots = [slot for slot in column_slots if arrivals[slot] < index and slot not in rows.values()]
            if slots and len(rows) < LINE_LIMIT - 1:
                rows[index] = rng.choice(slots)
        columns = {}
        for index in sorted(wanted_columns):
            slots = [slot for slot in row_slots if slot != target and arrivals[slot] < index and slot not in columns.values()]
            if index not in arrivals and arrivals[target] < index and slots and len(columns) < LINE_LIMIT - 2:
                columns[index] = rng.choice(slots)

        spoiler_row = sketch.free_rows.pop()
        lines = []
        reserved = Counter()
        for slot in rows.values():
            reserved[("C", slot)] += 1
        for slot in columns.values():
            reserved[("R", slot)] += 1
        index = 0
        while True:
            if index in arrivals:
                sketch.pivot()
                lines.append(sketch.unit_line(len(sketch.pivot_rows) - 1))
                index += 1
                continue
            if index == spoiler:
                fail = (spoiler_row, sketch.pivot_columns[target])
            elif index in rows:
                slot = rows[index]
                reserved[("C", slot)] -= 1
                fail = (spoiler_row, sketch.pivot_columns[slot])
            elif index in columns:
                slot = columns[index]
                reserved[("R", slot)] -= 1
                fail = (sketch.pivot_rows[slot], sketch.pivot_columns[target])
            else:
                # Fillers leave room on the lines that later mates need, stay
                # off the missed fail's lines, and crowd few lines, so that
                # the units which differ from this one only on empty lines miss
                # the same fail alone. After the missed fail, one fail on the
                # row of its pivot fails every unit that takes that column.
                room = [line for slot, line in enumerate(lines)
                        if sketch.line_load(line) + reserved[(line[0], slot)] < LINE_LIMIT
                        and (index < spoiler or (slot == target and sketch.line_load(line) < 2))]
                avoid = [spoiler_row] + ([sketch.pivot_columns[target]] if len(lines) > target else [])
                fail = sketch.covering_fail(room, avoid, fullest=True)
                if fail is None and index > max(spoiler, *arrivals):
                    break
            if fail is None or not sketch.fits(*fail):
                break
            sketch.add(*fail)
            index += 1
        if index <= max(spoiler, *arrivals):
            continue

        fails = oriented(sketch.fails, transpose)
        analyzer, outcomes, verdict = filled(fails)
        lines = analyzer.unit_lines(UNITS[unit])
        missed = [index for index, fail in enumerate(analyzer.fails) if not covered(fail, lines)]
        if (all(outcome in ("pivot", "stored") for outcome in outcomes) and len(analyzer.pivots) == MAX_PIVOTS
                and verdict.status == UNREPAIRABLE and missed == [spoiler]):
            row, column = fails[spoiler]
            return (spread(rng, fails), [index for index in range(spoiler) if fails[index][0] == row],
                    [index for index in range(spoiler) if fails[index][1] == column])
    raise RuntimeError(f"no region for unit {unit} missing fail {spoiler}")


def unit_regions(rng, unit):
    """Regions that one unit decides, with its stages at every store index they can reach.

    A line holds four stored fails, so the slot 4 stage takes fails 1 to 16
    behind four pivots, and the slot 5 stage takes fails 1 to 20 behind five.
    Four-pivot regions pair each slot 4 index with a slot 5 index, and
    five-pivot regions take the slot 5 indices left over. A stage of letter R
    cannot win at the first indices while the pivots ahead all have the letter
    C, because a lower unit then repairs with the same lines, so such indices
    are skipped. The unit also wins a full store on its pivot lines alone, and
    misses exactly one fail in regions that no unit repairs.
    """
    letters = "".join(UNITS[unit])
    leading = len(letters) - len(letters.lstrip("C"))
    first = {slot: leading + 1 if letters[slot] == "R" else 1 for slot in COMPLETION_SLOTS}
    regions = []
    slot5_left = set(range(first[5], 21))
    for slot4 in range(first[4], 17):
        choices = [slot4 + 1 + slot4 % 3] + rng.sample(range(slot4 + 1, 18), min(4, 17 - slot4))
        for slot5 in dict.fromkeys(index for index in choices if index < 18):
            try:
                regions.append(winner_region(rng, unit, 4, slot4, slot5, attempts=30))
            except RuntimeError:
                continue
            slot5_left.discard(slot5)
            break
    for slot5 in sorted(slot5_left):
        try:
            regions.append(winner_region(rng, unit, 5, None, slot5, attempts=200))
        except RuntimeError:
            continue
    regions.append(winner_region(rng, unit, MAX_PIVOTS, count=STORE_SIZE))

    # Each letter of the unit's stages wants mates at every store index from
    # 10 on, the lower ones coming from short regions. The highest indices
    # still wanted go first, three on a row and three on a column, and the
    # first three regions miss fails 23, 22 and 21. An index that four regions
    # could not hold is given up.
    wanted = {letter: set(range(10, STORE_SIZE - 1)) for letter in set(UNITS[unit][4:])}
    tries = Counter()
    for late in (23, 22, 21) + (None,) * 11:
        rows = sorted(wanted.get("R", ()), reverse=True)[:3]
        columns = sorted(wanted.get("C", set()) - set(rows), reverse=True)[:3]
        if not rows + columns:
            break
        spoiler = late or max(rows + columns) + 1
        try:
            fails, row_mates, column_mates = single_miss_region(rng, unit, spoiler, rows, columns, attempts=100)
        except RuntimeError:
            fails, row_mates, column_mates = None, (), ()
        new = False
        for letter, mates, targets in (("R", row_mates, rows), ("C", column_mates, columns)):
            if letter in wanted:
                new |= bool(wanted[letter] & set(mates))
                wanted[letter] -= set(mates)
                for index in targets:
                    tries[letter, index] += 1
                    if tries[letter, index] == 4:
                        wanted[letter].discard(index)
        if fails and (new or late):
            regions.append(fails)
    return regions


def near_pairs(analyzer):
    """(unit, stage, missed index, mate index) of every unit that misses exactly one fail.

    The mates are the fails ahead of the missed one on its line of the stage's
    letter. In a region that no unit repairs, a stage's line cover that also
    takes a mate's line turns any of these units into the winner.
    """
    pairs = set()
    for unit, letters in enumerate(UNITS):
        lines = analyzer.unit_lines(letters)
        missed = [index for index, fail in enumerate(analyzer.fails) if not covered(fail, lines)]
        if len(missed) != 1:
            continue
        last = missed[0]
        for stage in COMPLETION_SLOTS:
            field = 0 if letters[stage] == "R" else 1
            pairs |= {(unit, stage, last, index) for index in range(last)
                      if analyzer.fails[index][field] == analyzer.fails[last][field]}
    return pairs


def short_miss_regions(rng, last=10, budget=200):
    """Regions that no unit repairs, missing one of the first fails, for the mates of every unit.

    Short regions leave most lines empty, so that many units miss the same one
    fail. A region is kept while it adds three pairs or more of a missed fail
    up to the given index and a mate ahead of it. A unit and missed index that
    twenty regions built for them could not serve are given up.
    """
    wanted = {(unit, missed): {(stage, mate) for stage in COMPLETION_SLOTS for mate in range(missed)}
              for unit in range(len(UNITS)) for missed in range(2, last + 1)}
    tries = Counter()
    regions = []
    while wanted and len(regions) < budget:
        unit, missed = rng.choice(sorted(wanted))
        mates = {"R": set(), "C": set()}
        for stage, mate in wanted[unit, missed]:
            mates[UNITS[unit][stage]].add(mate)
        try:
            fails, _, _ = single_miss_region(rng, unit, missed, sorted(mates["R"]), sorted(mates["C"]), attempts=10)
            found = near_pairs(filled(fails)[0])
        except RuntimeError:
            fails, found = None, set()
        new = [(other, index, (stage, mate)) for other, stage, index, mate in found
               if (stage, mate) in wanted.get((other, index), ())]
        if len(new) >= 3:
            regions.append(fails)
            for other, index, pair in new:
                wanted[other, index].discard(pair)
                if not wanted[other, index]:
                    del wanted[other, index]
        else:
            tries[unit, missed] += 1
            if tries[unit, missed] == 20:
                del wanted[unit, missed]
    return regions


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
        self.offers = {}

    def wait(self, cycles):
        self.pending_idle += cycles

    def send(self, region, row, column, last=False, idle=0):
        idle += self.pending_idle
        assert 0 <= idle <= MAX_IDLE, idle
        self.pending_idle = 0
        self.entries.append((idle, Record(last, region, row, column)))

    def repeat(self, offers):
        """Offer the record sent last that many times in a row."""
        self.offers[len(self.entries) - 1] = offers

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

    The plan lists a builder and its arguments after rng for each region, or
    the region's fails. None is skipped, because a record never finds every
    analyzer open with another region.
    """
    pending = list(plan)
    active = {}
    while pending or active:
        if pending and len(active) < regions and (not active or rng.random() < 0.4):
            region = rng.choice([number for number in range(128) if number not in active])
            builder, *arguments = pending.pop(0)
            active[region] = builder(rng, *arguments) if callable(builder) else [builder, *arguments]

        region = rng.choice(list(active))
        fails = active[region]
        row, column = fails.pop(0)
        stream.send(region, row, column, not fails, rng.randint(0, max_idle))
        if not fails:
            del active[region]
    return stream
