"""Print the results of one lane's fail records."""

import argparse
import sys

from .fields import Record
from .hexfile import END_OF_RECORDS
from .lane import run_lane


def parse_records(stream):
    # Bits above 23 (the idle count of a case file) are ignored.
    records = []
    for line in stream:
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        word = int(text, 16)
        if word == END_OF_RECORDS:
            break
        records.append(Record.from_word(word & 0xFFFFFF))
    return records


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model", description=__doc__)
    parser.add_argument("file", nargs="?", help="hex records, one a line (default: standard input)")
    parser.add_argument("--regions", type=int, default=2, choices=(1, 2, 3), help="analyzers per tile")
    parser.add_argument("--decode", action="store_true", help="print the result fields beside each word")
    parser.add_argument("--counts", action="store_true", help="print the lane counters at the end")
    options = parser.parse_args(argv)

    if options.file:
        with open(options.file) as stream:
            records = parse_records(stream)
    else:
        records = parse_records(sys.stdin)

    results, counts = run_lane(records, options.regions)
    for result in results:
        line = f"{result.word():016x}"
        if options.decode:
            line += f"  {result.describe()}"
        print(line)
    if options.counts:
        print("// fails %d regions %d unrepairable %d skipped %d" % counts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
