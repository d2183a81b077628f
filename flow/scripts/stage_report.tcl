# Timing of a placed or routed ifdfe at ss_100C_1v60, functional mode, with
# the worst paths grouped by the units at their two ends

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# After the tree, port budgets count from the mean clock arrival.
set ::clock_tree_built $::env(REPORT_AFTER_CTS)
read_sdc $::env(FLOW_DIR)/constraints/ifdfe_func.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "(port)"
  }
  set parts [split $name /]
  return [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(top level)"}]
}

set groups {}
# Endpoints within the 1.5 ns that the soft map keeps for the ECO
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 1.5] {
  set from [unit_of [get_property $path_end startpoint]]
  set to [unit_of [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set key "$from -> $to"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 1 1 [expr {[lindex [dict get $groups $key] 1] + 1}]]
}
puts "\nSetup endpoints under 1.5 ns of slack, by units (worst first)"
puts [format "%-28s %10s %8s  %s" "from -> to" "worst ns" endpoints "worst path"]
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row key slack count start end
  puts [format "%-28s %10.3f %8d  %s -> %s" $key $slack $count $start $end]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
