# Route guides of nets routed again on a routed database
# On a routed database the global router counts every existing wire as a
# blockage: met1 keeps 121,000 of the 348,000 resources that the first global
# route had, and met2 135,000 of 329,000 (run 011, repair round 1). Where a
# channel is full in that count, the incremental route sends a net far round:
# slew_net29023, 170 um from driver to load, got guides of 4,228 um out to
# the die's edge, and the detailed router followed them (3,476 um of wire,
# 0.63 pF, 2.89 ns of slew). The routed repair frees the wires of the nets
# that it will route again before the global route starts, and reports the
# nets that are still detoured. box_guides gives a net guides of its own:
# strips over its pins' box, a few global cells wider, on every routing
# layer, one for each row of global cells on horizontal layers and each
# column on vertical ones, overlapping from layer to layer in every cell.
# On 54 nets of a repair round the detailed router then converged slowly
# (1,068 violations after ten iterations, against 48 with the global route's
# guides), so the flow does not use it for the base.

# Guide length against the pins' box, in micrometres
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy]) / 1000.0}]
  }
  return $length
}

proc pin_box_length {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / 1000.0}]
}

# Nets whose guides are more than three times their pins' box and 100 um
# longer. Guides overlap from layer to layer, so a straight net's guides
# come to about twice its box.
proc detoured_nets {nets} {
  set detoured {}
  foreach net $nets {
    if {[llength [$net getGuides]] > 0 && [guide_length $net] > 3.0 * [pin_box_length $net] + 100.0} {
      lappend detoured $net
    }
  }
  return $detoured
}

proc box_guides {nets layer_names margin_cells} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set die [$block getDieArea]
  set layers {}
  foreach name $layer_names {
    lappend layers [$tech findLayer $name]
  }
  set created 0
  foreach net $nets {
    set box [$net getTermBBox]
    # Global cells are of equal size but the last
    set cell [expr {[lindex $columns 1] - [lindex $columns 0]}]
    set margin [expr {$margin_cells * $cell}]
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    set net_columns {}
    foreach x $columns {
      if {$x + $cell > $x_low && $x <= $x_high && $x < [$die xMax]} {
        lappend net_columns $x
      }
    }
    set net_rows {}
    foreach y $rows {
      if {$y + $cell > $y_low && $y <= $y_high && $y < [$die yMax]} {
        lappend net_rows $y
      }
    }
    set left [lindex $net_columns 0]
    set right [expr {min([lindex $net_columns end] + $cell, [$die xMax])}]
    set bottom [lindex $net_rows 0]
    set top [expr {min([lindex $net_rows end] + $cell, [$die yMax])}]
    $net clearGuides
    foreach layer $layers {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        foreach y $net_rows {
          set strip [odb::Rect]
          $strip init $left $y $right [expr {min($y + $cell, [$die yMax])}]
          odb::dbGuide_create $net $layer $layer $strip 0
          incr created
        }
      } else {
        foreach x $net_columns {
          set strip [odb::Rect]
          $strip init $x $bottom [expr {min($x + $cell, [$die xMax])}] $top
          odb::dbGuide_create $net $layer $layer $strip 0
          incr created
        }
      }
    }
  }
  return $created
}

# After global_route -end_incremental: the detoured nets among those routed
# again get guides of their own. Returns their number.
proc replace_detoured_guides {nets} {
  set detoured [detoured_nets $nets]
  set before 0
  set box 0
  foreach net $detoured {
    set before [expr {$before + [guide_length $net]}]
    set box [expr {$box + [pin_box_length $net]}]
  }
  set created [box_guides $detoured {met1 met2 met3 met4} 2]
  utl::info FLW 965 [format "Route guides: %d of %d nets detoured (%.0f um of guides over %.0f um of pin boxes), %d guides of their own" \
    [llength $detoured] [llength $nets] $before $box $created]
  return [llength $detoured]
}

# The nets among those routed again whose guides are still detoured, counted
proc report_detoured_nets {nets} {
  set detoured [detoured_nets $nets]
  set guides 0
  set box 0
  foreach net $nets {
    set guides [expr {$guides + [guide_length $net]}]
    set box [expr {$box + [pin_box_length $net]}]
  }
  utl::info FLW 966 [format "Route guides: %.0f um over %.0f um of pin boxes on %d nets, %d detoured: %s" \
    $guides $box [llength $nets] [llength $detoured] [lmap net [lrange $detoured 0 9] {$net getName}]]
  return [llength $detoured]
}
