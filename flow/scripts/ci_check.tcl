# CI checks on the globally placed ifdfe in one mode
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

# Bad cases edit the loaded database here.
if {[info exists ::env(CI_EDIT)]} {
  source $::env(CI_EDIT)
  puts "note: database edited by $::env(CI_EDIT) before the checks"
}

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

# Macros
# Standard cells sit off their rows until detailed placement, so the
# placement check of the tool would fail every one of them here. The SRAMs
# were placed at the floorplan and must already be legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  lappend failures "macros: none in the database"
}

proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    if {[$other getName] > $name && [overlap $box [$other getBBox]]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [$row getBBox]]} {
      lappend failures "macro $name lies on row [$row getName]"
      break
    }
  }
}

# Every cell placed, inside the core
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "unplaced: [$inst getName]"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "outside the core: [$inst getName]"
  }
}

# Supplies
# The cells that placement adds (port and repair buffers, scan stitch) get
# their supply pins only from the flow's step after detailed placement. We
# run that same step here, so that what is left open is what the flow would
# leave open.
proc open_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

set before [llength [open_supplies $block]]
if {[info exists ::env(POST_DETAIL_PLACE_TCL)] && $::env(POST_DETAIL_PLACE_TCL) ne ""} {
  source $::env(POST_DETAIL_PLACE_TCL)
  puts "note: supplies judged after the flow's POST_DETAIL_PLACE_TCL, which connected\
    [expr {$before - [llength [open_supplies $block]]}] of $before open supply pins"
} else {
  puts "note: no POST_DETAIL_PLACE_TCL, so the $before open supply pins stay open"
}
foreach pin [open_supplies $block] {
  lappend failures "unconnected supply: $pin"
}

# Placed timing, for the record
# Global placement is before repair, so these figures are far from the
# placed stage's.
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Grid
# A cell off its row touches no rail, so every movable cell is released in
# memory and the grid is judged with the taps and SRAMs alone.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "CI FAIL $mode $failure"
}
if {[llength $failures]} {
  puts "CI FAIL $mode: [llength $failures] problems"
  exit 1
}
puts "CI PASS $mode"
