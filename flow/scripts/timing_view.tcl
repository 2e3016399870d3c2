# Liberty of every corner, as sign-off reads it
# A clock gate held open by SE (shift mode) passes no rising edge in OpenSTA, because the condition
# on its falling arc disables the default arc, and every register behind it would read as
# unclocked. The sequential Liberty is read from a copy without that condition.
proc timing_view {lib} {
  if {[file extension $lib] ne ".lib"} { return $lib }
  set file [open $lib]
  set text [read $file]
  close $file
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} { return $lib }
  file mkdir $::env(OBJECTS_DIR)/liberty
  set copy $::env(OBJECTS_DIR)/liberty/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner [timing_view $lib]
  }
}
