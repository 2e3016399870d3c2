# Cells left inside the regions join them
# The detailed placer keeps every other cell out of a region. The port buffers, the repair's new
# buffers and the top's own gates that placement left inside a region would be carried out of it,
# away from the pins they serve, so each joins the group of the region it lies in.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set inside 0
    foreach area [$region getBoundaries] {
      if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
      break
    }
  }
}
puts "Region cells: $joined free cells joined the region they lie in"

# Group members moved into their region
# The resizer gives a new buffer its driver's group wherever it places it. The detailed placer's
# search for a group member starts inside the group's box, so a member left outside it fails, and
# the placer then packs the whole group toward the region's edges: one buffer 0.22 um left of the
# counters' region emptied the middle of the band and global route never ended.
set moved 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$inst isFixed]} continue
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set best ""
  foreach area [$region getBoundaries] {
    set x [expr {min(max([$box xMin], [$area xMin]), [$area xMax] - $width)}]
    set y [expr {min(max([$box yMin], [$area yMin]), [$area yMax] - $height)}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
}
puts "Region cells: $moved group members moved into their region"
