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
source $::env(FLOW_DIR)/scripts/macro_clearance.tcl

proc cells_off_srams {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} { continue }
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [off_macros $x $y 5.0 0.0] x y
    if {[list $x $y] ne [$inst getLocation]} {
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
