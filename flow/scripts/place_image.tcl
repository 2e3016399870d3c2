# Instance outlines of the placed level by unit, for place_image.py
# Each instance goes to the first pattern of BIRA_IMAGE_UNITS that matches its name, else to "other".

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set file [open $::env(BIRA_IMAGE_BOXES) w]
set die [$block getDieArea]
puts $file "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set unit other
  if {[[$inst getMaster] isBlock]} {
    set unit block
  } elseif {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  foreach pattern $::env(BIRA_IMAGE_UNITS) {
    if {[string match $pattern $name]} { set unit $pattern; break }
  }
  set box [$inst getBBox]
  puts $file "$unit inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file
