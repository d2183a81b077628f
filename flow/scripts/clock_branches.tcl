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
# branch is built here by hand: a root at the centre of the 18 pins, one
# buffer for each SRAM column, and one buffer beside each pin. It is then
# delayed to the mean arrival of the clk_core registers.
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
    set column [expr {int(([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2)}]
    lappend pins [list $iterm $column [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set columns [lsort -integer -unique [lmap pin $pins {lindex $pin 1}]]
if {[llength $columns] != 3} { error "clock_branches: SRAMs in [llength $columns] columns, expected 3" }
foreach column $columns {
  set members [lsearch -all -inline -index 1 $pins $column]
  lassign [centre $members] x y
  set column_net [place_buffer sram_clk_column_[lsearch $columns $column] $x $y $root_net]
  foreach pin $members {
    lassign $pin iterm - x y
    set leaf_name sram_clk_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]
    set leaf_net [place_buffer [string map {/ _} $leaf_name] $x $y $column_net]
    $iterm connect $leaf_net
  }
}
set sram_clock_root [$block findInst sram_clk_root]

# Delay the SRAM branch to the registers
# Each step puts one more clkbuf_16 ahead of the branch's root, until the
# SRAM pins' mean arrival lies within half a step of the registers' mean.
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
    -buffer_name sram_clk_delay -net_name sram_clk_delay
  estimate_parasitics -placement
  set step [expr {[mean_arrival $sram_pins] - $before}]
}
puts [format "clock_branches: %d delay buffers, SRAM clock mean %.3f ns, registers' mean %.3f ns" \
  $count [mean_arrival $sram_pins] $target]
