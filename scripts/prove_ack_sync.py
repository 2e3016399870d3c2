#!/usr/bin/env python3
"""Proves that an inverted first stage of the APB domain's acknowledge synchronizer changes no output.

RTL_DIR may point at another copy of rtl/ (used to see the proof fail where the mutant shows).
"""

import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RTL = Path(os.environ.get("RTL_DIR", REPOSITORY / "rtl"))
OUT = REPOSITORY / "build" / "formal" / "ack_sync"

OUTPUTS = ["prdata", "pready", "pslverr", "request_toggle", "request_address", "request_clear"]
INPUTS = ["clk", "rst_n", "scan_en", "psel", "penable", "pwrite", "paddr", "pwdata", "pstrb", "ack_toggle",
          "core_ready", "holding"]

MITER = """module miter (
  input wire clk, input wire rst_n, input wire scan_en, input wire psel, input wire penable, input wire pwrite,
  input wire [11:0] paddr, input wire [31:0] pwdata, input wire [3:0] pstrb,
  input wire ack_toggle, input wire core_ready, input wire [31:0] holding
);
  wire [31:0] prdata_a, prdata_b;
  wire pready_a, pready_b, pslverr_a, pslverr_b, request_toggle_a, request_toggle_b, request_clear_a, request_clear_b;
  wire [4:0] request_address_a, request_address_b;

  apb_real a ({ports_a});
  {other} b ({ports_b});

  always @(*) begin
{asserts}
  end
endmodule
"""

# Every flop starts at zero, as in sign-off's own proofs, and every input is free in every
# cycle, the core's acknowledge, ready flag and holding register included.
SBY = """[options]
mode prove

[engines]
abc pdr

[script]
read -formal sync.v apb_real.v {other}.v miter.sv
prep -top miter
zinit -all

[files]
sync.v
apb_real.v
{other}.v
miter.sv
"""


def replace(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"prove_ack_sync: the RTL no longer holds {old!r} once")
    return text.replace(old, new)


def enables(text):
    # An ICG passes the edge when its enable was high before it, which is a flop enable
    # in one clock domain. The proof engine takes one clock, so the gates become enables.
    gates = re.findall(r"\n  wire\s+(\w+);\n\n  bira_clock_gate \w+ \(\n.*?\.enable\s+\((.*?)\),\n.*?\);\n", text, re.S)
    if len(gates) != 2:
        sys.exit("prove_ack_sync: expected the request and read clock gates of bira_apb_regs")
    for clock, enable in gates:
        text = re.sub(rf"\n  wire\s+{clock};\n\n  bira_clock_gate \w+ \(\n.*?\);\n", "\n", text, count=1, flags=re.S)
        text = replace(text, f"always @(posedge {clock}) begin", f"always @(posedge clk) if (({enable}) | scan_en) begin")
    return text


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    regs = enables((RTL / "bira_apb_regs.v").read_text())
    sync = (RTL / "bira_sync.v").read_text()

    # The mutant: every reader of u_ack_sync's stage1 sees its complement.
    inverted_sync = replace(sync.replace("module bira_sync", "module bira_sync_inverted"),
                            "stage2 <= stage1;", "stage2 <= ~stage1;")
    copies = {
        "apb_real": regs.replace("module bira_apb_regs", "module apb_real"),
        "apb_inverted": replace(regs.replace("module bira_apb_regs", "module apb_inverted"),
                                "bira_sync u_ack_sync", "bira_sync_inverted u_ack_sync"),
        # control: the synchronized acknowledge inverted into the change detect, which the bench catches
        "apb_control": replace(regs.replace("module bira_apb_regs", "module apb_control"),
                               "ack_synced ^ ack_last", "~ack_synced ^ ack_last"),
    }
    (OUT / "sync.v").write_text(sync + inverted_sync)
    for name, text in copies.items():
        (OUT / f"{name}.v").write_text(text)

    expected = {"apb_inverted": "PASS", "apb_control": "FAIL"}
    failed = 0
    for other, verdict in expected.items():
        folder = OUT / other
        folder.mkdir(exist_ok=True)
        for name in ("sync.v", "apb_real.v", f"{other}.v"):
            (folder / name).write_text((OUT / name).read_text())
        ports = {side: ", ".join(f".{port}({port}_{side})" if port in OUTPUTS else f".{port}({port})"
                                 for port in INPUTS + OUTPUTS) for side in "ab"}
        asserts = "\n".join(f"    assert ({port}_a == {port}_b);" for port in OUTPUTS)
        (folder / "miter.sv").write_text(MITER.format(ports_a=ports["a"], ports_b=ports["b"], other=other,
                                                      asserts=asserts))
        (folder / "proof.sby").write_text(SBY.format(other=other))
        done = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True, timeout=600)
        (folder / "sby.log").write_text(done.stdout + done.stderr)
        found = re.search(r"DONE \((\w+), rc=\d+\)", done.stdout)
        seen = found[1] if found else "no verdict"
        good = seen == verdict
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {other}: proof {seen}, {verdict} expected (log {folder.relative_to(REPOSITORY)}/sby.log)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
