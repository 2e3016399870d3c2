#!/usr/bin/env python3
"""Proves that a row count bit of one analyzer entry stuck at 0 changes no output of the tile.

Usage: prove_row_count.py [ENTRY BIT ...], by default the top's two survivors (22 1 and 14 0).
RTL_DIR may point at another copy of rtl/ (used to see the proof fail where the mutant shows),
FORMAL_DIR at another folder for the generated files and logs.
"""

import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RTL = Path(os.environ.get("RTL_DIR", REPOSITORY / "rtl"))
OUT = Path(os.environ.get("FORMAL_DIR", REPOSITORY / "build" / "formal" / "row_count"))
SURVIVORS = [(22, 1), (14, 0)]
ENTRIES = 24
ANALYZER = 1
TIMEOUT = 60
THREADS = 2
PAIRS = [(i, j) for i in range(ENTRIES) for j in range(i + 1, ENTRIES)]

# The row matches of the decision, then everything the analyzer holds that the image leaves out, with
# the stored counts at the bottom.
PROBE = [("row_match", 24), ("row_match_held", 24), ("col_match_held", 24), ("pivot_row_match_held", 6),
         ("pivot_col_match_held", 6), ("same_row", 1), ("same_col", 1), ("written", 1), ("written_pivot", 1),
         ("renewed", 1), ("local_rst_n", 1), ("pivot_valid", 6), ("col_count_stored", 48), ("row_count_stored", 48)]
PROBE_WIDTH = sum(width for _, width in PROBE)


def probe_bit(name):
    return sum(width for _, width in PROBE[[entry for entry, _ in PROBE].index(name) + 1:])


TILE = """module {top} (
  input wire        clk,
  input wire        rst_n,
  input wire        in_valid,
  input wire [23:0] in_data,
  input wire        load_ready,
  input wire        choice
);
  wire scan_en = 1'b0;

  // compare stage and dispatch of the tile
  wire        record_valid;
  wire        record_ready;
  wire [23:0] record;
  wire        compare_load;
  wire [23:0] compare_record;
  wire [1:0]  select;
  wire [1:0]  clear;
  wire [1348:0] image_a;
  wire [{probe_top}:0] probe_a;

  bira_skid_buffer #(.WIDTH(24)) u_compare_stage (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .in_valid(in_valid), .in_ready(), .in_data(in_data),
    .out_valid(record_valid), .out_ready(record_ready), .out_data(record), .next_load(compare_load),
    .next_data(compare_record)
  );

  bira_dispatch #(.REGIONS(2)) u_dispatch (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .record_valid(record_valid), .record_ready(record_ready),
    .record_last(record[23]), .record_region(record[22:16]), .next_load(compare_load),
    .next_region(compare_record[22:16]), .select(select), .clear(clear), .images({{{images}}}),
    .load_valid(), .load_ready(load_ready), .load_skip(), .load_region(), .load_image()
  );

  {analyzer} a (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), {choice}.fail_row(record[15:6]), .fail_col(record[5:0]),
    .next_load(compare_load), .next_row(compare_record[15:6]), .next_col(compare_record[5:0]),
    .select(select[{index}]), .clear(clear[{index}]), .image(image_a), .probe(probe_a)
  );

  // stored fails and the decision's matches
  wire [23:0]  valid = image_a[23:0];
  wire [239:0] rows = image_a[263:24];
  wire [47:0]  counts = probe_a[47:0];
  wire [23:0]  row_match = probe_a[{match_bottom} +: 24];
  wire [23:0]  low = {{{lows}}};
  wire [23:0]  high = {{{highs}}};
  wire [1:0]   before = {{|(row_match & high), |(row_match & low)}};

  (* keep *) wire [{invariant_top}:0] invariant;
  (* keep *) wire [{lemma_top}:0] lemma;

{facts}

  reg started;
  reg [{invariant_top}:0] invariant_held;
  reg [{lemma_top}:0] lemma_held;

  always @(posedge clk) begin
    started <= 1'b1;
    invariant_held <= invariant;
    lemma_held <= lemma;
  end

  (* keep *) wire previous = !started || (&invariant_held && &lemma_held);
  (* keep *) wire present = &invariant;
  (* keep *) wire proved = &invariant && &lemma;
{mutant}
endmodule
"""

MUTANT = """
  wire [1348:0] image_b;
  wire [{probe_top}:0] probe_b;

  {other} b (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .fail_row(record[15:6]), .fail_col(record[5:0]),
    .next_load(compare_load), .next_row(compare_record[15:6]), .next_col(compare_record[5:0]),
    .select(select[{index}]), .clear(clear[{index}]), .image(image_b), .probe(probe_b)
  );

  // the mutant shows nowhere
  (* keep *) wire [2:0] equal;
  reg [2:0] equal_held;

  assign equal[0] = image_a == image_b;
  assign equal[1] = (probe_a & ~{mask}) == (probe_b & ~{mask});
  assign equal[2] = {relation};

  always @(posedge clk) begin
    equal_held <= equal;
  end

  (* keep *) wire previous_equal = !started || &equal_held;
"""


# Every flop starts at zero, as in sign-off's own proofs.
SBY = """[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read -formal {read}
prep -top {top}
zinit -all

[files]
{files}
"""

# Induction proofs start from every state that meets the stated properties one cycle before, and the
# base case from all flops at zero.
INDUCTION = "sat -tempinduct -maxsteps 1 -set-init-zero -set-assumes"


def replace(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"prove_row_count: {name} no longer holds {old!r} once")
    return text.replace(old, new)


def enables(text, name):
    # An ICG passes the edge when its enable was high before it, which is a flop enable in one clock
    # domain. The proof engines take one clock, so every gate becomes an enable.
    gate = re.compile(r"bira_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                      r"\.test_enable\s*\((\w+)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
    clocks = set(clock for _, _, clock in gate.findall(text))
    text = gate.sub(lambda found: f"assign {found[3]}_enable = ({found[1]}) | {found[2]};", text)
    if not clocks:
        sys.exit(f"prove_row_count: no clock gate found in {name}")
    for clock in clocks:
        text, declared = re.subn(rf"\bwire(\s+){clock};", rf"wire\1{clock}_enable;", text)
        text, clocked = re.subn(rf"always @\(posedge {clock}\)", f"always @(posedge clk) if ({clock}_enable)", text)
        if not declared or not clocked:
            sys.exit(f"prove_row_count: clock {clock} of {name} not declared or not used")
    # the first entry's flags run on the free clock
    text = text.replace("assign flag_clk = clk;", "assign flag_clk_enable = 1'b1;")
    if re.search(r"\bbira_clock_gate\b|posedge \w+_clk\b", text):
        sys.exit(f"prove_row_count: a gated clock of {name} is left")
    return text


def analyzer(source, module, stuck):
    """A copy of the analyzer with a probe port, and the row count bits of `stuck` (entry to mask) read as 0."""
    if len(re.findall(r"\brow_count\b", source)) != 5:
        sys.exit("prove_row_count: bira_analyzer reads row_count in places the mutant copy does not cover")
    text = source.replace("module bira_analyzer", f"module {module}")
    text = replace(text, "  output wire [1348:0] image\n);",
                   f"  output wire [1348:0] image,\n  output wire [{PROBE_WIDTH - 1}:0] probe\n);", "bira_analyzer")
    text = replace(text, "  reg  [1:0]   status;\n",
                   "  reg  [1:0]   status;\n  wire [47:0]  row_count_stored;\n  wire [47:0]  col_count_stored;\n",
                   "bira_analyzer")

    # The mutant sits on the flop's Q, so the count's own increment reads the stuck bit too.
    masks = "".join(f"(index == {entry}) ? 2'd{mask} : " for entry, mask in stuck.items()) + "2'd0"
    text = replace(text, "      reg [1:0] row_count;\n",
                   f"      reg [1:0] row_count;\n      wire [1:0] row_count_read = row_count & ~({masks});\n",
                   "bira_analyzer")
    text = replace(text, "row_count <= write_entry ? new_row_count : row_count + ",
                   "row_count <= write_entry ? new_row_count : row_count_read + ", "bira_analyzer")
    text = replace(text, "assign row_count_low[index] = row_count[0];", "assign row_count_low[index] = row_count_read[0];",
                   "bira_analyzer")
    text = replace(text, "assign row_count_high[index] = row_count[1];",
                   "assign row_count_high[index] = row_count_read[1];\n"
                   "      assign row_count_stored[2*index +: 2] = row_count;\n"
                   "      assign col_count_stored[2*index +: 2] = col_count;", "bira_analyzer")
    text = replace(text, "\nendmodule", "\n  assign probe = {" + ", ".join(name for name, _ in PROBE) + "};\n\nendmodule", "bira_analyzer")
    return text


def sby(folder, sources, top, mode, depth, engine):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in sources.items():
        (folder / name).write_text(text)
    (folder / "proof.sby").write_text(SBY.format(mode=mode, depth=depth, engine=engine, read=" ".join(sources),
                                                 top=top, files="\n".join(sources)))
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=120)
        log = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        log = "prove_row_count: time-out after 120 s\n"
    (folder / "sby.log").write_text(log)
    found = re.search(r"DONE \((\w+), rc=\d+\)", log)
    return found[1] if found else "no verdict"


def cut(source):
    """The analyzer with its store decision free except for the row-full flag and the full store, both of
    which a clear overrides, since its record is decided against an empty store."""
    text = replace(source, "  input  wire          scan_en,\n",
                   "  input  wire          scan_en,\n  input  wire          choice,\n", "bira_analyzer")
    return replace(text, "  wire store = accepted & ~too_many_pivots & (~entry_valid[23] | clear);",
                   "  wire store = choice & (clear | (~row_full & ~entry_valid[23]));", "bira_analyzer")


def facts(entries):
    """Invariants and lemmas of the store, in Verilog, with their names and bits."""
    row = lambda entry: f"rows[{10 * entry} +: 10]"
    count = lambda entry: f"counts[{2 * entry} +: 2]"
    invariants = [("fill", "~|(valid[23:1] & ~valid[22:0])"),
                  ("reset", f"!record_valid || probe_a[{probe_bit('local_rst_n')}]")]

    # The registered matches of a held record, with the newest entry's record-to-record compare,
    # cover exactly the stored fails on its row.
    invariants += [(f"match{entry}", f"!record_valid || row_match[{entry}] == (valid[{entry}] && {row(entry)} == record[15:6])")
                   for entry in range(ENTRIES)]

    # Entries of one row hold one count, and a stuck entry's count above 0 has another entry on its row.
    invariants += [(f"count{i}_{j}", f"!(valid[{i}] && valid[{j}] && {row(i)} == {row(j)}) || {count(i)} == {count(j)}")
                   for i, j in PAIRS]
    for entry in entries:
        others = " || ".join(f"(valid[{j}] && {row(j)} == {row(entry)})" for j in range(ENTRIES) if j != entry)
        invariants.append((f"sibling{entry}", f"!valid[{entry}] || {count(entry)} == 2'd0 || {others}"))

    # Same-cycle lemmas. The OR of the matched counts is each matched entry's count, and without a
    # stuck entry the others' OR is still its count.
    lemmas = [(f"before{entry}_{bit}", f"!record_valid || !row_match[{entry}] || before[{bit}] == counts[{2 * entry + bit}]")
              for entry in range(ENTRIES) for bit in (0, 1)]
    for entry in entries:
        rest = f"~24'd{1 << entry}"
        lemmas.append((f"others{entry}", f"!record_valid || !row_match[{entry}] || {count(entry)} == 2'd0 || "
                                         f"{{|(row_match & high & {rest}), |(row_match & low & {rest})}} == {count(entry)}"))

    text = "\n".join(f"  assign invariant[{index}] = {expression};" for index, (_, expression) in enumerate(invariants))
    text += "\n\n" + "\n".join(f"  assign lemma[{index}] = {expression};" for index, (_, expression) in enumerate(lemmas))
    return text, [name for name, _ in invariants], [name for name, _ in lemmas]


def tile(top, analyzer_name, entries, mutant=""):
    text, invariants, lemmas = facts(entries)
    return TILE.format(top=top, probe_top=PROBE_WIDTH - 1, analyzer=analyzer_name, index=ANALYZER,
                       choice=".choice(choice), " if analyzer_name == "analyzer_cut" else "",
                       images="image_a, 1349'd0" if ANALYZER == 1 else "1349'd0, image_a",
                       match_bottom=probe_bit("row_match"), lows=", ".join(f"counts[{2 * i}]" for i in reversed(range(ENTRIES))),
                       highs=", ".join(f"counts[{2 * i + 1}]" for i in reversed(range(ENTRIES))),
                       invariant_top=len(invariants) - 1, lemma_top=len(lemmas) - 1, facts=text,
                       mutant=mutant), invariants, lemmas


def prove(folder, sources, top, checks):
    """Runs yosys sat on `checks` (name, command, expected) in THREADS processes, one design load each."""
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in sources.items():
        (folder / name).write_text(text)
    load = [f"read -formal {' '.join(sources)}", f"prep -flatten -top {top}", "async2sync", "opt_clean"]

    def worker(part):
        script = list(load)
        for name, command, _ in checks[part::THREADS]:
            script.append(f"tee -q -o {name}.txt {command} -timeout {TIMEOUT}")
        (folder / f"part{part}.ys").write_text("\n".join(script) + "\n")
        done = subprocess.run(["yosys", "-q", "-l", f"part{part}.log", f"part{part}.ys"], cwd=folder,
                              capture_output=True, text=True)
        return done.returncode

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        codes = list(pool.map(worker, range(THREADS)))
    results = []
    for name, _, expected in checks:
        report = folder / f"{name}.txt"
        text = report.read_text() if report.exists() else ""
        if "TIMEOUT" in text:
            seen = "time-out"
        elif "Induction step proven: SUCCESS!" in text or "SAT proof finished - no model found: SUCCESS!" in text:
            seen = "PASS"
        elif "model found: FAIL!" in text or "proof failed" in text:
            seen = "FAIL"
        else:
            seen = "no verdict"
        results.append((name, seen, expected))
    if any(codes):
        results.append(("yosys", "crashed", "PASS"))
    return results


def main(argv):
    if len(argv) % 2:
        sys.exit("usage: prove_row_count.py [ENTRY BIT ...]")
    mutants = [(int(argv[i]), int(argv[i + 1])) for i in range(0, len(argv), 2)] or SURVIVORS
    for entry, bit in mutants:
        if not (0 <= entry < ENTRIES and bit in (0, 1)):
            sys.exit(f"prove_row_count: no row count bit {entry} {bit}")
    entries = sorted(set(entry for entry, _ in mutants))

    source = (RTL / "bira_analyzer.v").read_text()
    common = {
        "bira_skid_buffer.v": enables((RTL / "bira_skid_buffer.v").read_text(), "bira_skid_buffer"),
        "bira_dispatch.v": enables((RTL / "bira_dispatch.v").read_text(), "bira_dispatch"),
    }
    failed = 0

    def report(task, results, start):
        nonlocal failed
        wrong = [(name, seen, expected) for name, seen, expected in results if seen != expected]
        failed += bool(wrong)
        summary = f"{len(results) - len(wrong)} of {len(results)} as expected"
        if wrong:
            summary += ", first " + " ".join(f"{name} {seen} ({expected} expected)" for name, seen, expected in wrong[:3])
        print(f"{'FAIL' if wrong else 'PASS'} {task}: {summary}, {time.monotonic() - start:.0f} s (logs {OUT / task})",
              flush=True)

    # invariants of the store, on the analyzer with a free store decision
    start = time.monotonic()
    store, invariants, lemmas = tile("store", "analyzer_cut", entries)
    sources = dict(common, **{"analyzer_cut.v": enables(cut(analyzer(source, "analyzer_cut", {})), "bira_analyzer"),
                              "store.sv": store})
    checks = [(name, f"{INDUCTION} -set previous 1 -prove invariant[{index}] 1", "PASS")
              for index, name in enumerate(invariants)]
    checks += [(name, f"sat -seq 1 -set-assumes -set present 1 -prove lemma[{index}] 1", "PASS")
               for index, name in enumerate(lemmas)]
    report("store", prove(OUT / "store", sources, "store", checks), start)

    # each mutant against the real analyzer
    real = enables(analyzer(source, "analyzer_real", {}), "bira_analyzer")
    for entry, bit in mutants:
        start = time.monotonic()
        other = f"analyzer_{entry}_{bit}"
        # Bit 1 stuck leaves only that stored bit unread. Bit 0 stuck also stops its carry, so the
        # copy's stored bit 1 can only trail the real one.
        mask = (1 << (2 * entry + bit)) if bit else (3 << (2 * entry))
        relation = f"!probe_b[{2 * entry + 1}] || probe_a[{2 * entry + 1}]" if bit == 0 else "1'b1"
        mutant = MUTANT.format(probe_top=PROBE_WIDTH - 1, other=other, index=ANALYZER, mask=f"{PROBE_WIDTH}'d{mask}",
                               relation=relation)
        miter, _, _ = tile("miter", "analyzer_real", entries, mutant)
        sources = dict(common, **{"analyzer_real.v": real,
                                  f"{other}.v": enables(analyzer(source, other, {entry: 1 << bit}), "bira_analyzer"),
                                  "miter.sv": miter})
        checks = [(name, f"{INDUCTION} -set proved 1 -set previous_equal 1 -prove equal[{index}] 1", "PASS")
                  for index, name in enumerate(["images", "state", "trailing"])]
        report(f"entry{entry}_bit{bit}", prove(OUT / f"entry{entry}_bit{bit}", sources, "miter", checks), start)

    # control: bit 1 stuck in every entry, which the bench catches
    start = time.monotonic()
    other = "analyzer_every_1"
    mutant = MUTANT.format(probe_top=PROBE_WIDTH - 1, other=other, index=ANALYZER,
                           mask=f"{PROBE_WIDTH}'d{int('10' * ENTRIES, 2)}", relation="1'b1")
    miter, _, _ = tile("miter", "analyzer_real", entries, mutant)
    miter = replace(miter, "\nendmodule", "\n  always @(*) assert (equal[0]);\nendmodule", "miter")
    sources = dict(common, **{"analyzer_real.v": real,
                              f"{other}.v": enables(analyzer(source, other, {entry: 2 for entry in range(ENTRIES)}),
                                                    "bira_analyzer"),
                              "miter.sv": miter})
    seen = sby(OUT / "every_bit1", sources, "miter", "bmc", 14, "smtbmc yices")
    report("every_bit1", [("images", seen, "FAIL")], start)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
