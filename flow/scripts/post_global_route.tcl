# After global route
# Nets that the router detoured are repaired with the route's parasitics
# (run 006: a buf_2 with 2.33 ns of slew on a transform-engine net), and the
# changed nets are routed again. The first route cleared its overflow only in
# extra iterations, so the incremental one may leave some to the detailed
# router rather than stop.
source $::env(FLOW_DIR)/scripts/slew_repair.tcl

# Repair buffers off the rows
# The resizer puts buffers along a long net's route, which may cross an SRAM
# or run in the die margin outside the core, and the legalizer can leave such
# a buffer unplaced (run 025: three, DPL-0036, inside repair_timing). After
# each repair, every cell is pulled into the core, and a cell whose origin
# lies on an SRAM moves 5 um beyond its nearest edge.
proc cells_off_srams {} {
  set block [ord::get_db_block]
  set clear [ord::microns_to_dbu 5.0]
  set core [$block getCoreArea]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
      set x $inside_x
      set y $inside_y
      $inst setLocation $x $y
      incr moved
    }
    foreach box $macro_boxes {
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} { continue }
      set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 954 "$moved cells moved into the core or off the SRAMs"
}

estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
cells_off_srams
repair_timing_helper
repair_slew_leftovers {estimate_parasitics -global_routing}
cells_off_srams
source $::env(FLOW_DIR)/scripts/tie_padding.tcl
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Antenna diodes before detailed routing, with a margin on the ratio
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# The diodes add load after this repair. A second repair_design here stopped
# with EST-0104 (inconsistent parasitics state) after repair_antennas (run
# 009b), so the routed repair stage takes that load into account instead.
check_placement -verbose
source $::env(FLOW_DIR)/scripts/supplies.tcl
