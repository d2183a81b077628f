# ECO netlist patch on a base database
# Reads the patch that eco_patch.py writes and finds every connection point
# by the name of a register, port or base cell, so that it applies from
# synthesis to the routed database. Sourced in a session that has a design
# loaded already, it patches that design and writes nothing.

set db [ord::get_db]
set standalone [expr {[$db getChip] eq "NULL"}]
if {$standalone} {
  read_db $::env(ECO_DB_IN)
}
set block [ord::get_db_block]

set patch_lines {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
    lappend patch_lines [regexp -all -inline {\S+} $line]
  }
}
close $file

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "Instance $name is not in the database."
  }
  return $inst
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dly\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The base net that an anchor names: a cell's output pin or a port
proc anchor_net {anchor} {
  set block [ord::get_db_block]
  if {[string match "port:*" $anchor]} {
    set bterm [$block findBTerm [string range $anchor 5 end]]
    if {$bterm eq "NULL"} {
      utl::error FLW 942 "Port $anchor is not in the database."
    }
    return [$bterm getNet]
  }
  regexp {^pin:(.*):([^:]+)$} $anchor -> name pin
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 943 "Pin $anchor has no net."
  }
  return [$iterm getNet]
}

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]]
}

# The clones of a clock gate that drives a net. flow/scripts/clock_gates.tcl
# clones each gate once for each cluster of its registers, as NAME_1,
# NAME_2 and so on, with the gate's enable and test enable; the clones' CLK
# pins hang on the trunk, and the flow may have buffered their enables.
proc gate_clone_nets {net} {
  set driver [driver_pin $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
    return {}
  }
  set gate [$driver getInst]
  if {[dict exists $::gate_clones [$gate getName]]} {
    return [dict get $::gate_clones [$gate getName]]
  }
  set prefix "[$gate getName]_"
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set name [$other getName]
    if {[$other getMaster] ne [$gate getMaster] || [string first $prefix $name] != 0
        || ![string is digit -strict [string range $name [string length $prefix] end]]} {
      continue
    }
    set output [[$other findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
  dict set ::gate_clones [$gate getName] $nets
  return $nets
}
set ::gate_clones {}

# The anchor net and every net that carries the same signal after it: behind
# buffers that the flow added, on clock nets behind pairs of inverters (the
# clk_core trunk of flow/scripts/clock_trunk.tcl is made of clkinv_16), and for a clock
# gate's output, behind each of its clones. Nets behind an odd number of
# inverters are walked but not returned.
proc buffered_nets {net} {
  set nets [list $net]
  set parity [dict create $net 0]
  foreach clone [gate_clone_nets $net] {
    if {![dict exists $parity $clone]} {
      lappend nets $clone
      dict set parity $clone 0
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        set flip 0
      } elseif {[is_inverter $inst] && [$current getSigType] eq "CLOCK"} {
        set output [[$inst findITerm Y] getNet]
        set flip 1
      } else {
        continue
      }
      if {$output ne "NULL" && ![dict exists $parity $output]} {
        lappend nets $output
        dict set parity $output [expr {[dict get $parity $current] ^ $flip}]
      }
    }
  }
  set same {}
  foreach net $nets {
    if {[dict get $parity $net] == 0} {
      lappend same $net
    }
  }
  return $same
}

# A flip-flop that a clock leaf drives. Clock gates are sequential
# cells too, but sit high in the tree: run 015's new registers of the sample
# unit went on clknet_1_1__leaf_clk_core, whose loads were a clock gate
# (u_gate_dfe/u_cell), a tree buffer and a load cell, 2.4 ns ahead of the
# latest port register at sign-off.
proc is_leaf_load {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}]
}

# The SRAMs' clock nets reach across several macros, so they take no new
# register: in run 017 the sample unit's six THRESHOLD registers went on
# sram_clk_node_110_clk (a box of 474 by 440 um), and its clock pins' slew at
# typical reached 491 ps.
proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Of an anchor's buffered nets, the one with a load nearest to a point.
# Before placement every net is taken at its root.
proc nearest_net {anchor x y} {
  set root [anchor_net $anchor]
  if {!$::placed} {
    return $root
  }
  set best $root
  set best_distance inf
  foreach net [buffered_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_buffer $inst]} {
        continue
      }
      lassign [$inst getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# The clock leaf of a new register: of the anchor's buffered nets, the one
# with the base flip-flop nearest to the register, that is a leaf of the
# tree. With any load, run 014a's new registers of the sample unit went on a
# net whose nearest load was a clock gate, 2.15 ns ahead of the mean port
# register at sign-off.
# Only base flip-flops count: when new registers counted too, the first
# register's leaf drew the next ones along, and in the first session of the
# stage at 62627a0 (run 012's database) the sample unit's THRESHOLD registers
# went on leaves whose nearest base flip-flop lay 220 to 300 um away, and the
# sequencer's on leaves 80 to 150 um away. Those leaves' clock pins read
# 0.16 to 0.18 ns at typical with the flow's extraction (run 017's sign-off
# read 0.155 ns on such a leaf, against a limit of 0.150).
# A leaf takes new registers only while it drives fewer than 16, the most
# that a leaf of the base's tree drives: in run 015 one leaf took 24 of them
# and its clock pins' slew at typical reached 167 ps (34 pins over 150 ps).
# leaf_added counts the new registers that a leaf has been given before they
# are connected. nearest_leaf returns the net, the nearest base flip-flop's
# location and its distance.
set leaf_load_limit 16
set leaf_added {}

proc leaf_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_leaf_load [$iterm getInst]]} {
      incr count
    }
  }
  if {[dict exists $::leaf_added $net]} {
    incr count [dict get $::leaf_added $net]
  }
  return $count
}

proc nearest_leaf {anchor x y} {
  set best ""
  set best_distance inf
  foreach net [buffered_nets [anchor_net $anchor]] {
    if {[leaf_loads $net] >= $::leaf_load_limit || [drives_macro $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_leaf_load $inst] || [dict exists $::new_cells $inst]} {
        continue
      }
      lassign [$inst getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $net $load_x $load_y $distance]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 949 "No leaf of $anchor drives fewer than $::leaf_load_limit registers."
  }
  return $best
}

# Stage of the database
set placed 0
set scan 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    set scan 1
  }
  if {[is_register $inst] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "NONE"} {
    set placed 1
  }
  if {$scan && $placed} {
    break
  }
}
utl::info FLW 9510 "Database [$block getName]: placed $placed, scan $scan."

# New cells
# Registers take the scan cell of their family and drive, as in the flow's
# scan replacement, once the database has scan.
set new_cells {}
set new_nets {}
set tie_uses 0
foreach fields $patch_lines {
  lassign $fields kind name master_name
  if {$kind ni {cell register}} {
    continue
  }
  if {$kind eq "register" && $scan} {
    regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $master_name -> family drive
    set master_name sky130_fd_sc_hd__s${family}_$drive
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 944 "No master $master_name for $name."
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 945 "Instance $name is in the database already."
  }
  set inst [odb::dbInst_create $block $master $name]
  set pins {}
  foreach connection [lrange $fields 3 end] {
    regexp {^([^=]+)=(.*)$} $connection -> pin source
    dict set pins $pin $source
    if {[string match "net:*" $source] && ![dict exists $new_nets $source]} {
      dict set new_nets $source [odb::dbNet_create $block [string range $source 4 end]]
    }
    if {[string match "const:*" $source]} {
      incr tie_uses
    }
  }
  dict set new_cells $inst [list $kind $pins]
}

# Base cells that each new net reaches
set reached {}
foreach fields $patch_lines {
  if {[lindex $fields 0] eq "connect"} {
    dict lappend reached [lindex $fields 4] [find_inst [lindex $fields 1]]
  }
}

# Locations
# A new cell goes to the mean of the base cells that it connects, and a cell
# with none to the mean of its new neighbours. The means are taken again
# until they settle: a chain of new cells moves towards its ends by about one
# cell a round. A mean that falls on an SRAM, or within 10 um of one, goes to
# the nearest point outside that margin. On run 029's base the compare cone
# of the soft map stage had its means on u_dfe_loop's SRAM, and legalization
# put its cells on the macro's left and top edges in turn (setup -1.448 ns
# there after the stage's repair). Taken on that base with the stage's
# legalization: 4 rounds as before, new nets' pin boxes 95,989 um and cells
# moved up to 131 um by legalization; 40 rounds, 80,924 um and 166 um; 40
# rounds off the SRAMs, 78,254 um and 91 um.
set location_rounds 40
set sram_margin [expr {10 * [$block getDbUnitsPerMicron]}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - $sram_margin}] [expr {[$box yMin] - $sram_margin}] \
      [expr {[$box xMax] + $sram_margin}] [expr {[$box yMax] + $sram_margin}]]
  }
}

# A point moved out of one box is checked against every box again, since
# two boxes' margins may overlap.
proc off_srams {point} {
  lassign $point x y
  for {set pass 0} {$pass <= [llength $::sram_boxes]} {incr pass} {
    set inside 0
    foreach box $::sram_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $edges] 0] - x y
        set inside 1
      }
    }
    if {!$inside} {
      return [list $x $y]
    }
  }
  utl::error FLW 9516 "No point outside the SRAMs' margins found near $point."
}

if {$placed} {
  set location {}
  for {set round 0} {$round < $location_rounds} {incr round} {
    dict for {inst entry} $new_cells {
      set points {}
      dict for {pin source} [lindex $entry 1] {
        if {[string match "pin:*" $source]} {
          regexp {^pin:(.*):([^:]+)$} $source -> name -
          lappend points [[find_inst $name] getLocation]
        } elseif {[string match "net:*" $source]} {
          foreach base [expr {[dict exists $reached $source] ? [dict get $reached $source] : {}}] {
            lappend points [$base getLocation]
          }
          foreach other [dict keys $new_cells] {
            if {$other ne $inst && [dict exists $location $other]} {
              dict for {other_pin other_source} [lindex [dict get $new_cells $other] 1] {
                if {$other_source eq $source} {
                  lappend points [dict get $location $other]
                }
              }
            }
          }
        }
      }
      if {[llength $points] > 0} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set location $inst [off_srams [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
      }
    }
  }
  dict for {inst point} $location {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
}

# Constants come from one tie cell
set tie_high ""
set tie_low ""
if {$tie_uses > 0} {
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie]
  set tie_high [odb::dbNet_create $block eco_tie_high]
  set tie_low [odb::dbNet_create $block eco_tie_low]
  [$tie findITerm HI] connect $tie_high
  [$tie findITerm LO] connect $tie_low
  dict set new_cells $tie [list cell {}]
  if {$placed} {
    dict for {inst entry} $new_cells {
      if {"const:0" in [dict values [lindex $entry 1]] || "const:1" in [dict values [lindex $entry 1]]} {
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        break
      }
    }
  }
}

proc source_net {source x y} {
  if {[string match "net:*" $source]} {
    return [dict get $::new_nets $source]
  }
  if {$source eq "const:1"} {
    return $::tie_high
  }
  if {$source eq "const:0"} {
    return $::tie_low
  }
  return [nearest_net $source $x $y]
}

# Clock leaves of the new registers
# A register whose nearest base flip-flop on a free leaf is farther than
# 20 um moves to that flip-flop's location, and legalization puts it in the
# nearest free site: its data wires grow, its leaf's wire does not. It moves
# before any connection, so that its data pins and its scan neighbours are
# chosen from where it stands. On run 012's database, legalized as the stage
# does and with placement parasitics at typical, the slowest clock pin of a
# leaf with new registers went from 0.149 ns (clknet_leaf_37_clk_core_regs)
# to 0.118 ns (clknet_leaf_10_clk_core_regs); 61 of 67 registers moved.
set leaf_of {}
set leaf_moved 0
if {$placed} {
  set leaf_reach [expr {20 * [$block getDbUnitsPerMicron]}]
  dict for {inst entry} $new_cells {
    set pins [lindex $entry 1]
    if {![dict exists $pins CLK] || ![regexp {^(pin|port):} [dict get $pins CLK]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [nearest_leaf [dict get $pins CLK] $x $y] net load_x load_y distance
    if {$distance > $leaf_reach} {
      $inst setLocation $load_x $load_y
      incr leaf_moved
    }
    dict set leaf_of $inst $net
    dict incr leaf_added $net
  }
}
utl::info FLW 9514 "New registers on clock leaves: [dict size $leaf_of], $leaf_moved of them moved next to their leaf's nearest flip-flop."

# Connections of the new cells
dict for {inst entry} $new_cells {
  lassign [$inst getLocation] x y
  dict for {pin source} [lindex $entry 1] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 946 "[$inst getName] has no pin $pin."
    }
    if {$pin eq "CLK" && [dict exists $leaf_of $inst]} {
      $iterm connect [dict get $leaf_of $inst]
    } else {
      $iterm connect [source_net $source $x $y]
    }
  }
}

# Base pins that move to new logic
# The flow may have swapped like pins of a cell since synthesis, so the pin is
# found by the net that it has now.
set released {}
set moved_pins 0
foreach fields $patch_lines {
  lassign $fields kind name pin old source
  if {$kind eq "port"} {
    utl::error FLW 947 "Port $name changes its driver, which this script does not do."
  }
  if {$kind ne "connect"} {
    continue
  }
  set inst [find_inst $name]
  set old_nets [buffered_nets [anchor_net $old]]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] ni $old_nets} {
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] in $old_nets
          && [[$candidate getMTerm] getName] ni {SCD SCE CLK}} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      utl::error FLW 948 "No pin of $name is on the net of $old."
    }
  }
  lappend released [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  $iterm connect [source_net $source $x $y]
  incr moved_pins
}

# Dead logic
# Cells whose outputs no longer reach a load go, back from the released nets,
# buffers that the flow added among them too. An antenna diode is no load,
# and goes with the net that it protects.
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

set removed {}
set destroyed {}
while {[llength $released] > 0} {
  set net [lindex $released end]
  set released [lrange $released 0 end-1]
  if {[dict exists $destroyed $net] || [has_loads $net]} {
    continue
  }
  set driver [driver_pin $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [dict exists $new_cells $inst]} {
    continue
  }
  set outputs {}
  set busy 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      if {[has_loads [$iterm getNet]]} {
        set busy 1
      }
    }
  }
  if {$busy} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend released [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    dict set destroyed $output 1
    odb::dbNet_destroy $output
  }
}

set listed {}
foreach fields $patch_lines {
  if {[lindex $fields 0] eq "remove"} {
    lappend listed [lindex $fields 1]
  }
}
set unlisted 0
foreach name $removed {
  if {$name ni $listed} {
    incr unlisted
  }
}
set kept 0
foreach name $listed {
  if {$name ni $removed} {
    incr kept
  }
}
utl::info FLW 9511 "Removed [llength $removed] cells, $unlisted of them not in the patch's list; $kept listed cells stay."
utl::info FLW 9515 "Removed cells: [lsort $removed]"
if {[info exists ::env(ECO_REMOVED_LIST)]} {
  set stream [open $::env(ECO_REMOVED_LIST) w]
  puts $stream [join [lsort $removed] "\n"]
  close $stream
}

# Scan
if {$scan} {
  source [file join [file dirname [info script]] eco_scan.tcl]
}

set added [dict size $new_cells]
utl::info FLW 9512 "Cells added $added, removed [llength $removed], moved 0; $moved_pins base pins reconnected."
utl::info FLW 9513 "ECO cell count (added + removed + moved): [expr {$added + [llength $removed]}]"

if {$standalone} {
  write_db $::env(ECO_DB_OUT)
}
