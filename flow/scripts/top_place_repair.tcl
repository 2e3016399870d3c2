# Setup repair ahead of legalization, with margin on the result ports
# Sign-off read res_data[56] at +0.2 ps where placement had read +52.7 ps (the tree's skew to the
# registers' mean, and the routed wires), so the repair sees every result port's budget 60 ps
# shorter and the output stage's drive is sized to leave placement with that much to spare. The
# budgets are read back from the constraints the step loaded. The database keeps no constraints,
# so the shorter budgets end with this step.
set margin 60
set file [open $::env(RESULTS_DIR)/2_floorplan.sdc]
set tightened 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_output_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{(res_[^\}]+)\}\]$} \
      $line -> delay port]} {
    set_output_delay [expr {$delay + $margin}] -clock clk -max [get_ports $port]
    incr tightened
  }
}
close $file
if {$tightened != 68} {
  error "$tightened result ports found with an output budget, 68 expected"
}

source [file join [file dirname [info script]] place_repair.tcl]
