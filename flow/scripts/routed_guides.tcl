# Route guides of nets routed again on a routed database
# On a routed database the global router counts every existing wire as a
# blockage: met1 keeps 121,000 of the 348,000 resources that the first global
# route had, and met2 135,000 of 329,000 (run 011, repair round 1). Where a
# channel is full in that count, the incremental route sends a net far round:
# slew_net29023, 170 um from driver to load, got guides of 4,228 um out to
# the die's edge, and the detailed router followed them (3,476 um of wire,
# 0.63 pF, 2.89 ns of slew). The routed repair frees the wires of the nets
# that it will route again before the global route starts, and reports the
# nets that are still detoured. Guides of a net's own over its pins' box for
# every net routed again (run 012's trial) left the detailed router
# converging slowly (1,068 violations after ten iterations on 54 nets,
# against 48 with the global route's guides), so only the detoured nets of
# the rounds that ROUTED_STRAIGHT_ROUNDS lists get them (straight_guides).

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

# The nets among those routed again whose guides are still detoured,
# counted and returned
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
  return $detoured
}

# Guides over a net's pins' box, widened by margin on every side, on every
# routing layer from MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, each with a via
# guide to the layer above, in place of the global route's
proc straight_guides {net margin} {
  set box [$net getTermBBox]
  set tech [[ord::get_db] getTech]
  set layers {}
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
  }
  $net clearGuides
  set rect [odb::new_Rect [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set index 0} {$index < [llength $layers]} {incr index} {
    set layer [lindex $layers $index]
    odb::dbGuide_create $net $layer $layer $rect 0
    if {$index + 1 < [llength $layers]} {
      odb::dbGuide_create $net $layer [lindex $layers [expr {$index + 1}]] $rect 0
    }
  }
}
