# ECO round on the base's routed database
# Runs under the flow's run target, with the base's routed database and SDC
# copied into the ECO's results folder as ECO_BASE_DB and ECO_BASE_SDC.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_DB) $::env(ECO_BASE_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(ECO_DIR)/eco_common.tcl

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
# Fill goes now and comes back after routing. Every net's pins are kept, so
# that the nets that the ECO changes can be told from the others.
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
source $::env(FLOW_DIR)/scripts/routed_common.tcl

# Signal wires and the global route
# An incremental global route on a routed database counts every wire as a
# blockage and sends changed nets far round where channels are full in that
# count (run record 012); freeing only the wires near the new cells (run
# 013: 9,901 nets) still left 43 nets detoured and a detailed route that had
# not converged after 30 iterations, its violations all between new cells
# placed side by side (since then new cells keep a free site on either side).
# ECO_GLOBAL_ROUTE sets how the stage routes:
# * full: every signal net's wire goes and the global router routes all of
#   them anew, as the base's global route stage does (run 014a: detailed
#   route clean in 14 iterations; run 015: 258 pins over the slew limit at
#   sign-off, most on base nets of the transform engine that the new route
#   sent other ways, and 430 to 500 antenna diodes on the rerouted nets).
# * incremental: every signal wire goes, and only the changed nets are routed
#   globally, every other net keeping the guides that the base's routing
#   followed (run 014b: 2,306 violations after nine iterations, since that
#   route sees none of the kept guides as usage).
# * kept: every net that the ECO leaves alone keeps its wire, as the repair
#   rounds on the detailed route do (run 015: 14 and 10 iterations to none).
#   The session runs twice with the same inputs: the plan pass
#   (ECO_ROUTE_PASS=plan) patches, repairs and legalizes, lists the nets that
#   it changed and stops; the apply pass frees those nets' wires before the
#   incremental global route starts, so that they are not counted as
#   blockages, and does the same again.
# In every form the clock nets keep their wires, which the global router
# counts as blockages, but for the leaves that gain a register. Macros, pins,
# the power grid and the places of the base's cells are not touched.
set global_route_mode $::env(ECO_GLOBAL_ROUTE)
set route_pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : "apply"}]
set planned_list $::env(RESULTS_DIR)/5_eco_planned.txt
if {$route_pass ni {plan apply}} {
  error "ECO_ROUTE_PASS is $route_pass, not plan or apply"
}
if {$global_route_mode in {full incremental}} {
  if {$route_pass ne "apply"} {
    error "ECO_GLOBAL_ROUTE $global_route_mode has no plan pass"
  }
  set freed {}
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    lappend freed $net
  }
  set destroyed [destroy_wires $freed]
  utl::info FLW 974 "Wires of $destroyed signal nets destroyed, $clock_nets clock nets kept"
  if {$global_route_mode eq "incremental"} {
    global_route -start_incremental
  }
} elseif {$global_route_mode eq "kept"} {
  # The kept wires are the real usage (no_capacity_reserve,
  # routed_common.tcl).
  no_capacity_reserve
  if {$route_pass eq "apply"} {
    set planned [read_planned_nets $planned_list]
    if {[llength $planned] == 0} {
      error "no planned nets in $planned_list"
    }
    set freed [destroy_wires $planned]
    utl::info FLW 963 "ECO route: wires of $freed planned nets freed before the global route"
  }
  global_route -start_incremental
} else {
  error "ECO_GLOBAL_ROUTE is $global_route_mode, not full, incremental or kept"
}

# Netlist patch
source $::env(ECO_DIR)/eco_apply.tcl
set eco_added {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend eco_added [$inst getName]
  }
}

# Legalization of what is new or changed
# Every unchanged cell is LOCKED, so that only new cells move. New cells keep
# a site free on either side: in run 013 the patch's cells of the soft map
# stage were legalized side by side into the free sites of a 35 x 22 um area
# (34 of its 59 cells), and the 16 violations that the detailed route left
# all lay there, shorts between their pins' wires.
proc legalize {} {
  set held {}
  set new_cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::base_cells $name]
        && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {![dict exists $::base_cells $name]} {
      lappend new_cells $name
    }
  }
  source $::env(FLOW_DIR)/scripts/tie_padding.tcl
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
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

# Placement against the stage's timing
# eco_apply.tcl places each new cell at the plain mean of the cells that it
# connects, which minimizes wire and knows nothing of timing. In run 030e the
# compare cone's last gate, eco_cell_166, sat 450 um below its one load
# eco_cell_165, drawn there by its input from u_dfe_loop/_4017_, whose
# arrival is early; five wire buffers (1.38 ns) carried its output back up,
# and the soft map stage missed setup by 0.779 ns at sign-off. Here each
# connection of a new gate gets a weight from the slack at its load pin, read
# with placement parasitics on the connected patch: 1 where the slack is
# positive, rising with the square of the slack's share of the worst to
# ECO_TIMING_WEIGHT at the worst pin. The gates then go to the weighted means
# of their connections, taken again until they settle as in eco_apply.tcl,
# off the SRAMs, and are legalized. New registers stay beside their clock
# leaves, and the tie cell stays where it is. An input from a base net
# counts only that net's driver; an output counts every load, and new cells
# on the same new net count each other. Two loads of one net (no timing arc
# between them) keep the weight 1, and the tie cell's nets count for nothing,
# as in eco_apply.tcl. The pass runs ECO_TIMING_PASSES times, each from the
# slacks of the one before.
proc pin_slack {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : ""}]
}

# Each movable gate's connections: a list of {other_inst load_iterm} pairs,
# load_iterm empty where the two are loads of one net.
proc timed_connections {movable} {
  set connections {}
  foreach inst $movable {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in {eco_tie_high eco_tie_low}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [$other isInputSignal]} {
            lappend list [list [$other getInst] $other]
          }
        }
      } elseif {[dict exists $::base_nets [$net getName]]} {
        set driver [driver_pin $net]
        if {$driver ne ""} {
          lappend list [list [$driver getInst] $iterm]
        }
      } else {
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lappend list [list [$other getInst] [expr {[$other isOutputSignal] ? $iterm : ""}]]
        }
      }
    }
    dict set connections $inst $list
  }
  return $connections
}

proc timed_placement {movable passes top} {
  set rounds $::location_rounds
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set connections [timed_connections $movable]
    set slacks {}
    set worst 0.0
    dict for {inst list} $connections {
      foreach entry $list {
        set load [lindex $entry 1]
        if {$load ne "" && ![dict exists $slacks $load]} {
          set slack [pin_slack $load]
          dict set slacks $load $slack
          if {$slack ne "" && $slack < $worst} {
            set worst $slack
          }
        }
      }
    }
    if {$worst >= 0} {
      utl::info FLW 9517 "Timed placement, pass $pass: no load pin of a new gate has negative slack."
      return
    }
    set weighted 0
    dict for {inst list} $connections {
      set entries {}
      foreach entry $list {
        lassign $entry other load
        set weight 1.0
        if {$load ne "" && [dict get $slacks $load] ne "" && [dict get $slacks $load] < 0} {
          set share [expr {min(1.0, [dict get $slacks $load] / $worst)}]
          set weight [expr {1.0 + ($top - 1.0) * $share * $share}]
          incr weighted
        }
        lappend entries [list $other $weight]
      }
      dict set connections $inst $entries
    }
    set location {}
    foreach inst $movable {
      dict set location $inst [$inst getLocation]
    }
    for {set round 0} {$round < $rounds} {incr round} {
      foreach inst $movable {
        set sum_x 0.0
        set sum_y 0.0
        set sum_w 0.0
        foreach entry [dict get $connections $inst] {
          lassign $entry other weight
          set point [expr {[dict exists $location $other] ? [dict get $location $other] : [$other getLocation]}]
          set sum_x [expr {$sum_x + $weight * [lindex $point 0]}]
          set sum_y [expr {$sum_y + $weight * [lindex $point 1]}]
          set sum_w [expr {$sum_w + $weight}]
        }
        if {$sum_w > 0} {
          dict set location $inst [off_srams [list [expr {round($sum_x / $sum_w)}] [expr {round($sum_y / $sum_w)}]]]
        }
      }
    }
    set moved 0.0
    foreach inst $movable {
      lassign [$inst getLocation] x0 y0
      lassign [dict get $location $inst] x1 y1
      set moved [expr {$moved + abs($x1 - $x0) + abs($y1 - $y0)}]
      $inst setLocation $x1 $y1
    }
    utl::info FLW 9518 [format "Timed placement, pass %d: worst load pin slack %.3f ns, %d connections weighted, gates moved %.0f um in all" \
      $pass $worst $weighted [expr {$moved / [$::block getDbUnitsPerMicron]}]]
    legalize
    check_legal
    estimate_parasitics -placement
    eco_timing timed_$pass
  }
}

set movable {}
foreach name $eco_added {
  set inst [$block findInst $name]
  if {![is_register $inst] && $name ne "eco_tie" && [[$inst getMaster] getType] eq "CORE"} {
    lappend movable $inst
  }
}
timed_placement $movable $::env(ECO_TIMING_PASSES) $::env(ECO_TIMING_WEIGHT)

# Repair
# The patch's cells come out of a mapping for fewest cells, at the smallest
# drives. Sizing them up costs no cell, so they are sized first, with every
# base cell held (run 011's database: setup through the new cells from
# -13.69 to -2.74 ns with placement parasitics, 40 cells sized up).
size_new_cells
estimate_parasitics -placement
eco_timing sized

# Then buffers, where the change needs them. Base cells that the repair
# resizes get their masters back after each step (restore_base_masters).
# Every net that the ECO left alone is held, so that repair mends what the
# change broke and nothing that the base's own closure left. Slew and
# capacitance are repaired on every net that a new cell drives or loads.
# Repair on the driven nets alone (run 013's and 014a's stage) left the
# base's nets that the patch reads to their base drivers, and sign-off of
# run 014a found 1,534 pins over the slew limit at ss, the worst 4.36 ns on
# u_dfe_loop/u_demap/_1711_: an inv_1 whose net the patch extends to three
# new cells, over a pin box of 212 x 131 um. (On run 011's database, with
# placement parasitics, 303 of these base nets showed slew and repair put
# 230 buffers on them; some of that may be more than the routed wires need.)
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
foreach name $eco_added {
  foreach net [signal_nets [$block findInst $name]] {
    dict set eco_nets [$net getName] 1
  }
}
set held_nets [hold_nets $eco_nets]
utl::info FLW 972 "Slew repair may change [expr {[llength [$block getNets]] - [llength $held_nets]}] nets, [llength $held_nets] are held."
repair_design -slew_margin 10 -cap_margin 10 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
utl::info FLW 977 "Slew repair: [restore_base_masters] base cells back to their masters"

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
utl::info FLW 977 "Timing repair: [restore_base_masters] base cells back to their masters"
size_new_cells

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

cell_count placed


write_base_cells $reports/eco_base_cells.txt

# Nets whose pins differ from the base's, or that have a cell that moved.
# That takes in scan nets that were stitched anew and clock leaves that
# gained a flop.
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

# The nets that the ECO changed get guides of their own. Clock leaves that
# gained a register lose their wires too: the detailed router leaves a net
# that has a wire as it is, and in run 014a five such leaves stayed open to
# their new registers.
set changed [changed_nets]
if {$route_pass eq "plan"} {
  set stream [open $planned_list w]
  puts $stream [join [lsort [dict keys $changed]] "\n"]
  close $stream
  utl::info FLW 964 "ECO route, plan: [dict size $changed] nets listed"
  exit
}
set clock_changed [destroy_wires [dict values $changed]]
utl::info FLW 979 "[dict size $changed] nets changed, wires of $clock_changed clock nets among them destroyed"
if {$global_route_mode in {incremental kept}} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt
} else {
  global_route -congestion_report_file $reports/congestion_eco.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -allow_congestion -verbose
}
report_detoured_nets [dict values $changed]

# No antenna repair here: the base's nets keep the diodes of the base's own
# repair, and with the clock nets still wired repair_antennas reads the
# design as detailed-routed. What the detailed route leaves is repaired after
# it (eco_antennas.tcl).
estimate_parasitics -global_routing
eco_timing global_route

# Detailed route
# The nets of pins that a detailed route of the base or of an earlier
# attempt of this session found without an access point are routed afresh
# (free_no_access_nets), and eco.mk runs the session again when the route
# stops on DRT-1231 at another such pin.
set freed [free_no_access_nets [lsort [glob -nocomplain $::env(RESULTS_DIR)/*no_access*.txt]]]
utl::info FLW 958 "ECO route: wires of $freed nets with pins that lacked access freed"
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# The antenna rounds run in a session of their own (eco_antennas.tcl), as
# in the base's repair stage: in run 013 the first round's route in this
# session stopped with DRT-0352 (input route guides are congested).
cell_count detailed_route
orfs_write_db $::env(RESULTS_DIR)/5_eco_routed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_routed.sdc
