# Scan flop swap
# scan_replace crashes on this kit, so each DFFHQN is replaced here by its SDFH twin (RVT),
# with SE on scan_en. SI stays open until the chains are stitched after a first placement.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set flop_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]+)_ASAP7_75t_[A-Z]+$} $flop_name {SDFH\1_ASAP7_75t_R} scan_name]} continue
  set scan_master [$db findMaster $scan_name]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop, since no other sequential cell can join a chain.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [join [lrange $left 0 19] {, }]"
}

puts "Scan swap: $swapped flops replaced by SDFH"
