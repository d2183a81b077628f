# CI checks on the placed ifdfe in one mode: constraints that match nothing,
# unconstrained endpoints, illegal placement and unconnected supplies.
# The SDC is read between two marker lines, and flow.mk fails the run on any
# warning between them.

set mode $::env(CI_MODE)
set failures {}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CI_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

puts "CI_SDC_BEGIN $mode"
read_sdc $::env(FLOW_DIR)/constraints/ifdfe_$mode.sdc
puts "CI_SDC_END $mode"

# Endpoints and clocks
# The resets have no input delay on purpose: they are asynchronous and
# bounded by set_max_delay instead.
set asynchronous {rst_core_n presetn}
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -no_input_delay -loops -generated_clocks
}
set kind ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> kind]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "*missing set_input_delay*" $kind] && $name in $asynchronous} {
    continue
  }
  lappend failures "check_setup: $kind $name"
}

# Placement
set block [ord::get_db_block]
if {[catch {check_placement -verbose} placement_message]} {
  lappend failures "check_placement: $placement_message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "unplaced: [$inst getName]"
  }
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Placed timing, for the record
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

foreach failure [lrange $failures 0 49] {
  puts "CI FAIL $mode $failure"
}
if {[llength $failures]} {
  puts "CI FAIL $mode: [llength $failures] problems"
  exit 1
}
puts "CI PASS $mode"
