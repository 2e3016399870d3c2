"""Fail record and result words."""

from typing import NamedTuple

ROW_BITS = 10
COLUMN_BITS = 6
REGION_BITS = 7
SPARES = 3


class Record(NamedTuple):
    last: bool
    region: int
    row: int
    column: int

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 23 & 1), word >> 16 & 0x7F, word >> 6 & 0x3FF, word & 0x3F)

    def word(self):
        assert 0 <= self.region < 1 << REGION_BITS
        assert 0 <= self.row < 1 << ROW_BITS
        assert 0 <= self.column < 1 << COLUMN_BITS
        return int(self.last) << 23 | self.region << 16 | self.row << 6 | self.column


class Result(NamedTuple):
    region: int
    status: int
    rows: tuple = ()
    columns: tuple = ()

    def word(self):
        assert len(self.rows) <= SPARES and len(self.columns) <= SPARES
        word = self.region << 57 | self.status << 54
        for slot, row in enumerate(self.rows):
            word |= (1 << ROW_BITS | row) << (43 - 11 * slot)
        for slot, column in enumerate(self.columns):
            word |= (1 << COLUMN_BITS | column) << (14 - 7 * slot)
        return word

    @classmethod
    def from_word(cls, word):
        rows = []
        for slot in range(SPARES):
            field = word >> (43 - 11 * slot) & 0x7FF
            if field >> ROW_BITS:
                rows.append(field & 0x3FF)
        columns = []
        for slot in range(SPARES):
            field = word >> (14 - 7 * slot) & 0x7F
            if field >> COLUMN_BITS:
                columns.append(field & 0x3F)
        return cls(word >> 57 & 0x7F, word >> 54 & 0x7, tuple(rows), tuple(columns))

    def describe(self):
        rows = ",".join(str(row) for row in self.rows) or "-"
        columns = ",".join(str(column) for column in self.columns) or "-"
        return f"region {self.region} status {self.status} rows {rows} columns {columns}"
