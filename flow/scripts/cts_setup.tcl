# Clock wire estimate
# The platform's default clock wire is 51 ohm/um, while the tree runs on M4 to M6 and M5 has 19.
set_wire_rc -clock -layer M5

# Scan clock nets and the APB clock's port net
# The flow times the functional mode, in which the scan clocks are held, so the tree builder leaves
# their nets alone. At the top they run from the north edge to the tiles and the clock muxes, so
# they are buffered here as plain nets. apb_pclk has one sink, its clock mux, so the tree builder
# skips its net (CTS-0041), which crossed the die unbuffered (3.0 ns of slew at its mux in the first
# sign-off run of the top); its clock is taken off while the net is buffered. Stages are at most
# 60 um, since 100 um stages left up to 84 ps of slew at the tiles' scan clock pins (TT, limit 60).
set block [ord::get_db_block]
set scan_clocks [get_ports -quiet scan_clk*]
if {[llength $scan_clocks]} {
  unset_case_analysis $scan_clocks
  if {[llength [get_clocks -quiet apb_pclk]]} {
    delete_clock [get_clocks apb_pclk]
  }

  # test_mode is held by case analysis and the repair leaves a net that only a port drives, so it
  # reached the clock muxes' selects with 2.7 ns of slew in the second sign-off run of the top.
  # It gets a buffer beside its pin first, and the repair then buffers that buffer's net.
  set port [get_ports -quiet test_mode]
  if {[llength $port]} {
    unset_case_analysis $port
    set bterm [sta::sta_to_db_port $port]
    set box [$bterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x $y] -buffer_name test_mode_port_buffer -net_name test_mode_port_net
  }

  # The APB clock's own nets are left to the tree builder. As plain nets the repair split the read
  # data registers' gated net into three tiers, which the tree builder then built as nested trees,
  # and in shift those registers trailed scan_clk0's mean by 288 ps at SS (sign-off limit 250).
  set apb_clock_nets [get_nets -quiet -of_objects \
    [get_pins -quiet {u_test_ctrl/u_apb_clock_mux/u_select/Y u_apb_regs/*/u_icg/GCLK}]]
  if {[llength $apb_clock_nets]} {
    set_dont_touch $apb_clock_nets
  }

  estimate_parasitics -placement
  repair_design -max_wire_length 60 -verbose
  if {[llength $apb_clock_nets]} {
    puts "APB clock nets kept from the repair: [join [lsort [lmap net $apb_clock_nets {get_full_name $net}]] {, }]"
    unset_dont_touch $apb_clock_nets
  }
  read_sdc $::env(BIRA_FLOW_SDC)
}
