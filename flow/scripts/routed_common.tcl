# Steps that the routed repair's sessions share

# The routed database that a round starts from: the detailed route's for the
# first, the previous round's for the others, and the one that REPAIR_INPUT
# names (without its extension) where flow.mk sets it: the first antenna
# session's for the first round after it.
proc load_round_input {round} {
  if {[info exists ::env(REPAIR_INPUT)] && $::env(REPAIR_INPUT) ne ""} {
    load_design $::env(REPAIR_INPUT).odb $::env(REPAIR_INPUT).sdc
  } elseif {$round == 1} {
    load_design 5_3_routed.odb 5_route.sdc
  } else {
    set previous 5_4_rerouted_[expr {$round - 1}]
    load_design $previous.odb $previous.sdc
  }
}

# Cells that repair on a routed database may choose. New nets have no
# extracted parasitics in the session that makes them, so repair sizes their
# drivers as if they had no wire (run 010: buf_1 buffers on 320 and 790 um of
# new wire, with 5.5 and 4.5 ns of slew after routing), and buffers smaller
# than buf_6 are barred. buffers_only allows buffers of buf_6 and up alone,
# any_cell every cell that the flow uses.
proc buffers_only {} {
  set_dont_use [get_lib_cells *]
  unset_dont_use [get_lib_cells sky130_fd_sc_hd__buf_*]
  set_dont_use [get_lib_cells {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4}]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc any_cell {} {
  unset_dont_use [get_lib_cells *]
  set_dont_use $::env(DONT_USE_CELLS)
}

# An incremental global route on a routed database, after
# pre_global_route.tcl: the routed wires are the real usage, so no capacity
# is held back on top of them. With the first route's reserve, run 029's
# repair rounds detoured 17 of 225, 14 of 85 and 10 of 57 nets, which held
# the worst slew (1.80 ns) and the one setup miss at sign-off, and 133 of the
# ECO's 1,060 changed nets were detoured (guides 3.3 times their pins'
# boxes), with setup at -6.8 ns at the global route.
proc no_capacity_reserve {} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
}

# Sign-off times the slow corner with maximum RC and the fast one with minimum
# RC, from the kit's rule files, about 11% from the nominal rules of the flow
# (run 010: setup +0.201 ns with nominal RC, where run 009's sign-off found
# -0.089 ns). The repair reads parasitics from the same files.
proc write_routed_spef {stem} {
  define_process_corner -ext_model_index 0 X
  foreach corner {max min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$corner.calibre
    write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}

proc read_routed_spef {stem} {
  read_spef -corner slow $::env(RESULTS_DIR)/${stem}_max.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${stem}_min.spef
}

proc routed_summary {id label} {
  utl::info FLW $id [format "Routed repair, %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violators" \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Destroys the wires of the nets given, which keep their guides. Returns how
# many had wires.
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

# Antenna rounds on a routed database, in a session of its own: in the
# session of a repair's or the ECO's own global route, the route after the
# first diodes stopped with DRT-0352 (runs 010 and 013). A tenth of the ratio
# is kept in hand, since the flow's own rounds repair to the limit exactly
# and left one net 0.5% over it (run 009). The nets of the pins that the
# files in no_access list are freed before each route
# (free_no_access_nets). Returns the number of rounds.
proc antenna_rounds {drc_report {no_access {}}} {
  set route_args [list -output_drc $drc_report -verbose 1 \
    -or_seed $::env(OR_SEED) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -ratio_margin 10
    free_no_access_nets $no_access
    detailed_route {*}$route_args
    incr rounds
  }
  return $rounds
}

# Antenna diodes of the nets given are removed. Returns each diode's name,
# master, location, orientation and net, for restore_diodes. A diode is a
# load to the resizer, which buffers it along with the gates: in run 028 a
# repair buffer took 31 diodes of one long net from three rounds of the
# route's antenna repair, and 33 pins of that net were over the slew limit at
# sign-off.
proc remove_net_diodes {nets} {
  set removed {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        lappend removed [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] \
          [$net getName] [[$iterm getMTerm] getName]]
        odb::dbInst_destroy $inst
      }
    }
  }
  return $removed
}

# The diodes that remove_net_diodes took off nets that are not routed again
# go back where they were, unconnected, so that legalization finds their
# sites taken. Returns each one's pin and net for connect_diodes, which runs
# once the incremental global route has ended: a pin connected while it runs
# marks the net for routing again.
proc restore_diodes {removed rerouted} {
  set block [ord::get_db_block]
  set pending {}
  foreach diode $removed {
    lassign $diode name master location orient net_name pin
    if {[dict exists $rerouted $net_name]} {
      continue
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend pending [list [$inst findITerm $pin] $net_name]
  }
  return $pending
}

proc connect_diodes {pending} {
  set block [ord::get_db_block]
  foreach entry $pending {
    lassign $entry iterm net_name
    $iterm connect [$block findNet $net_name]
  }
}

# Nets with a pin that a detailed route of this database found without an
# access point (flow.mk lists them in 5_4_no_access_ROUND.txt) lose their
# wires, so that the next detailed route reaches them afresh. In run 029 the
# route of repair round 1 stopped on DRT-1231 at u_xform/source_region's
# RESET_B as it ripped up the wire of that pin's net, a net that the round
# had not changed, while the first detailed route had reached the pin from
# scratch. Returns how many nets had wires.
proc free_no_access_nets {files} {
  set block [ord::get_db_block]
  set nets {}
  foreach file_name $files {
    set stream [open $file_name]
    while {[gets $stream pin_name] >= 0} {
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
        error "no pin $pin_name in the database"
      }
      lappend nets [[$inst findITerm [file tail $pin_name]] getNet]
    }
    close $stream
  }
  return [destroy_wires $nets]
}

# Antenna diodes get the names ANTENNA_0 to ANTENNA_N-1 again, in the order
# of their old numbers, and a diode whose name ends in no number after them,
# in the order of its name. repair_antennas names a new diode after the
# number of diodes that the block holds, and stops on signal 11 when that
# name is taken: in run 029 the repair rounds had removed diodes up to
# ANTENNA_2756 and 2,093 were left.
proc renumber_diodes {} {
  set numbered {}
  set unnumbered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      if {[regexp {(\d+)$} [$inst getName] -> number]} {
        lappend numbered [list $number $inst]
      } else {
        lappend unnumbered [list [$inst getName] $inst]
      }
    }
  }
  set diodes [concat [lsort -integer -index 0 $numbered] [lsort -index 0 $unnumbered]]
  foreach entry $diodes {
    [lindex $entry 1] rename "renumbered_[lindex $entry 0]"
  }
  set index 0
  foreach entry $diodes {
    [lindex $entry 1] rename "ANTENNA_$index"
    incr index
  }
  return $index
}
