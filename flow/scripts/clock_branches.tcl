# Clock port buffers and the balance of the trunk's taps, after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# A buffer at each clock port
# The port's driving cell (buf_2) otherwise drives the wire to the tree's
# root in mid-core (run 004: 2.14 ns of slew on the clk_core port net).
foreach port {clk_core pclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMin] / double($dbu) - 8.0}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_port_buf -net_name ${port}_port
}

unset_dont_touch [get_cells clk_trunk*]

# Gates beside their trees
# A clone stands at its cluster's centre, moved clear of an SRAM, while the
# tree builder roots the cluster's tree at the registers' centre. Where the
# two are far apart (run 025: 411 um, a 0.45 ns edge at the clone's output)
# the weak sdlclkp_4 drives the wire, so each clone moves beside the root
# of its tree, and the trunk's clkinv_16 drives the longer wire instead.
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} { continue }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { continue }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation $x [expr {$y + 2720}]
}

# Taps balanced to the latest
# The taps' trees differ in depth and their trunk paths in length. Each tap
# whose registers' mean arrival (an SRAM pin's own arrival) is early by more
# than 0.15 ns gets clkbuf_16 stages at its input, in up to four rounds.
proc tap_registers {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match *clkbuf* [[$inst getMaster] getName]]} {
      set pins [concat $pins [tap_registers [[$inst findITerm X] getNet]]]
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend taps [list $name CLK [tap_registers [[$inst findITerm GCLK] getNet]]]
  } elseif {[string match clk_core_tap_* $name]} {
    lappend taps [list $name A [tap_registers [[$inst findITerm X] getNet]]]
  } elseif {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    foreach pin {clk0 clk1} {
      lappend taps [list $name $pin [get_pins $name/$pin]]
    }
  }
}
# The stages stand halfway between the tap and the trunk cell that drives
# it, and at least 20 um from an SRAM, outside the pin bands: stacked at an
# SRAM's clock pin they crowded its read data (run 025, global route).
proc delay_tap {tap} {
  lassign $tap name pin
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lassign [[$other getInst] getLocation] driver_x driver_y
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
  }
  lassign [off_macros $x $y 20.0] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name/$pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_tap_delay -net_name clk_tap_delayed
}

# A stage adds 0.21 to 0.34 ns, so each round adds what the gap to the
# latest tap before balancing holds at 0.30 ns a stage, and a tap stops
# within 0.15 ns of it.
set added 0
set delayed {}
set latest [tcl::mathfunc::max {*}[lmap tap $taps {mean_arrival [lindex $tap 2]}]]
for {set round 0} {$round < 4} {incr round} {
  set means [lmap tap $taps {mean_arrival [lindex $tap 2]}]
  set changed 0
  foreach tap $taps mean $means {
    set gap [expr {$latest - $mean}]
    if {$gap <= 0.15} { continue }
    set count [expr {max(1, int(floor($gap / 0.30)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      delay_tap $tap
    }
    incr added $count
    lappend delayed [lindex $tap 0]/[lindex $tap 1]
    set changed 1
  }
  if {!$changed} { break }
  estimate_parasitics -placement
}
set means [lmap tap $taps {mean_arrival [lindex $tap 2]}]
puts [format "clock_branches: %d of %d taps delayed by %d clkbuf_16 stages, tap means %.3f to %.3f ns" \
  [llength [lsort -unique $delayed]] [llength $taps] $added [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
