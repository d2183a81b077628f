# ECO room on a placed or routed database: cells, free sites and the clock
# leaves beside it (make eco-room)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROOM_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(FLOW_DIR)/scripts/geometry.tcl

# The room's box, as floorplan.tcl draws it
set band 15.0
set room_lx [expr {$column_x(L2) + 20.0}]
set room_ux [expr {$column_x(C) - $band}]
set room_ly [expr {$row_top(2) - 100.0}]
set room_uy $row_y(3)
set room_area [expr {($room_ux - $room_lx) * ($room_uy - $room_ly)}]

proc inside {box lx ly ux uy margin} {
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  return [expr {$x >= $lx - $margin && $x <= $ux + $margin && $y >= $ly - $margin && $y <= $uy + $margin}]
}

# Cells, by kind
set logic_area 0.0
set filler_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![inside [$inst getBBox] $room_lx $room_ly $room_ux $room_uy 0.0]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
    incr count
  }
}
puts [format "ECO room (%.2f, %.2f) to (%.2f, %.2f), %.0f um2" $room_lx $room_ly $room_ux $room_uy $room_area]
puts [format "  %d cells with taps, %.0f um2, %.1f%%" $count $logic_area [expr {100.0 * $logic_area / $room_area}]]
puts [format "  fill and decap %.0f um2, free sites (everything but cells and taps) %.0f um2" \
  $filler_area [expr {$room_area - $logic_area}]]

# Clock leaves within 100 um of the room: nets that drive register clock
# pins, with their load at ss from the placement estimate or the SPEF
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/ifdfe_func.sdc
if {[info exists ::env(ROOM_SPEF)] && $::env(ROOM_SPEF) ne ""} {
  read_spef $::env(ROOM_SPEF)
} else {
  estimate_parasitics -placement
}
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set registers 0
  set near 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} { continue }
    incr registers
    if {[inside [[$iterm getInst] getBBox] $room_lx $room_ly $room_ux $room_uy 100.0]} {
      set near 1
    }
  }
  if {!$near} { continue }
  set load [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]
  puts [format "  leaf %-34s %3d registers, %.1f fF" [$net getName] $registers [expr {$load * 1.0e15}]]
  incr leaves
}
puts "  $leaves clock leaves within 100 um of the room"
