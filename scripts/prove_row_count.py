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
TIMEOUT = 120
THREADS = 2
ENGINE = "smtbmc yices"
PROPERTIES = 77

# The row matches of the decision, then everything the analyzer holds that the image leaves out, with
# the stored counts at the bottom.
PROBE = [("row_match", 24), ("row_match_held", 24), ("col_match_held", 24), ("pivot_row_match_held", 6),
         ("pivot_col_match_held", 6), ("same_row", 1), ("same_col", 1), ("written", 1), ("written_pivot", 1),
         ("local_rst_n", 1), ("pivot_valid", 6), ("col_count_stored", 48), ("row_count_stored", 48)]
PROBE_WIDTH = sum(width for _, width in PROBE)


def probe_bit(name):
    return sum(width for _, width in PROBE[[entry for entry, _ in PROBE].index(name) + 1:])

TILE_MITER = """module miter #(
  parameter TARGET = -1
) (
  input wire        clk,
  input wire        rst_n,
  input wire        in_valid,
  input wire [23:0] in_data,
  input wire        load_ready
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
  wire [1348:0] image_b;
  wire [{probe_top}:0] probe_a;
  wire [{probe_top}:0] probe_b;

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

  analyzer_real a (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .fail_row(record[15:6]), .fail_col(record[5:0]),
    .next_load(compare_load), .next_row(compare_record[15:6]), .next_col(compare_record[5:0]),
    .select(select[{analyzer}]), .clear(clear[{analyzer}]), .image(image_a), .probe(probe_a)
  );

  {other} b (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .fail_row(record[15:6]), .fail_col(record[5:0]),
    .next_load(compare_load), .next_row(compare_record[15:6]), .next_col(compare_record[5:0]),
    .select(select[{analyzer}]), .clear(clear[{analyzer}]), .image(image_b), .probe(probe_b)
  );

  // stored fails of the real copy
  wire [23:0]  valid = image_a[23:0];
  wire [239:0] rows = image_a[263:24];
  wire [47:0]  counts = probe_a[47:0];
  wire [23:0]  row_match = probe_a[{match_bottom} +: 24];
  wire [{last}:0] holds;
  wire [575:0] same_count;
  wire [575:0] sibling;

  // the mutant shows nowhere
  assign holds[0] = image_a == image_b;
  assign holds[1] = (probe_a & ~{mask}) == (probe_b & ~{mask});
  assign holds[2] = {relation};

  // The stored fails fill up from entry 0, and the store leaves reset before a record can be held.
  assign holds[3] = ~|(valid[23:1] & ~valid[22:0]);
  assign holds[4] = !record_valid || probe_a[{reset_bit}];

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 24; i = i + 1) begin : g_entry
      // The registered matches of a held record, with the newest entry's record-to-record compare,
      // cover exactly the stored fails on its row.
      assign holds[5 + i] = !record_valid || row_match[i] == (valid[i] && rows[10*i +: 10] == record[15:6]);

      // Entries of one row hold one count, and a count above 0 has another entry on its row.
      for (j = 0; j < 24; j = j + 1) begin : g_other
        assign sibling[24*i + j] = i != j && valid[i] && valid[j] && rows[10*i +: 10] == rows[10*j +: 10];
        assign same_count[24*i + j] = !sibling[24*i + j] || counts[2*i +: 2] == counts[2*j +: 2];
      end
      assign holds[29 + i] = &same_count[24*i +: 24];
      assign holds[53 + i] = !valid[i] || counts[2*i +: 2] == 2'd0 || |sibling[24*i +: 24];
    end
  endgenerate

  // A proof of one property may assume all of them in the cycle before, which is sound since the
  // first property to fail would fail with all of them holding before.
  reg             started;
  reg [{last}:0] held;

  always @(posedge clk) begin
    started <= 1'b1;
    held <= holds;
  end

  always @(*) begin
    // proved by the dispatch task of this script
    assume (!(select[0] & clear[0]) && !(select[1] & clear[1]));
    if (TARGET < 0) begin
      assert (&holds);
    end else begin
      assume (!started || &held);
      assert (holds[TARGET]);
    end
  end
endmodule
"""

DISPATCH_MITER = """module miter (
  input wire       clk,
  input wire       rst_n,
  input wire       record_valid,
  input wire       record_last,
  input wire [6:0] record_region,
  input wire       next_load,
  input wire [6:0] next_region,
  input wire       load_ready
);
  wire [1:0] select;
  wire [1:0] clear;

  bira_dispatch #(.REGIONS(2)) u_dispatch (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .record_valid(record_valid), .record_ready(),
    .record_last(record_last), .record_region(record_region), .next_load(next_load),
    .next_region(next_region), .select(select), .clear(clear), .images({{2698{{1'b0}}}}),
    .load_valid(), .load_ready(load_ready), .load_skip(), .load_region(), .load_image()
  );

  always @(*) begin
    assert (!(select[0] & clear[0]) && !(select[1] & clear[1]));
  end
endmodule
"""

# Every flop starts at zero, as in sign-off's own proofs. Induction then starts from any state that
# meets the stated invariants, which every state after a reset does.
SBY = """[options]
mode {mode}
depth {depth}

[engines]
{engine}

[script]
read -formal {read}
{setup}prep -top miter
zinit -all

[files]
{files}
"""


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


def run(folder, sources, miter, mode, depth, engine, target=None):
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in sources.items():
        (folder / name).write_text(text)
    (folder / "miter.sv").write_text(miter)
    files = list(sources) + ["miter.sv"]
    setup = f"chparam -set TARGET {target} miter\n" if target is not None else ""
    (folder / "proof.sby").write_text(SBY.format(mode=mode, depth=depth, engine=engine, read=" ".join(files),
                                                 setup=setup, files="\n".join(files)))
    try:
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                              timeout=TIMEOUT)
        log = done.stdout + done.stderr
    except subprocess.TimeoutExpired:
        log = f"prove_row_count: time-out after {TIMEOUT} s\n"
    (folder / "sby.log").write_text(log)
    found = re.search(r"DONE \((\w+), rc=\d+\)", log)
    return found[1] if found else "no verdict"


def main(argv):
    if len(argv) % 2:
        sys.exit("usage: prove_row_count.py [ENTRY BIT ...]")
    mutants = [(int(argv[i]), int(argv[i + 1])) for i in range(0, len(argv), 2)] or SURVIVORS
    for entry, bit in mutants:
        if not (0 <= entry < ENTRIES and bit in (0, 1)):
            sys.exit(f"prove_row_count: no row count bit {entry} {bit}")

    source = (RTL / "bira_analyzer.v").read_text()
    common = {
        "bira_skid_buffer.v": enables((RTL / "bira_skid_buffer.v").read_text(), "bira_skid_buffer"),
        "bira_dispatch.v": enables((RTL / "bira_dispatch.v").read_text(), "bira_dispatch"),
    }
    real = enables(analyzer(source, "analyzer_real", {}), "bira_analyzer")

    def copy(name, stuck):
        return enables(analyzer(source, name, stuck), "bira_analyzer")

    # name, miter, mutant copy, mask of its stored bits, expected verdict, mode, depth
    proofs = [("dispatch", DISPATCH_MITER, None, 0, "PASS", "prove", 1)]
    for entry, bit in mutants:
        # Bit 1 stuck leaves only that stored bit unread. Bit 0 stuck also stops its carry, so the
        # copy's stored bit 1 can only trail the real one.
        mask = (1 << (2 * entry + bit)) if bit else (3 << (2 * entry))
        proofs.append((f"entry{entry}_bit{bit}", TILE_MITER, copy(f"analyzer_{entry}_{bit}", {entry: 1 << bit}), mask,
                       "PASS", "prove", 1))
    # control: bit 1 stuck in every entry, which the bench catches
    proofs.append(("every_bit1", TILE_MITER, copy("analyzer_every_1", {entry: 2 for entry in range(ENTRIES)}),
                   int("10" * ENTRIES, 2), "FAIL", "bmc", 14))

    failed = 0
    for task, template, mutant, mask, verdict, mode, depth in proofs:
        start = time.monotonic()
        sources = dict(common)
        other = None
        if mutant is not None:
            other = re.search(r"module (\w+)", mutant)[1]
            sources["analyzer_real.v"] = real
            sources[f"{other}.v"] = mutant
        relation = "1'b1"
        stuck = re.fullmatch(r"entry(\d+)_bit0", task)
        if stuck:
            relation = f"!probe_b[{2 * int(stuck[1]) + 1}] || probe_a[{2 * int(stuck[1]) + 1}]"
        miter = template.format(probe_top=PROBE_WIDTH - 1, other=other, analyzer=ANALYZER, last=PROPERTIES - 1,
                                images="image_a, 1349'd0" if ANALYZER == 1 else "1349'd0, image_a",
                                match_bottom=probe_bit("row_match"), reset_bit=probe_bit("local_rst_n"),
                                mask=f"{PROBE_WIDTH}'d{mask}", relation=relation)
        if template is TILE_MITER and mode == "prove":
            # one proof for each property, two at a time
            with ThreadPoolExecutor(max_workers=THREADS) as pool:
                verdicts = list(pool.map(lambda target: run(OUT / task / f"p{target}", sources, miter, mode, depth,
                                                            ENGINE, target), range(PROPERTIES)))
            unproved = [target for target, seen in enumerate(verdicts) if seen != "PASS"]
            seen = "PASS" if not unproved else f"{verdicts[unproved[0]]} on property {unproved[0]}"
            log = OUT / task / f"p{unproved[0] if unproved else 0}" / "sby.log"
        else:
            engine = "abc pdr" if template is DISPATCH_MITER else ENGINE
            seen = run(OUT / task, sources, miter, mode, depth, engine)
            log = OUT / task / "sby.log"
        good = seen == verdict
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {task}: {mode} {seen}, {verdict} expected, "
              f"{time.monotonic() - start:.0f} s (log {log})", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
