# Repair on the routed database, one round
# Global-route parasitics miss what detailed routing adds (run 008: 1,404
# pins over the slew limit once extracted). Slew, capacitance and timing are
# repaired here against the routed wires' parasitics at maximum RC (slow)
# and minimum RC (fast). Only new and resized cells move, and only their
# nets are routed again. The nets that a round creates carry no extracted
# parasitics in its session, so a second round repairs them from a fresh
# extraction (run 010: setup -0.383 ns after one round, +0.365 ns after two).
#
# On a routed database the incremental global route counts every existing
# wire as a blockage, the wires of the nets that the repair is about to
# route again included, since they are destroyed only after the route has
# started: met1 kept 121,000 of the 348,000 resources that the first global
# route had. Where a channel is full in that count, it sends a new net far
# round (run 011: slew_net29023, 170 um from driver to load, got 4,228 um of
# guides out to the die's edge, 3,476 um of wire, 2.89 ns of slew). So each
# round runs twice with the same inputs. The plan pass (REPAIR_PASS=plan)
# repairs, lists the nets that it would route again and stops. The apply pass
# destroys those nets' wires before the global route starts, so their tracks
# are free for the nets that replace them, then repairs the same way and
# routes (round 1 of run 011's database: 54 of 253 nets with guides over
# three times their pins' box before, 6 after).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/routed_common.tcl
source $::env(FLOW_DIR)/scripts/routed_guides.tcl
set round $::env(REPAIR_ROUND)
set pass $::env(REPAIR_PASS)
set touched_list $::env(RESULTS_DIR)/5_4_touched_$round.txt
load_round_input $round
source $::env(FLOW_DIR)/scripts/slew_repair.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Routed parasitics, extracted by routed_extract.tcl
read_routed_spef 5_4_before_$round
routed_summary 960 "round $round, before"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/routed_repair_${round}_before.rpt

# Cells before the repair, fill left out
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Diodes of the nets over the slew limit go before the repair, so that no
# buffer takes them. Those of the nets that the repair leaves alone come
# back before legalization.
# A round after an antenna session (REPAIR_LATE=1, flow.mk) leaves the diodes
# in the repair's view instead, since there they are the load that breaks the
# limit: in run 030b, 101 of the 125 pins over it at sign-off were diodes
# that the antenna session after the last round had put on seven long nets,
# and a round that took them off would find those nets within the limit and
# put the diodes back.
set late [expr {[info exists ::env(REPAIR_LATE)] && $::env(REPAIR_LATE)}]
set violators {}
foreach net [slew_violator_nets] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"} {
    lappend violators $db_net
  }
}
set diodes {}
if {!$late} {
  set diodes [remove_net_diodes $violators]
}
utl::info FLW 967 "Routed repair: [llength $diodes] diodes of [llength $violators] nets over the slew limit removed"

# Repair
# Only buffers may be chosen (buffers_only, routed_common.tcl), so that
# repair resizes no logic: resizing 1,145 cells of run 008 sent 3,804 nets
# back to the router, which still had 8,740 violations after three
# iterations.
buffers_only
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/scripts/pre_global_route.tcl
no_capacity_reserve
if {$pass eq "apply"} {
  set planned {}
  set stream [open $touched_list]
  while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend planned $net
    }
  }
  close $stream
  set freed [destroy_wires $planned]
  utl::info FLW 963 "Routed repair: wires of $freed planned nets freed before the global route"
} elseif {$pass ne "plan"} {
  error "REPAIR_PASS is $pass, not plan or apply"
}
global_route -start_incremental

# The margins here are smaller than before routing (20% of the slew and
# capacitance limits, 0.1 ns of hold), since the parasitics are extracted
# ones: with those margins, run 008's trial sent 2,479 nets back to the
# router. A tenth of the limits and 0.05 ns of setup cover the nets that are
# routed again.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_slew_leftovers {} 0
repair_timing -setup -sequence buffer -skip_last_gasp -skip_buffer_removal -setup_margin 0.05 -repair_tns 100 -verbose

# The last round on the detailed route, and each round after an antenna
# session, may also size up the cells of the paths that buffering leaves
# violating: in run 029 one endpoint stayed 0.251 ns late at sign-off
# after three rounds of buffers alone, on a path whose drivers in
# u_xform/g_product[1].u_cmul took no buffer (RSZ-0075). Sizing is kept to
# the last round's few violating paths, since resizing every cell that
# wanted it sent 3,804 nets of run 008 back to the router. Pins are not
# swapped, since a swap changes no master and its nets would keep their
# wires to the old pins.
if {$round >= $::env(ROUTED_REPAIR_ROUNDS)} {
  any_cell
  repair_timing -setup -sequence sizeup -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -setup_margin 0.05 -repair_tns 100 -verbose
  buffers_only
}
repair_timing -hold -hold_margin 0.02 -verbose
any_cell

# Only new and resized cells move in legalization
set changed {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
set restored [restore_diodes $diodes $changed_nets]
utl::info FLW 968 "Routed repair: [llength $restored] diodes restored on nets that are not routed again"
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(FLOW_DIR)/scripts/tie_padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The check runs without the ties' padding, which only legalization needs:
# the route's antenna repair may put a diode against a tie (run 029:
# ANTENNA_2699 beside u_xform/g_product[2].u_cmul/u_re_tree/_5006__284),
# which the kit's DRC passes.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# The nets of every new, resized or removed cell are routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$pass eq "plan"} {
  set stream [open $touched_list w]
  puts $stream [join [lsort [dict keys $touched]] "\n"]
  close $stream
  utl::info FLW 964 "Routed repair, plan: [dict size $touched] nets listed"
  exit
}
set dropped [remove_net_diodes [dict values $touched]]
destroy_wires [dict values $touched]
utl::info FLW 969 "Routed repair: [llength $dropped] diodes of the nets routed again removed"
utl::info FLW 961 "Routed repair: [llength $changed] new or resized cells, $removed removed, [dict size $touched] nets routed again"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/congestion_routed_repair_$round.rpt
set detoured [report_detoured_nets [dict values $touched]]
# In the rounds that ROUTED_STRAIGHT_ROUNDS lists (flow.mk sets
# REPAIR_STRAIGHT_GUIDES), the nets that the incremental route detoured get
# guides over their pins' box, 10 um wider on every side, on the routing
# layers (met1 to met4), and the detailed router finds their way there. In
# run 031b the rounds put
# repair buffers in the channels between the SRAMs on the west side and at
# their edges, and the incremental route sent 60 um nets between them 2 mm
# round (u_ffc/slew_net29398: 45 um of pins, 2,263 um of guides), since it
# counts every kept wire there as a blockage; those nets held the worst slew
# at sign-off (1.424 ns at ss, 0.645 ns at ff). A round that gave its five
# detoured nets such guides routed clean, and left 30 pins over the limit at
# ss and none at tt or ff, worst 0.610 ns on the clock trunk (run 031c).
# Run 012's trial gave every rerouted net such guides, and the router
# converged slowly (1,068 violations after ten iterations on 54 nets), so
# only the detoured nets get them.
if {[info exists ::env(REPAIR_STRAIGHT_GUIDES)] && $::env(REPAIR_STRAIGHT_GUIDES)} {
  foreach net $detoured {
    straight_guides $net [expr {10 * [$block getDbUnitsPerMicron]}]
  }
  utl::info FLW 957 "Routed repair: [llength $detoured] detoured nets given guides over their pins' box"
}
connect_diodes $restored

# Nets whose pins an earlier route found without access (free_no_access_nets)
set freed [free_no_access_nets [lsort [glob -nocomplain $::env(RESULTS_DIR)/5_4_no_access_*.txt]]]
utl::info FLW 958 "Routed repair: wires of $freed nets with pins that lacked access freed"

set route_args [list -output_drc $reports/5_4_repair_${round}_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# Antenna repair needs a session of its own: in this one, the global route of
# the repair leaves the guides marked congested, and the detailed route after
# the first diodes stopped with DRT-0352 (run 010).
orfs_write_db $::env(RESULTS_DIR)/5_4_rerouted_$round.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_rerouted_$round.sdc
