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
