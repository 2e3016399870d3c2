"""Write the testbench cases: lane stimulus, expected results and counters."""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

from .analyzer import NOT_ANALYZED, PIVOT_OVERFLOW, REPAIRED, STORE_OVERFLOW, UNITS, UNREPAIRABLE, analyze
from .hexfile import END_OF_RECORDS, END_OF_RESULTS, format_words
from .lane import run_lane
from .stimulus import (
    Stream,
    decided_region,
    decided_traffic,
    filled,
    mixed_traffic,
    probe_region,
    region_with_status,
    repairable_region,
    short_miss_regions,
    six_pivot_region,
    unit_regions,
)

LANES = 8
REPOSITORY = Path(__file__).resolve().parent.parent


# sustained workload
def workload(lane, rng, regions):
    stream = Stream()
    region = 16 * lane
    while len(stream) < 3000:
        stream.send_region(region % 128, six_pivot_region(rng, rng.randint(10, 16)))
        region += 1
    return stream


# isolated regions for latency
LATENCY_START = 40
LATENCY_ROUND = 240
LATENCY_STAGGER = 30


def latency(lane, rng, regions):
    # Each region's last fail is timed to a fixed slot, so results of different lanes
    # are 30 cycles apart and a lane's regions 240 cycles apart.
    statuses = [REPAIRED] * 4 + [UNREPAIRABLE] * 2 + [PIVOT_OVERFLOW, STORE_OVERFLOW]
    rng.shuffle(statuses)
    lengths = iter([1, 12, rng.randint(2, 11), rng.randint(2, 11)])

    stream = Stream()
    previous = -1
    for index, status in enumerate(statuses):
        if status == REPAIRED:
            length = next(lengths)
            fails = region_with_status(rng, status, length, length)
        elif status == STORE_OVERFLOW:
            fails = region_with_status(rng, status)
        else:
            fails = region_with_status(rng, status, high=12)
        closing = LATENCY_START + index * LATENCY_ROUND + lane * LATENCY_STAGGER
        opening = closing - len(fails) + 1
        stream.send_region(16 * lane + index, fails, opening - previous - 1)
        previous = closing
    return stream


# review streams and allocation corners
def review_streams(stream, numbers, rows=range(6), columns=range(6), idle=0):
    # A two-fail region on one column, a one-fail region, and six diagonal pivots
    # followed by a fail that only unit 1 covers.
    first, second, third = numbers
    stream.send(first, 5, 3, idle=idle)
    stream.send(first, 9, 3, last=True)
    stream.send(second, 7, 9, last=True, idle=idle)
    for slot in range(6):
        stream.send(third, rows[slot], columns[slot], idle=idle if slot == 0 else 0)
    stream.send(third, rows[3], columns[0], last=True)


def close_then_open(stream, rng, regions, numbers):
    # Every analyzer holds an open region, the newest closes, and a new region
    # opens with its first fail in the next cycle.
    held = numbers[:regions]
    newcomer = numbers[regions]
    contents = {number: repairable_region(rng, 4) for number in numbers[: regions + 1]}
    for number in held:
        stream.send(number, *contents[number].pop(0))
    for number in held:
        stream.send(number, *contents[number].pop(0))
    stream.send(held[-1], *contents[held[-1]].pop(0), last=True)
    for fail in contents[newcomer][:-1]:
        stream.send(newcomer, *fail)
    stream.send(newcomer, *contents[newcomer][-1], last=True)
    for number in held[:-1]:
        stream.send(number, *contents[number].pop(0), last=True)


def reuse(stream, rng, number):
    stream.send_region(number, repairable_region(rng, 3))
    stream.send_region(number, repairable_region(rng, 4))
    for _ in range(3):
        stream.send_region(number, repairable_region(rng, 1))
    stream.send_region(number, region_with_status(rng, UNREPAIRABLE, 10, 12))
    stream.send_region(number, repairable_region(rng, 2))


def skipped_single(stream, rng, regions, numbers):
    # A one-fail region arrives while every analyzer is busy, so it is reported as
    # skipped at once and its number is free again afterwards.
    held = numbers[:regions]
    single = numbers[regions]
    for number in held:
        stream.send(number, *repairable_region(rng, 1)[0])
    stream.send(single, 11, 22, last=True)
    for number in held:
        stream.send(number, *repairable_region(rng, 1)[0], last=True)
    stream.send(single, 33, 44, last=True)


def interleaved_review(stream, rng, regions, numbers):
    # The review streams run while other regions stay open on the spare analyzers.
    others = numbers[3 : 3 + regions - 1]
    for number in others:
        stream.send(number, *repairable_region(rng, 1)[0])
    review_streams(stream, numbers[:3])
    for number in others:
        stream.send(number, *repairable_region(rng, 1)[0], last=True)


# Three pivots where the winning unit leaves slot 3 unused and adds a fresh
# column and a fresh row, so its second spare row comes from slot 5 or slot 4.
# Fails are (row, column) indices into rows and columns drawn per region.
LATE_WINNERS = {
    8: [(0, 0), (1, 1), (2, 2), (2, 3), (1, 3), (3, 2), (4, 1), (5, 0)],
    13: [(0, 0), (1, 1), (2, 2), (4, 2), (1, 5), (5, 0), (6, 1), (3, 0), (0, 3), (2, 3)],
    14: [(0, 0), (1, 1), (2, 2), (0, 4), (5, 0), (1, 3), (6, 1), (2, 4), (4, 2)],
    16: [(0, 0), (1, 1), (2, 2), (3, 2), (1, 4), (4, 1), (0, 4), (2, 3), (3, 0), (1, 0)],
    17: [(0, 0), (1, 1), (2, 2), (2, 4), (5, 0), (3, 1), (1, 0), (1, 3), (0, 3), (4, 2)],
}


def late_winners(stream, rng, first):
    for number, shape in enumerate(LATE_WINNERS.values(), first):
        rows = rng.sample(range(1024), 7)
        columns = rng.sample(range(64), 6)
        stream.send_region(number, [(rows[row], columns[column]) for row, column in shape])


def probes_on_each_analyzer(stream, rng, regions, first):
    # Every probe runs once alone, so it takes analyzer 0, and once while the
    # other analyzers hold open regions, so it takes the last one. The idle
    # cycles before each let the engine copy whatever closed earlier.
    held = range(first + 1, first + regions)
    for entry in range(8, 23):
        for across in (True, False):
            stream.send_region(first, probe_region(rng, entry, across, 3), idle=12)
            for number in held:
                stream.send(number, *repairable_region(rng, 1)[0], idle=12)
            stream.send_region(first, probe_region(rng, entry, across, 3))
            for number in held:
                stream.send(number, *repairable_region(rng, 1)[0], last=True)


def mark_back_to_back(stream, rng, regions, numbers):
    # A skipped region's two records arrive in consecutive cycles, so the second
    # meets the mark that the first set on the same edge. Its last fail clears the
    # mark, and the number then opens a new region that must be analyzed.
    held = numbers[:regions]
    skipped = numbers[regions]
    for number in held:
        stream.send(number, *repairable_region(rng, 1)[0])
    stream.send(skipped, 12, 34)
    stream.send(skipped, 56, 7, last=True)
    for number in held:
        stream.send(number, *repairable_region(rng, 1)[0], last=True)
    stream.send(skipped, 100, 10)
    stream.send(skipped, 200, 20, last=True)


def full_line_store(rows, columns, full_rows):
    """Six pivots, then three more fails on the row of each pivot in full_rows and on the column of each other one.

    The extra fails take the six pivot lines in turn, so an entry's index modulo six
    names the pivot whose line it is on.
    """
    fails = [(rows[pivot], columns[pivot]) for pivot in range(6)]
    fresh_rows = iter(rows[6:15])
    fresh_columns = iter(columns[6:15])
    for _ in range(3):
        for pivot in range(6):
            if pivot in full_rows:
                fails.append((rows[pivot], next(fresh_columns)))
            else:
                fails.append((next(fresh_rows), columns[pivot]))
    return fails


def copy_edge_matches(stream, rng, regions, numbers):
    # A full store ends while the other analyzers hold open regions, and the next
    # region opens in the analyzer that the engine copies out. Its probe record is
    # compared against the old store on the copy edge, on one of its full rows and
    # one of its full columns. The old entries keep their line counts through the
    # copy, so a registered match that escapes its mask drops the probe. The new
    # region takes the copy edge itself (its first record waits for the copy and
    # the probe follows) or opens one record later with the probe.
    full = numbers[0]
    held = numbers[1:regions]
    newcomer = numbers[regions]
    variants = (True, False) if held else (True,)
    for analyzer in range(regions):
        for at_copy in variants:
            for full_rows in ((0, 1, 2), (3, 4, 5)):
                full_columns = [line for line in range(6) if line not in full_rows]
                for row_line, column_line in zip(full_rows, full_columns):
                    rows = rng.sample(range(1024), 16)
                    columns = rng.sample(range(64), 16)
                    store = full_line_store(rows, columns, full_rows)
                    _, outcomes, verdict = filled(store)
                    assert outcomes.count("pivot") == 6 and outcomes.count("stored") == 18 and verdict.status == REPAIRED
                    probe = (rows[row_line], columns[column_line])
                    partner = (rows[15], columns[15])
                    others = {number: repairable_region(rng, 3) for number in held}

                    # open the store in the chosen analyzer, the others around it
                    for index, number in enumerate(held[:analyzer] + [full] + held[analyzer:]):
                        fail = store.pop(0) if number == full else others[number].pop(0)
                        stream.send(number, *fail, idle=12 if index == 0 else 0)
                    stream.send_region(full, store)

                    if at_copy:
                        stream.send(newcomer, *partner)
                        stream.send(newcomer, *probe, last=True)
                    else:
                        stream.send(held[0], *others[held[0]].pop(0))
                        stream.send(newcomer, *probe)
                        stream.send(newcomer, *partner, last=True)
                    for number in held:
                        stream.send_region(number, others[number])


def directed(lane, rng, regions):
    stream = Stream()
    if lane in (0, 7):
        review_streams(stream, (0x11, 0x22, 0x33))
    if lane == 1:
        review_streams(stream, (0x40, 0x41, 0x42), [100 + 37 * slot for slot in range(6)], [5 + 9 * slot for slot in range(6)], 7)
    if lane in (2, 7):
        close_then_open(stream, rng, regions, [0x50, 0x51, 0x52, 0x53])
        close_then_open(stream, rng, regions, [0x53, 0x52, 0x51, 0x50])
    if lane in (3, 7):
        reuse(stream, rng, 0x09)
        reuse(stream, rng, 0x00)
    if lane == 4:
        interleaved_review(stream, rng, regions, [0x60, 0x61, 0x62, 0x63, 0x64])
    if lane in (5, 7):
        skipped_single(stream, rng, regions, [0x70, 0x71, 0x72, 0x73])
    if lane == 6:
        close_then_open(stream, rng, regions, [0x7F, 0x00, 0x01, 0x02])
        review_streams(stream, (0x7F, 0x00, 0x01))
        skipped_single(stream, rng, regions, [0x7F, 0x00, 0x01, 0x02])
    late_winners(stream, rng, 0x18)
    probes_on_each_analyzer(stream, rng, regions, 0x20)
    if lane == 5:
        mark_back_to_back(stream, rng, regions, [0x74, 0x75, 0x76])
    copy_edge_matches(stream, rng, regions, [0x44, 0x45, 0x46, 0x47])
    return stream


# back-to-back one-fail regions
def onefail(lane, rng, regions):
    stream = Stream()
    for _ in range(200):
        stream.send(rng.randrange(128), rng.randrange(1024), rng.randrange(64), last=True)
    return stream


# two open regions taking turns
def interleave(lane, rng, regions):
    stream = Stream()
    slots = [None, None]
    sent = 0
    while sent < 1000 or any(slots):
        for slot in range(2):
            if not slots[slot] and sent < 1000:
                in_use = {number for number, _ in filter(None, slots)}
                number = rng.choice([number for number in range(128) if number not in in_use])
                status = rng.choice((REPAIRED, REPAIRED, UNREPAIRABLE, PIVOT_OVERFLOW))
                slots[slot] = (number, region_with_status(rng, status, 8, 20))
                sent += len(slots[slot][1])
            if slots[slot]:
                number, fails = slots[slot]
                stream.send(number, *fails.pop(0), last=not fails)
                if not fails:
                    slots[slot] = None
    return stream


# a region opening on the record after each end, two open in turn
TURNOVER_LANE = 0
TURNOVER_REGIONS = 170


def turnover(lane, rng, regions):
    # The first region to close has two records, so from then on each region
    # ends four records after the one before and the next opens right behind it.
    stream = Stream()
    if lane != TURNOVER_LANE:
        return stream
    older = (1, repairable_region(rng, 2))
    newer = (0, repairable_region(rng, 4))
    for number in range(2, TURNOVER_REGIONS + 1):
        for _ in range(2):
            stream.send(newer[0], *newer[1].pop(0))
            fail = older[1].pop(0)
            stream.send(older[0], *fail, last=not older[1])
        older = newer
        newer = (number % 128, repairable_region(rng, 4)) if number < TURNOVER_REGIONS else None
    stream.send_region(older[0], older[1])
    return stream


# skipped regions
def skip(lane, rng, regions):
    stream = Stream()

    # one more region than analyzers, taking turns
    slots = [None] * (regions + 1)
    sent = 0
    while sent < 300 or any(slots):
        for slot in range(len(slots)):
            if not slots[slot] and sent < 300:
                in_use = {number for number, _ in filter(None, slots)}
                number = rng.choice([number for number in range(128) if number not in in_use])
                slots[slot] = (number, region_with_status(rng, REPAIRED, 4, 12))
                sent += len(slots[slot][1])
            if slots[slot]:
                number, fails = slots[slot]
                stream.send(number, *fails.pop(0), last=not fails)
                if not fails:
                    slots[slot] = None

    # ten regions skipped at once, closed, then used again
    for _ in range(2):
        numbers = rng.sample(range(128), regions + 10)
        held = {number: region_with_status(rng, rng.choice((REPAIRED, UNREPAIRABLE)), 10, 14) for number in numbers[:regions]}
        burst = {number: repairable_region(rng, rng.randint(2, 5)) for number in numbers[regions:]}
        for number, fails in held.items():
            stream.send(number, *fails.pop(0))
        for number, fails in burst.items():
            stream.send(number, *fails.pop(0), last=not fails)
        pending = [number for number, fails in burst.items() for _ in fails[:-1]]
        rng.shuffle(pending)
        for number in pending:
            stream.send(number, *burst[number].pop(0))
        for number in rng.sample(list(burst), len(burst)):
            if burst[number]:
                stream.send(number, *burst[number].pop(0), last=True)
        for number, fails in held.items():
            stream.send_region(number, fails)
        for number in burst:
            stream.send_region(number, region_with_status(rng, rng.choice((REPAIRED, UNREPAIRABLE)), 1, 12))
    return stream


# A record of a skipped region is dropped at the full rate, so each lane offers one
# of them 2^19 times in a row and its FAILS counter passes bit 19. The bench takes
# the repeats from offers.hex. The region number opens again after its last fail.
COUNT_OFFERS = 1 << 19


def count(lane, rng, regions):
    stream = Stream()
    numbers = rng.sample(range(128), regions + 1)
    held = {number: repairable_region(rng, rng.randint(3, 8)) for number in numbers[:regions]}
    skipped = numbers[regions]
    for number, fails in held.items():
        stream.send(number, *fails.pop(0))
    stream.send(skipped, *repairable_region(rng, 1)[0])
    stream.send(skipped, rng.randrange(1024), rng.randrange(64))
    stream.repeat(COUNT_OFFERS)
    stream.send(skipped, rng.randrange(1024), rng.randrange(64), last=True)
    for number, fails in held.items():
        stream.send_region(number, fails)
    stream.send_region(skipped, repairable_region(rng, 4), idle=4)
    return stream


# random traffic with regions that the completion slots, a full line or a crowded store decide
def analysis_plan(rng, lane, completions, near, low, fallback, probes, dense):
    """Builders and arguments of the decided regions of one lane, in random order.

    The completion regions take the winning units in turn from one that depends
    on the lane, so every tile meets every unit as the winner, with four and five
    pivots alternating. The line probes take their first line entry in turn from
    entry 8 to 22, on a row and on a column, mostly with three line fails and
    sometimes with two or four.
    """
    plan = [(decided_region, "completion", (lane * 5 + index) % len(UNITS), REPAIRED, 4 + (index + index // len(UNITS)) % 2)
            for index in range(completions)]
    plan += [(decided_region, "near", 0, UNREPAIRABLE, 4 + index % 2) for index in range(near)]
    plan += [(decided_region, "low")] * low
    plan += [(decided_region, "fallback")] * fallback
    entries = [(entry, across) for entry in range(8, 23) for across in (True, False)]
    plan += [(probe_region, *entries[(index + lane) % len(entries)], (3, 3, 3, 2, 3, 3, 3, 4)[index % 8])
             for index in range(probes)]
    plan += [(decided_region, "dense", 0, status) for status in dense]
    rng.shuffle(plan)
    return plan


def random_traffic(mixed, **decided):
    # Mixed traffic and decided regions alternate in two halves of each.
    def case(lane, rng, regions):
        stream = Stream()
        plan = analysis_plan(rng, lane, **decided)
        half = len(plan) // 2
        mixed_traffic(rng, stream, mixed // 2, regions)
        decided_traffic(rng, stream, plan[:half], regions)
        mixed_traffic(rng, stream, mixed - mixed // 2, regions)
        decided_traffic(rng, stream, plan[half:], regions)
        return stream

    return case


# every coverage unit deciding regions at each store index its stages reach, or missing one fail
def units(lane, rng, regions):
    plan = [fails for unit in range(len(UNITS)) for fails in unit_regions(rng, unit)]
    plan += short_miss_regions(rng)
    rng.shuffle(plan)
    return decided_traffic(rng, Stream(), plan, regions, max_idle=0)


CASES = {
    "workload": workload,
    "latency": latency,
    "directed": directed,
    "onefail": onefail,
    "interleave": interleave,
    "turnover": turnover,
    "skip": skip,
    "random": random_traffic(800, completions=40, near=30, low=12, fallback=16, probes=36,
                             dense=[REPAIRED] * 6 + [STORE_OVERFLOW] * 2 + [UNREPAIRABLE] * 4),
    "capture": random_traffic(120, completions=40, near=16, low=6, fallback=8, probes=6,
                              dense=[REPAIRED, REPAIRED, STORE_OVERFLOW, UNREPAIRABLE]),
    "units": units,
    "short": random_traffic(40, completions=8, near=4, low=2, fallback=2, probes=4, dense=[REPAIRED]),
    "count": count,
}


def build(name, regions):
    """Streams, results and counters of every lane of one case."""
    lanes = []
    for lane in range(LANES):
        rng = random.Random(f"{name}/{lane}")
        stream = CASES[name](lane, rng, regions)
        assert not stream.open_regions(), f"{name} lane {lane} leaves regions open"
        assert len(stream.offers) <= 1, f"{name} lane {lane} repeats more than one record"
        results, counts = run_lane(stream.records(), regions, stream.offers)
        lanes.append((stream, results, counts))
    return lanes


def case_files(name, lanes, regions):
    generated = f"generated by model/gen_cases.py --regions {regions}"
    files = {}
    counters = []
    for lane, (stream, results, counts) in enumerate(lanes):
        files[f"lane{lane}_in.hex"] = format_words(
            [generated, f"case {name}, lane {lane}: idle cycles [31:24], fail record [23:0]"],
            stream.words(), 8, END_OF_RECORDS)
        files[f"lane{lane}_out.hex"] = format_words(
            [generated, f"case {name}, lane {lane}: expected results in order"],
            [result.word() for result in results], 16, END_OF_RESULTS)
        counters += counts
    repeats = [next(iter(stream.offers.items()), (0, 1)) for stream, _, _ in lanes]
    if any(offers > 1 for _, offers in repeats):
        files["offers.hex"] = format_words(
            [generated, f"case {name}: record index and offers in a row for lanes 0 to 7"],
            [word for repeat in repeats for word in repeat], 8)
    files["counts.hex"] = format_words(
        [generated, f"case {name}: fails, regions, unrepairable, skipped for lanes 0 to 7"], counters, 8)
    return files


def all_files(regions):
    files = {"regions.hex": format_words([f"generated by model/gen_cases.py --regions {regions}"], [regions], 8)}
    summary = {}
    for name in CASES:
        lanes = build(name, regions)
        for file_name, text in case_files(name, lanes, regions).items():
            files[f"{name}/{file_name}"] = text
        summary[name] = lanes
    return files, summary


def report(summary):
    print(f"{'case':<11} {'records':>8} {'results':>8}   status 0/1/2/3/4")
    for name, lanes in summary.items():
        statuses = Counter(result.status for _, results, _ in lanes for result in results)
        records = sum(len(stream) for stream, _, _ in lanes)
        results = sum(len(results) for _, results, _ in lanes)
        mix = "/".join(str(statuses[status]) for status in range(5))
        print(f"{name:<11} {records:>8} {results:>8}   {mix}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases", description=__doc__)
    parser.add_argument("--regions", type=int, default=2, choices=(1, 2, 3), help="analyzers per tile")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases", help="case folder")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    options = parser.parse_args(argv)

    files, summary = all_files(options.regions)
    if options.check:
        stale = [name for name, text in files.items()
                 if not (options.out / name).is_file() or (options.out / name).read_text() != text]
        for name in stale:
            print(f"out of date: {options.out / name}")
        return 1 if stale else 0

    for name, text in files.items():
        path = options.out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    report(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
