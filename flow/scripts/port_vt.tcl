# Late port registers of a routed level, earlier by the threshold voltage of their clock cells
#
# Sign-off holds each register that a port of clk reaches within 41.65 ps (5% of the period) of the
# mean clock arrival of all of clk's registers. The top balances its port registers about their own
# mean after the tree (tile_balance.tcl), and detailed routing then moved them later: on the fourth
# clean run's routed top, 369 of them lay beyond 35 ps of the mean of all registers at SS, the
# latest +51.4 ps, all in the gated groups of the lanes' port stages and of the result output
# stage. port_late in the ECO, which moves each late register one clock buffer up, moved 365 of
# them onto the gated groups' first buffers, whose loads then slowed them: the latest still read
# +44.5 ps (run record "Closure from a clean checkout: the interleaved regions").
#
# Here the clock cells above a late port register go from RVT to SLVT, nearest first: the leaf
# buffer, then the buffer above it, then the clock gate. The flavours share footprint and pins,
# so the routed wires stand as they are. A cell changes only if every register below it is a port
# register, or if it is a buffer below a clock gate, whose registers are one unit's; the tree's
# dummy loads (clkload*) count as none. Each round times the level again, up to four rounds.
# Registers still late are left to port_late in the ECO that follows, which judges them against
# the same BIRA_ECO_PORT_LATE. With port registers alone, two counter bits stayed beyond 35 ps on
# the fourth clean run's top, in gated groups with the counters' other bits; port_late moved their
# clock pins, and the ECO's incremental global route then stopped on GRT-0232 (congestion).
#
# The session reads the routed database and the parasitics that the ECO's extract step wrote from
# it (5_4_route_pre_eco.spef), and writes the database back without extracting: an extraction in
# the session would drop the router's patches from it (route_eco.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] timing_view.tcl]
source [file join [file dirname [info script]] port_balance.tcl]

# Clock pins of the registers below a clock buffer or gate, through buffers and gates
proc port_vt_sinks {cell depth} {
  if {$depth > 6} {
    error "port_vt: the tree below [get_full_name $cell] is deeper than six cells"
  }
  set sinks {}
  set out [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    set ref [get_property $inst ref_name]
    if {[string match BUF* $ref] || ([string match ICG* $ref] && [get_property $load is_clock])} {
      lappend sinks {*}[port_vt_sinks $inst [expr {$depth + 1}]]
    } elseif {[get_property $load is_clock]} {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

# Whether a clock buffer lies below a clock gate, through buffers only
proc port_vt_gated {cell} {
  while {[string match BUF* [get_property $cell ref_name]]} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
  }
  return [string match ICG* [get_property $cell ref_name]]
}

# The nearest RVT clock buffer or gate above a clock pin that is not yet SLVT and has only port
# registers below it, up to four cells up; empty if there is none
proc port_vt_candidate {pin port_names} {
  set net [get_nets -of_objects $pin]
  for {set level 0} {$level < 4} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {![string match BUF* $ref] && ![string match ICG* $ref]} {
      return {}
    }
    if {[string match *_ASAP7_75t_R $ref]} {
      if {[port_vt_gated $cell]} {
        return $cell
      }
      foreach sink [port_vt_sinks $cell 0] {
        if {![dict exists $port_names $sink]} {
          return {}
        }
      }
      return $cell
    }
    if {[string match ICG* $ref]} {
      set input [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
    }
    set net [get_nets -of_objects $input]
  }
  return {}
}

proc port_vt {target} {
  set all_pins [clk_register_pins]
  set port_pins [port_register_pins]
  set port_names [dict create]
  foreach pin $port_pins {
    dict set port_names [get_full_name $pin] 1
  }
  set swapped 0
  for {set round 0} {$round < 4} {incr round} {
    set mean [mean_arrival $all_pins]
    set cells [dict create]
    set late 0
    foreach pin $port_pins {
      if {[get_property $pin arrival_max_rise] - $mean <= $target} {
        continue
      }
      incr late
      set cell [port_vt_candidate $pin $port_names]
      if {$cell ne {}} {
        dict set cells [get_full_name $cell] $cell
      }
    }
    puts [format "Port Vt: round %d, %d port registers beyond %.1f ps of the mean of all registers, %d cells to SLVT" \
      $round $late $target [dict size $cells]]
    if {[dict size $cells] == 0} {
      break
    }
    dict for {name cell} $cells {
      set ref [get_property $cell ref_name]
      set new [regsub {_ASAP7_75t_R$} $ref _ASAP7_75t_SL]
      set master [[ord::get_db] findMaster $new]
      if {$master eq "NULL"} {
        error "port_vt: no master $new for $name"
      }
      [sta::sta_to_db_inst $cell] swapMaster $master
      incr swapped
      puts "Port Vt: $name from $ref to $new"
    }
  }
  set mean [mean_arrival $all_pins]
  set low 1e9
  set high -1e9
  set beyond 0
  foreach pin $port_pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    if {$offset > $target} {
      incr beyond
    }
  }
  puts [format "Port Vt: %d cells to SLVT, port registers %+.1f to %+.1f ps about the mean of all registers, %d beyond %.1f ps" \
    $swapped $low $high $beyond $target]
}

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BIRA_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_route_pre_eco.spef
}
puts [format "Port Vt: before, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
port_vt $::env(BIRA_ECO_PORT_LATE)
puts [format "Port Vt: after, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
