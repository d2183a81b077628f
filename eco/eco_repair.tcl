# ECO stage: one round of repair on the ECO's detailed route, with the
# routed wires' parasitics extracted at maximum and minimum RC by the base's
# flow/scripts/routed_extract.tcl. Runs under the flow's run target.
#
# The first session repairs with placement and global-route parasitics, and
# after its detailed route the patch's paths read worse: in run 015 setup
# went from -0.189 ns at placement and -0.720 ns at global route to -0.893 ns
# extracted, through the bound logic that the patch adds ahead of
# u_dfe_loop/keep_low (mapped for fewest cells, 12.6 ns from tick[6]), with
# 782 pins over the slew limit.
#
# As in the base's repair stage, a round runs twice with the same inputs:
# the plan pass (REPAIR_PASS=plan) repairs, lists the nets that it would
# route again and stops; the apply pass frees those nets' wires before the
# incremental global route starts, so that it does not count them as
# blockages (run record 012), repairs the same way and routes. Two things
# differ from the base's repair:
# * The base's repair inserts buffers only, so as to resize no logic. Run
#   015's violating paths need their gates sized, so timing repair here may
#   size the patch's cells and the stage's buffers and insert buffers. Base
#   cells that it resizes get their masters back (restore_base_masters), and
#   the new cells are sized again with the base held.
# * The placement check leaves the ties' padding out, as the first session
#   does (eco_layout.tcl, check_legal): the base's antenna repair put a diode
#   against a tie, u_soft/u_macro_105, which the kit's DRC passes.
#
# In the rounds that ECO_DETOUR_ROUNDS lists (none by default), a detour
# pass (REPAIR_PASS=detour) runs between the two: it runs the apply pass up
# to its global route, and lists the nets that it detoured with every signal
# net (no clock net) that has a pin on a cell within 10 um of their pins'
# boxes. The apply pass then frees those nets' wires too and routes them
# again with the round's nets.
# In run 019 the demapper's nets in the 100 um channel between u_llr1 and
# u_soft, which the kept wires fill, were each sent out of the channel and
# round the macro (net29122: pins 96 by 54 um apart, about 2 mm of guides),
# and round 3 took setup from -0.157 to -1.219 ns that way. Round 3 again on
# the same input with its 11 detoured nets and 3,959 neighbours freed (trial
# in scratch, as this pass now does): the round's 41 nets had 15,132 um of
# guides for 31,167, one of them detoured; the detailed route converged in 28
# iterations; extracted setup +0.076 ns, 98 slew violators at the slow
# corner, against -1.219 ns and 147. In round 1 of run 020 the pass listed
# 5,003 nets and the round's detailed route took 2.5 hours and stopped at its
# iteration limit with 11 violations, so no round runs it by default.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
source $::env(FLOW_DIR)/scripts/routed_guides.tcl
source $::env(ECO_DIR)/eco_common.tcl
set round $::env(REPAIR_ROUND)
set pass $::env(REPAIR_PASS)
set touched_list $::env(RESULTS_DIR)/5_4_touched_$round.txt
set detour_list $::env(RESULTS_DIR)/5_4_detoured_$round.txt
load_round_input $round
source $::env(FLOW_DIR)/scripts/slew_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set base_cells [read_base_cells $reports/eco_base_cells.txt]

read_routed_spef 5_4_before_$round
routed_summary 960 "ECO round $round, before"
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_repair_${round}_before.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $reports/eco_repair_${round}_before.rpt

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/scripts/pre_global_route.tcl

# No capacity reserve on top of the routed wires (routed_common.tcl), as in
# the ECO's first session: with the base's reserve, 96 of run 015's 609
# rerouted nets of round 1 were detoured.
no_capacity_reserve
set detour_nets {}
if {$pass eq "apply"} {
  set detour_nets [read_planned_nets $detour_list]
}
if {$pass in {detour apply}} {
  set freed [destroy_wires [concat [read_planned_nets $touched_list] $detour_nets]]
  utl::info FLW 963 "ECO repair: wires of $freed planned nets freed before the global route"
} elseif {$pass ne "plan"} {
  error "REPAIR_PASS is $pass, not plan, detour or apply"
}
global_route -start_incremental

# Slew and capacitance with buffers of buf_6 and up, as in the base's repair
# (new nets carry no extracted parasitics in this session, so smaller
# buffers would be sized as if they had no wire); then timing, with the
# same buffers and any size of logic cell. Buffers are not removed, since a
# removed buffer's nets would not be listed for routing.
buffers_only
repair_design -slew_margin 10 -cap_margin 10 -verbose
utl::info FLW 977 "Slew repair: [restore_base_masters] base cells back to their masters"
repair_slew_leftovers {} 0
unset_dont_use [get_lib_cells *]
set_dont_use [get_lib_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4}]
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_gate_cloning -setup_margin 0.05 \
  -repair_tns 100 -max_passes 100 -verbose
repair_timing -hold -hold_margin 0.02 -verbose
utl::info FLW 977 "Timing repair: [restore_base_masters] base cells back to their masters"
size_new_cells
any_cell

# Only new and resized cells move in legalization
set held {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend changed $inst
  }
}
source $::env(FLOW_DIR)/scripts/tie_padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# The nets of every new or resized cell are routed again
set touched {}
foreach inst $changed {
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] $net
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed > 0} {
  error "ECO repair removed $removed cells, whose nets are not listed for routing"
}
if {$pass eq "plan"} {
  set stream [open $touched_list w]
  puts $stream [join [lsort [dict keys $touched]] "\n"]
  close $stream
  utl::info FLW 964 "ECO repair, plan: [dict size $touched] nets listed"
  exit
}
destroy_wires [dict values $touched]
# The detour pass's nets are freed but unchanged, so the incremental global
# route would not route them again: taking one load pin off the net and
# putting it back marks the net for it.
set rerouted [dict values $touched]
foreach net $detour_nets {
  if {[dict exists $touched [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  lappend rerouted $net
}
utl::info FLW 961 "ECO repair: [llength $changed] new or resized cells, [llength $rerouted] nets routed again"
cell_count repair_$round

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/congestion_eco_repair_$round.rpt
report_detoured_nets $rerouted

if {$pass eq "detour"} {
  set detoured [detoured_nets [dict values $touched]]
  set margin [expr {10 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach net $detoured {
    set box [$net getTermBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set listed {}
  foreach net $detoured {
    dict set listed [$net getName] 1
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
              && ![dict exists $touched [$net getName]]} {
            dict set listed [$net getName] 1
          }
        }
        break
      }
    }
  }
  set stream [open $detour_list w]
  puts $stream [join [lsort [dict keys $listed]] "\n"]
  close $stream
  utl::info FLW 965 "ECO repair, detour: [llength $detoured] nets detoured, [dict size $listed] nets listed with their neighbours"
  exit
}

set route_args [list -output_drc $reports/eco_repair_${round}_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set freed [free_no_access_nets [lsort [glob -nocomplain $::env(RESULTS_DIR)/*no_access*.txt]]]
utl::info FLW 958 "ECO repair: wires of $freed nets with pins that lacked access freed"
detailed_route {*}$route_args

orfs_write_db $::env(RESULTS_DIR)/5_4_rerouted_$round.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_rerouted_$round.sdc
