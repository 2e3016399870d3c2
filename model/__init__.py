"""Reference model of the Mortar-BIRA redundancy analyzer."""

from .analyzer import (
    NOT_ANALYZED,
    PIVOT_OVERFLOW,
    REPAIRED,
    STORE_OVERFLOW,
    UNITS,
    UNREPAIRABLE,
    Analyzer,
    Verdict,
    analyze,
)
from .fields import Record, Result
from .lane import Lane, run_lane
