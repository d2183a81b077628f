# ECO round on the base's routed database
# Runs under the flow's run target, with the base's routed database and SDC
# copied into the ECO's results folder as ECO_BASE_DB and ECO_BASE_SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_DB) $::env(ECO_BASE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set cell_limit 400

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Setup and hold over the whole block, and through the ECO's own cells
proc eco_timing {label} {
  set worst_new inf
  set worst_pin ""
  set worst_hold inf
  foreach name $::eco_added {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst_new} {
        set worst_new $slack
        set worst_pin $pin
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $worst_hold} {
        set worst_hold $slack
      }
    }
  }
  set soft_map [get_pins -quiet {u_dfe_loop/u_demap/sign_size*/D u_dfe_loop/u_demap/digits*/D u_dfe_loop/u_demap/tap_select*/D}]
  set soft_map_slack [get_property [lindex [find_timing_paths -path_delay max -to $soft_map] 0] slack]
  utl::info FLW 970 [format "ECO timing, %s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and %d capacitance violators" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::info FLW 971 [format "ECO timing, %s: through new cells setup %.3f ns (at %s), hold %.3f ns; soft map stage %.3f ns" \
    $label $worst_new [get_full_name $worst_pin] $worst_hold $soft_map_slack]
  report_checks -path_delay max -through $worst_pin -format full_clock_expanded -digits 3 \
    > $::reports/eco_$label.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $::reports/eco_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 >> $::reports/eco_$label.rpt
}

# Base snapshot
# Fill goes now and comes back after routing. Every net's pins are kept,
# so that each net that the ECO changes gets its wires destroyed.
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set base_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set base_nets [$net getName] [pin_signature $net]
  }
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/scripts/pre_global_route.tcl
source $::env(FLOW_DIR)/scripts/routed_guides.tcl

# Two passes
# On a routed database the incremental global route counts every existing
# wire as a blockage, and the ECO's cells sit among routed cells. On run
# 011's database, 134 of the 824 nets that the ECO changed got guides over
# three times their pins' box, and with guides of their own over their boxes
# the detailed route came down only slowly (9,711 violations, then 3,175
# after four iterations). So the stage runs twice with the same inputs. The
# plan pass (ECO_PASS=plan) patches and repairs, lists the nets that it
# changed and the new cells' places, and stops. The apply pass first destroys
# the wires of those nets and of every net on a base cell within
# ECO_WINDOW_UM of a new cell, which the detailed router then routes again
# along their own guides, so that the global route sees those tracks free.
set eco_pass $::env(ECO_PASS)
set plan_nets $reports/eco_plan_nets.txt
set plan_cells $reports/eco_plan_cells.txt
if {$eco_pass eq "apply"} {
  set window [expr {round($::env(ECO_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
  set free {}
  set stream [open $plan_nets]
  while {[gets $stream name] >= 0} {
    dict set free $name 1
  }
  close $stream
  set boxes {}
  set stream [open $plan_cells]
  while {[gets $stream line] >= 0} {
    lassign $line name x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
  }
  close $stream
  # Base cells near a new cell, by rows of boxes sorted on their left edge
  set boxes [lsort -integer -index 0 $boxes]
  set near 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set hit 0
    foreach b $boxes {
      if {[lindex $b 0] > [$box xMax]} {
        break
      }
      if {[lindex $b 2] >= [$box xMin] && [lindex $b 1] <= [$box yMax] && [lindex $b 3] >= [$box yMin]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      incr near
      foreach net [signal_nets $inst] {
        if {[$net getSigType] ne "CLOCK"} {
          dict set free [$net getName] 1
        }
      }
    }
  }
  set freed 0
  foreach name [dict keys $free] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 977 "ECO apply: $near base cells near new ones; wires of $freed nets freed before the global route"
} elseif {$eco_pass ne "plan"} {
  error "ECO_PASS is $eco_pass, not plan or apply"
}
global_route -start_incremental

# Netlist patch
source $::env(ECO_DIR)/eco_apply.tcl
set eco_added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend eco_added [$inst getName]
  }
}

# Legalization of what is new or changed
# Every unchanged cell is LOCKED, so that only new cells move.
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::base_cells $name]
        && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $::env(FLOW_DIR)/scripts/tie_padding.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The check runs without the ties' padding, which only legalization needs:
# the base's own antenna repair may put a diode against a tie (run 011:
# ANTENNA_2495 beside u_soft/u_macro_105), which the kit's DRC passes.
proc check_legal {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
}

legalize
check_legal

estimate_parasitics -placement
eco_timing placed

# Repair
# The patch's cells come out of a mapping for fewest cells, at the smallest
# drives. Sizing them up costs no cell, so they are sized first, with every
# base cell held (run 011's database: setup through the new cells from
# -13.69 to -2.74 ns with placement parasitics, 40 cells sized up).
set eco_names {}
foreach name $eco_added {
  dict set eco_names $name 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin 0 -repair_tns 100 -max_passes 100 -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
eco_timing sized

# Then buffers and base cells, where the change needs them. A base cell that
# repair resizes counts as moved. (Holding base cells here stops
# repair_design, which cannot put a buffer before a held load: RSZ-3006.)
# Every net that the ECO left alone is held, so that repair mends what the
# change broke and nothing that the base's own closure left. Slew and capacitance are repaired on
# the nets that new cells drive only: with placement parasitics, the base's
# nets that the patch reads show slew that their routed wires do not have
# (run 011's database: 303 of the 617 nets that repair could change, and
# repair_design put 230 buffers on them).
proc hold_nets {keep} {
  set held {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {![dict exists $keep [$net getName]] || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

set eco_nets {}
set eco_driven {}
foreach name $eco_added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set eco_nets [$net getName] 1
    if {[$iterm isOutputSignal]} {
      dict set eco_driven [$net getName] 1
    }
  }
}
set held_nets [hold_nets $eco_driven]
utl::info FLW 972 "Slew repair may change [expr {[llength [$block getNets]] - [llength $held_nets]}] nets, [llength $held_nets] are held."
repair_design -slew_margin 10 -cap_margin 10 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Nets that repair_design added are driven by new buffers
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    foreach net [signal_nets $inst] {
      dict set eco_nets [$net getName] 1
    }
  }
}
set held_nets [hold_nets $eco_nets]
utl::info FLW 972 "Timing repair may change [expr {[llength [$block getNets]] - [llength $held_nets]}] nets, [llength $held_nets] are held."
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_size_down -skip_pin_swap -skip_gate_cloning \
  -setup_margin 0 -repair_tns 100 -max_passes 50 -verbose
repair_timing -hold -hold_margin 0.02 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}

set eco_added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend eco_added [$inst getName]
  }
}
legalize
check_legal
estimate_parasitics -placement
eco_timing repaired

# Cell count
# Repair buffers are counted with the patch. A base cell counts as moved when
# legalization or repair changed its place, orientation or master; the
# report tells a cell resized in place from a moved one, since sign-off's
# frozen placement holds only the places. The list
# goes to a report, for the frozen-placement exceptions of sign-off.
proc cell_count {label} {
  set lines {}
  set counts {added 0 removed 0 moved 0}
  foreach name [dict keys $::base_cells] {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend lines "removed $name [lindex [dict get $::base_cells $name] 0]"
      dict incr counts removed
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne [lrange [dict get $::base_cells $name] 1 2]} {
      lappend lines "moved $name [[$inst getMaster] getName]"
      dict incr counts moved
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $::base_cells $name] 0]} {
      # Resized in place; counted with the moved cells
      lappend lines "resized $name [[$inst getMaster] getName]"
      dict incr counts moved
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]] && ![is_fill $inst]} {
      lappend lines "added [$inst getName] [[$inst getMaster] getName]"
      dict incr counts added
    }
  }
  set file [open $::reports/eco_cells_$label.txt w]
  puts $file [join $lines "\n"]
  close $file
  dict with counts {
    utl::info FLW 973 "ECO cells, $label: added $added, removed $removed, moved $moved, in all\
      [expr {$added + $removed + $moved}] of $::cell_limit"
  }
}
cell_count placed


# Wires of every changed net
# A net is routed again when its pins differ from the base's, or when a cell
# on it moved. That takes in scan nets that were stitched anew and clock
# leaves that gained a flop.
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::base_nets $name] || [dict get $::base_nets $name] ne [pin_signature $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name]
        && [lrange [dict get $::base_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      foreach net [signal_nets $inst] {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

if {$eco_pass eq "plan"} {
  set stream [open $plan_nets w]
  puts $stream [join [lsort [dict keys [changed_nets]]] "\n"]
  close $stream
  set stream [open $plan_cells w]
  foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
      set box [$inst getBBox]
      puts $stream [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $stream
  utl::info FLW 978 "ECO plan: nets and new cells listed"
  exit
}

set changed [changed_nets]
set destroyed [destroy_wires [dict values $changed]]
utl::info FLW 974 "[dict size $changed] nets changed, wires of $destroyed destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
report_detoured_nets [dict values $changed]
estimate_parasitics -global_routing
eco_timing global_route

# Detailed route
# DRT-1231 (a pin without access point) can stop the router on nets that the
# ECO did not touch. Their wires are destroyed and the route runs again.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

proc route {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route {*}$::route_args} message]} {
      return
    }
    set nets {}
    foreach {- inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^/\s]+) \(} $message] {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm $pin_name] getNet]
      }
    }
    if {[llength $nets] == 0} {
      error $message
    }
    utl::warn FLW 975 "Detailed route stopped on [llength $nets] pins without access; their wires go and it runs again."
    destroy_wires $nets
  }
  error "detailed route did not complete after $attempt attempts"
}

route

# Antennas
# A tenth of the ratio is kept in hand, as in the flow's routed repair.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas -ratio_margin 10
  route
  incr rounds
}
check_antennas -report_file $reports/eco_antennas.log
utl::info FLW 976 "Antenna repair rounds: $rounds"

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/scripts/supplies.tcl

cell_count routed
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
