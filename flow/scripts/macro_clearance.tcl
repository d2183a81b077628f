# Points moved clear of the SRAMs

# A point within reach um of an SRAM moves to clear um beyond its nearest
# edge, so that a cell is sized or placed where it will stand. The SRAMs
# are fixed from the floorplan on, so their boxes are read once a session.
proc off_macros {x y {clear 5.0} {reach ""}} {
  if {![info exists ::ifdfe_macro_boxes]} {
    set ::ifdfe_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::ifdfe_macro_boxes [$inst getBBox]
      }
    }
  }
  if {$reach eq ""} {
    set reach $clear
  }
  set clear [ord::microns_to_dbu $clear]
  set reach [ord::microns_to_dbu $reach]
  foreach box $::ifdfe_macro_boxes {
    if {$x <= [$box xMin] - $reach || $x >= [$box xMax] + $reach
        || $y <= [$box yMin] - $reach || $y >= [$box yMax] + $reach} {
      continue
    }
    set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}
