// Two chains of three flops on two scan clocks, shifted at 5 ns the way dft/bira_top.stil shifts.
// scan_clk0 rises at 1 ns, so scan_in[0] is forced after its pulse and takes its data one vector
// ahead. scan_clk1 rises at 4.75 ns and rests high.
STIL 1.0 { Design 2005; }

Signals {
  "scan_clk0" In; "scan_clk1" In; "scan_en" In; "test_mode" In;
  "scan_in[0]" In; "scan_in[1]" In; "scan_out[0]" Out; "scan_out[1]" Out;
}

SignalGroups {
  "_scan_clk" = '"scan_clk0" + "scan_clk1"';
  "_si" = '"scan_in[0]" + "scan_in[1]"' { ScanIn; }
  "_so" = '"scan_out[0]" + "scan_out[1]"' { ScanOut; }
  "_control" = '"scan_en" + "test_mode"';
}

ScanStructures {
  ScanChain "chain0" { ScanLength 3; ScanIn "scan_in[0]"; ScanOut "scan_out[0]"; ScanEnable "scan_en"; ScanMasterClock "scan_clk0"; }
  ScanChain "chain1" { ScanLength 3; ScanIn "scan_in[1]"; ScanOut "scan_out[1]"; ScanEnable "scan_en"; ScanMasterClock "scan_clk1"; }
}

Timing {
  WaveformTable "_shift_WFT_" {
    Period '5ns';
    Waveforms {
      "scan_clk0" { 01 { '0ns' D/U; } P { '0ns' D; '1ns' U; '3.5ns' D; } }
      "scan_in[0]" { 01 { '2ns' D/U; } }
      "scan_out[0]" { LHX { '0ns' L/H/X; } }
      "scan_clk1" { 01 { '0ns' D/U; } P { '0ns' U; '2.25ns' D; '4.75ns' U; } }
      "scan_in[1]" { 01 { '0.75ns' D/U; } }
      "scan_out[1]" { LHX { '0ns' X; '3.75ns' L/H/X; } }
      "_control" { 01 { '0ns' D/U; } }
    }
  }
}

PatternBurst "_burst_" { PatList { "chain_test"; } }
PatternExec { PatternBurst "_burst_"; }

Procedures {
  "load_unload" {
    W "_shift_WFT_";
    C { "test_mode" = 1; "_scan_clk" = 01; "_so" = XX; }
    "scan_enable": V { "scan_en" = 1; }
    "preload": V { "scan_in[0]" = #; }
    Shift { V { "_si" = ##; "_so" = ##; "_scan_clk" = PP; } }
  }
}

MacroDefs {
  "test_setup" {
    W "_shift_WFT_";
    C { "_control" = 00; "_scan_clk" = 00; "_si" = 00; "_so" = XX; }
    "enter": V { "test_mode" = 1; }
    "rest": V { "_scan_clk" = 01; }
  }
}

Pattern "chain_test" {
  W "_shift_WFT_";
  "setup": Macro "test_setup";
  "load": Call "load_unload" {
    "scan_in[0]" = 1010; "scan_in[1]" = 110;
    "scan_out[0]" = XXX; "scan_out[1]" = XXX;
  }
  "unload": Call "load_unload" {
    "scan_in[0]" = 0000; "scan_in[1]" = 000;
    "scan_out[0]" = HLH; "scan_out[1]" = HHL;
  }
}
