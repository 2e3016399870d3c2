"""One lane (one tile): region allocation, skipping and counters."""

from .analyzer import Analyzer, NOT_ANALYZED, PIVOT_OVERFLOW, STORE_OVERFLOW, UNREPAIRABLE
from .fields import Record, Result


class Lane:
    def __init__(self, regions=2):
        assert 1 <= regions <= 3
        self.regions = regions
        self.open = {}
        self.skipped = set()
        self.fails = 0
        self.results = 0
        self.unrepairable = 0
        self.skipped_regions = 0

    def accept(self, record):
        """Take one record and return the result it closes, if any."""
        self.fails += 1
        region = record.region

        if region in self.skipped:
            if record.last:
                self.skipped.discard(region)
                return self.emit(Result(region, NOT_ANALYZED))
            return None

        if region not in self.open:
            if len(self.open) >= self.regions:
                if record.last:
                    return self.emit(Result(region, NOT_ANALYZED))
                self.skipped.add(region)
                return None
            self.open[region] = Analyzer()

        analyzer = self.open[region]
        analyzer.add(record.row, record.column)
        if not record.last:
            return None
        del self.open[region]
        verdict = analyzer.evaluate()
        return self.emit(Result(region, verdict.status, verdict.rows, verdict.columns))

    def accept_offers(self, record, offers):
        """Take one record offers times in a row and return the results it closes."""
        if record.region in self.skipped and not record.last:
            self.fails += offers
            return []
        results = [self.accept(record) for _ in range(offers)]
        return [result for result in results if result is not None]

    def emit(self, result):
        self.results += 1
        if result.status in (PIVOT_OVERFLOW, STORE_OVERFLOW, UNREPAIRABLE):
            self.unrepairable += 1
        if result.status == NOT_ANALYZED:
            self.skipped_regions += 1
        return result

    def counts(self):
        return (self.fails, self.results, self.unrepairable, self.skipped_regions)


def run_lane(records, regions=2, offers=None):
    """Results and counters of one lane for records given as Record or 24-bit words.

    offers maps a record's index to the number of times it is offered in a row.
    """
    lane = Lane(regions)
    results = []
    for index, record in enumerate(records):
        if not isinstance(record, Record):
            record = Record.from_word(record)
        results += lane.accept_offers(record, (offers or {}).get(index, 1))
    return results, lane.counts()
