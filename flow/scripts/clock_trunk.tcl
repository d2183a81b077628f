# clk_core trunk, built before the tree builder runs below its taps

# The tree builder's H-tree left clock nets of 1.2 to 2.1 mm on one clkbuf_16
# (runs 012 to 022) and delayed every register to match its slowest branch.
# Here the trunk is built by hand from the port to a tap at each register
# cluster (the split gates of clock_gates.tcl, and a clkbuf_16 for each
# cluster of ungated registers) and to each SRAM clock pin. The tree builder
# then builds only the trees below the register taps.
#
# The trunk is made of clkinv_16, which at ss_100C_1v60 drives 0.3 pF in
# 0.38 ns with a 0.33 ns edge, where a clkbuf_16 takes 0.6 ns. Every net of
# the trunk is held to that load, its wire estimated at 0.2 fF/um, and no
# single edge runs longer than edge_length. A tap reached through an odd
# number of inverters gets one more ahead of it. floorplan.rst derives the
# figures.
set tap_max_sinks 80
set cap_budget 0.30
set wire_cap 0.000215
set branch_hop 450.0
set edge_length 1000.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set root_net [$block findNet clk_core]

# Input capacitance in pF at ss_100C_1v60
set pin_cap(sky130_fd_sc_hd__clkinv_16) 0.0384
set pin_cap(sky130_fd_sc_hd__clkbuf_16) 0.0075
set pin_cap(sky130_fd_sc_hd__sdlclkp_4) 0.0040
set pin_cap($::env(SRAM_NAME)) 0.0069

proc new_stage {name x y master} {
  global block
  lassign [off_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc distance {x1 y1 x2 y2} {
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}]
}

# Ungated register taps
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x $y]
}
set tap_nets {}
set index 0
foreach cluster [cluster_sinks $sinks [expr {int(ceil([llength $sinks] / double($tap_max_sinks)))}]] {
  lassign [centre_of $cluster] x y
  set inst [new_stage clk_core_tap_$index $x $y $buffer_master]
  set net [output_net $inst]
  foreach sink $cluster {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  lappend tap_nets [$net getName]
  incr index
}

# Every tap input still on the root net: gates and tap buffers
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set pin [$inst findITerm CLK]
    lappend tap_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match clk_core_tap_* [$inst getName]]} {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $pin $x $y $pin_cap($master)]
}

# The SRAM clock pins, which pre_cts.tcl took off clk_core, are taps too
foreach sram_pin $::ifdfe_sram_clock_pins {
  lassign $sram_pin name pin_name
  set pin [[$block findInst $name] findITerm $pin_name]
  lassign [$pin getAvgXY] found x y
  lappend taps [list $pin $x $y $pin_cap($::env(SRAM_NAME))]
}

# Repeaters along one edge, on the path that runs horizontally first. The
# first one stands at most first_hop from the driver, whose net may carry a
# sibling edge too, and the rest at most edge_length apart, each driving one
# inverter. The edge returns the number of inverters on it.
set repeaters 0
proc connect_edge {input from_x from_y pin to_x to_y path first_hop} {
  global edge_length repeaters inverter_master
  set total [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set first [ord::microns_to_dbu $first_hop]
  set step [ord::microns_to_dbu $edge_length]
  set points {}
  if {$total > $first} {
    set count [expr {int(ceil(($total - $first) / double($step)))}]
    set spacing [expr {($total - $first) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points [expr {$first + $index * $spacing}]
    }
  }
  set dx [expr {$to_x - $from_x}]
  set dy [expr {$to_y - $from_y}]
  set index 0
  foreach along $points {
    if {$along <= abs($dx)} {
      set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    incr index
    set repeater [new_stage clk_trunk_repeater${path}_$index $x $y $inverter_master]
    [$repeater findITerm A] connect $input
    set input [output_net $repeater]
    incr repeaters
  }
  $pin connect $input
  return [llength $points]
}

# A node drives its taps on one net when they number eight at most and the
# net's load stays within cap_budget, its wire estimated as the box of the
# node and its loads times 1 + n/20 for n loads (a Steiner tree of a few
# pins is a little longer than its box). Otherwise it splits them into as
# many groups as one such net can drive, four or two, and puts an
# inverter at the centre of each group. parity counts the inverters from the
# port to the node's output.
set trunk_inverters 0
set parity_inverters 0
proc net_load {x y points caps} {
  global wire_cap
  set xs [concat $x [lmap point $points {lindex $point 0}]]
  set ys [concat $y [lmap point $points {lindex $point 1}]]
  set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set load [expr {$wire_cap * $box * (1.0 + [llength $points] / 20.0)}]
  foreach cap $caps {
    set load [expr {$load + $cap}]
  }
  return $load
}

proc build_node {input x y taps path parity} {
  global cap_budget trunk_inverters parity_inverters inverter_master pin_cap branch_hop
  set points [lmap tap $taps {lrange $tap 1 2}]
  set caps [lmap tap $taps {lindex $tap 3}]
  if {[llength $taps] <= 8 && [net_load $x $y $points $caps] <= $cap_budget} {
    # An odd node gets one more inverter beside it, which drives its taps
    if {$parity} {
      set inverter [new_stage clk_trunk${path}_phase $x [expr {$y + 5440}] $inverter_master]
      [$inverter findITerm A] connect $input
      set input [output_net $inverter]
      incr parity_inverters
    }
    set index 0
    foreach tap $taps {
      lassign $tap pin tap_x tap_y
      connect_edge $input $x $y $pin $tap_x $tap_y ${path}_t$index 100000
      incr index
    }
    return
  }
  set inverter_cap $pin_cap([$inverter_master getName])
  foreach count {4 2} {
    if {$count > [llength $taps]} { continue }
    set groups [halve $taps $count]
    set centres [lmap group $groups {off_macros {*}[centre_of $group]}]
    if {$count == 2 || [net_load $x $y $centres [lrepeat $count $inverter_cap]] <= $cap_budget} { break }
  }
  set side 0
  foreach group $groups centre $centres {
    lassign $centre child_x child_y
    set inverter [new_stage clk_trunk${path}_$side $child_x $child_y $inverter_master]
    incr trunk_inverters
    set edge [connect_edge $input $x $y [$inverter findITerm A] $child_x $child_y ${path}_$side $branch_hop]
    build_node [output_net $inverter] $child_x $child_y $group ${path}_$side [expr {($parity + $edge + 1) % 2}]
    incr side
  }
}

# The root stands at the centre of the taps, fed from the port through an
# odd number of inverters, so that its output is in phase with the port.
foreach iterm [$root_net getITerms] {
  $iterm disconnect
}
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 8 * $dbu}]
lassign [off_macros {*}[centre_of $taps]] root_x root_y
set root [new_stage clk_trunk_root $root_x $root_y $inverter_master]
set feed_length [distance $port_x $port_y $root_x $root_y]
set feed [expr {$feed_length > $edge_length ? int(ceil($feed_length / $edge_length)) - 1 : 0}]
if {$feed % 2 == 0} {
  incr feed
}
set feed_hop [expr {$feed_length / ($feed + 1) + 1.0}]
set edge_length $feed_hop
set feed [connect_edge $root_net $port_x $port_y [$root findITerm A] $root_x $root_y _feed $feed_hop]
set edge_length 1000.0
build_node [output_net $root] $root_x $root_y $taps "" [expr {($feed + 1) % 2}]
utl::info FLW 952 [format "clk_core trunk: %d taps, %d of them for ungated registers, %d node, %d repeater and %d parity inverters" \
  [llength $taps] $index $trunk_inverters $repeaters $parity_inverters]

# The flow's repair_clock_inverters, which runs next, would clone every
# inverter of the trunk once for each of its loads. clock_branches.tcl
# releases them after the tree.
set_dont_touch [get_cells clk_trunk*]

# The tree builder works below the taps only, and on pclk
lappend tap_nets pclk
set ::env(CTS_ARGS) [concat $::env(IFDFE_CTS_ARGS) [list -clk_nets $tap_nets]]
