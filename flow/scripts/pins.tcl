# IO pins of ifdfe, in the order of the pin order file

source $::env(FLOW_DIR)/scripts/geometry.tcl

set die [$block getDieArea]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set track_offset 0.23
set track_pitch 0.46

set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set pins {}
  foreach word [lrange $line 3 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $word
    }
  }
  lassign $line edge region pitch

  # Centre the group on its region, on the met2 tracks
  set span [expr {$pitch * ([llength $pins] - 1)}]
  set centre [expr {$column_x($region) + $column_width($region) / 2.0}]
  set x [expr {$centre - $span / 2.0}]
  set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  set y [expr {$edge eq "south" ? $die_ly : $die_uy}]
  foreach pin $pins {
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 901 "Pin order file names $pin, which is not a port of ifdfe."
    }
    place_pin -pin_name $pin -layer met2 -location [list $x $y] -pin_size {0.28 2.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
close $order

# Every port must have its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] is missing from the pin order file."
  }
}
