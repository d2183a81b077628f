# After global route
# Nets that the router detoured are repaired with the route's parasitics
# (run 006: a buf_2 with 2.33 ns of slew on a transform-engine net), and the
# changed nets are routed again. The first route cleared its overflow only in
# extra iterations, so the incremental one may leave some to the detailed
# router rather than stop.
source $::env(FLOW_DIR)/scripts/slew_repair.tcl
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper
repair_slew_leftovers {estimate_parasitics -global_routing}
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

# Repair buffers on an SRAM
# The resizer puts buffers along a long net's route, which may cross an SRAM,
# and the detailed placer can leave such a buffer unplaced (run 025: three,
# DPL-0036). Each cell whose origin lies on an SRAM moves 5 um beyond the
# nearest edge first.
set block [ord::get_db_block]
set clear [ord::microns_to_dbu 5.0]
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
  foreach box $macro_boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} { continue }
    set lx [expr {[$box xMin] - $clear}]
    set ly [expr {[$box yMin] - $clear}]
    set ux [expr {[$box xMax] + $clear}]
    set uy [expr {[$box yMax] + $clear}]
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 954 "$moved cells moved off the SRAMs before detailed placement"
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
