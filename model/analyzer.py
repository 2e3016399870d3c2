"""Region analyzer: fail store, pivots and the twenty coverage units."""

from itertools import permutations
from typing import NamedTuple

STORE_SIZE = 24
MAX_PIVOTS = 6
LINE_LIMIT = 4

NORMAL = 0
PIVOT_OVERFLOW = 1
STORE_OVERFLOW = 2
UNREPAIRABLE = 3
NOT_ANALYZED = 4

# A region that is still normal when it closes is reported with status 0.
REPAIRED = NORMAL

# Orderings of three R and three C in lexicographic order with R before C,
# which is not the ASCII order, so the sort key is explicit.
UNITS = tuple(sorted(set(permutations("RRRCCC")), key=lambda letters: [letter == "C" for letter in letters]))

COMPLETION_SLOTS = (4, 5)


class Verdict(NamedTuple):
    status: int
    rows: tuple = ()
    columns: tuple = ()
    unit: int = None


class Analyzer:
    def __init__(self):
        self.fails = []
        self.pivots = []
        self.status = NORMAL

    def add(self, row, column):
        """Apply one record and return what happened to it."""
        if self.status != NORMAL:
            return "ignored"

        # drop tests
        if (row, column) in self.fails:
            return "duplicate"
        if sum(1 for fail in self.fails if fail[0] == row) >= LINE_LIMIT:
            return "row full"
        if sum(1 for fail in self.fails if fail[1] == column) >= LINE_LIMIT:
            return "column full"

        # pivot test
        pivot_free = all(self.fails[index][0] != row and self.fails[index][1] != column for index in self.pivots)
        if pivot_free and len(self.pivots) == MAX_PIVOTS:
            self.status = PIVOT_OVERFLOW
            return "pivot overflow"
        if len(self.fails) == STORE_SIZE:
            self.status = STORE_OVERFLOW
            return "store overflow"

        # store
        self.fails.append((row, column))
        if pivot_free:
            self.pivots.append(len(self.fails) - 1)
            return "pivot"
        return "stored"

    def unit_lines(self, letters):
        """Spare lines of one coverage unit, in the order they are assigned."""
        lines = []
        for slot, index in enumerate(self.pivots):
            row, column = self.fails[index]
            lines.append(("R", row) if letters[slot] == "R" else ("C", column))

        pivot_count = len(self.pivots)
        for slot in COMPLETION_SLOTS:
            if pivot_count > slot:
                continue
            uncovered = [fail for fail in self.fails if not covered(fail, lines)]
            if uncovered:
                row, column = uncovered[0]
                lines.append(("R", row) if letters[slot] == "R" else ("C", column))
        return lines

    def evaluate(self):
        if self.status != NORMAL:
            return Verdict(self.status)

        for unit, letters in enumerate(UNITS):
            lines = self.unit_lines(letters)
            if all(covered(fail, lines) for fail in self.fails):
                rows = tuple(value for letter, value in lines if letter == "R")
                columns = tuple(value for letter, value in lines if letter == "C")
                return Verdict(REPAIRED, rows, columns, unit)

        # fallback for three pivots or fewer
        if len(self.pivots) <= 3:
            rows = tuple(self.fails[index][0] for index in self.pivots)
            columns = tuple(self.fails[index][1] for index in self.pivots)
            return Verdict(REPAIRED, rows, columns)
        return Verdict(UNREPAIRABLE)


def covered(fail, lines):
    return ("R", fail[0]) in lines or ("C", fail[1]) in lines


def analyze(fails):
    """Verdict of one region given as (row, column) pairs in arrival order."""
    analyzer = Analyzer()
    for row, column in fails:
        analyzer.add(row, column)
    return analyzer.evaluate()
