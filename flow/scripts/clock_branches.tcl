# Clock port buffers and the SRAM clock branch, after the register trees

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

# SRAM clock branch
# pre_cts.tcl took the SRAM clock pins off clk_core, because the tree
# builder balances a macro tree against the registers only coarsely, and a
# second run of the tree builder in one session stops with CTS-0065. The
# branch is built here by hand, as a tree from a root at the centre of the
# 18 pins. It is then delayed to the mean
# arrival of the clk_core registers.
proc place_buffer {name x y input} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} { continue }
  foreach name {clk0 clk1} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} { error "clock_branches: [$inst getName]/$name is connected" }
    set box [$iterm getBBox]
    lappend pins [list $iterm [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $pins] != 18} { error "clock_branches: found [llength $pins] SRAM clock pins, expected 18" }

proc centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 2]
    incr sum_y [lindex $point 3]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
lassign [centre $pins] center_x center_y
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
if {[llength $port_loads] != 1} { error "clock_branches: clk_core port net has [llength $port_loads] loads" }
set core_root [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set root_net [place_buffer sram_clk_root $center_x $center_y $core_root]

# Each node splits its pins in two at the median of their wider extent and
# drives a buffer at the centre of each half. Splitting stops at three pins
# or fewer, so that 18 pins sit three buffers below the root on every path.
proc split_branch {points input path} {
  if {[llength $points] <= 3} {
    foreach point $points {
      [lindex $point 0] connect $input
    }
    return
  }
  set xs [lmap point $points {lindex $point 2}]
  set ys [lmap point $points {lindex $point 3}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $points]
  set half [expr {[llength $sorted] / 2}]
  set side 0
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lassign [centre $part] x y
    set net [place_buffer sram_clk_node_$path$side $x $y $input]
    split_branch $part $net $path$side
    incr side
  }
}
split_branch $pins $root_net ""
set sram_clock_root [$block findInst sram_clk_root]

# Delay the SRAM branch to the registers
# Each step puts one more clkbuf_16 ahead of the branch's root, until the
# SRAM pins' mean arrival lies within half a step of the registers' mean.
# insert_buffer numbers its names from one counter, so the buffers and their
# nets need different stems, or a buffer can take a net's name, which a
# Verilog reader refuses.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne "clk_core"} { continue }
  if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  lappend register_pins $pin
}
set sram_pins [get_pins -hierarchical {*/clk0 */clk1}]
set target [mean_arrival $register_pins]
set step 0.0
for {set count 0} {$count < 16} {incr count} {
  set before [mean_arrival $sram_pins]
  if {$step > 0 && $target - $before < $step / 2} { break }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins sram_clk_root/A] \
    -location [list [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu) + 10.0}]] \
    -buffer_name sram_clk_delay -net_name sram_clk_delayed
  estimate_parasitics -placement
  set step [expr {[mean_arrival $sram_pins] - $before}]
}
puts [format "clock_branches: %d delay buffers, SRAM clock mean %.3f ns, registers' mean %.3f ns" \
  $count [mean_arrival $sram_pins] $target]
