# Setup slack of the decision loop's soft map stage at the slow corner, against
# the 1.5 ns that the specification reserves there for the ECO's gate. On the
# ECO revision, whose gate takes that reserve, SOFT_MAP_RESERVE_NS = 0 holds
# the stage to a met setup check.
# Usage: SLACK_DB=<odb> openroad -exit flow/scripts/soft_map_slack.tcl

set reserve_ns 1.5
if {[info exists ::env(SOFT_MAP_RESERVE_NS)]} {
  set reserve_ns $::env(SOFT_MAP_RESERVE_NS)
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# With a built tree the port budgets count from the mean clock arrival.
set ::clock_tree_built [expr {[info exists ::env(SLACK_AFTER_CTS)] && $::env(SLACK_AFTER_CTS)}]
if {[info exists ::env(SLACK_SDC)]} {
  read_sdc $::env(SLACK_SDC)
} else {
  read_sdc flow/constraints/ifdfe_func.sdc
}
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
} else {
  estimate_parasitics -placement
}

# Soft map stage: z(n-1) to the registered soft decision and its Booth digits
set stage_ends [get_pins -quiet {u_dfe_loop/u_demap/sign_size*/D u_dfe_loop/u_demap/digits*/D u_dfe_loop/u_demap/tap_select*/D}]
if {[llength $stage_ends] == 0} {
  puts "SOFT MAP FAIL: no soft map registers found"
  exit 1
}
report_checks -path_delay max -to $stage_ends -format full_clock_expanded -digits 3
set worst [get_property [lindex [find_timing_paths -path_delay max -to $stage_ends] 0] slack]
puts [format "SOFT MAP worst slack %.3f ns over %d endpoints, reserve %.1f ns" $worst [llength $stage_ends] $reserve_ns]
if {$worst < $reserve_ns} {
  puts "SOFT MAP FAIL"
  exit 1
}
puts "SOFT MAP PASS"
