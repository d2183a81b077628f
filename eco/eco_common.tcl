# Steps that the ECO stage's sessions share (eco_layout.tcl, eco_antennas.tcl)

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
# Base cells that a repair resized get their base masters back, before any
# legalization, so that no base cell is resized or moved. The resizer cannot
# hold base cells while it buffers, since it stops on a buffer before a held
# load (RSZ-3006), and the [frozen] table lets only the plan's cells change:
# in run 028 the stage's repairs resized 109 base cells and moved 180, and
# sign-off's frozen check failed on them. Returns how many went back.
proc restore_base_masters {} {
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} {
      continue
    }
    set master [lindex [dict get $::base_cells $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr count
    }
  }
  return $count
}

# The patch's own cells and the stage's buffers are sized up along the worst
# paths, with every base cell held, after a restore_base_masters
proc size_new_cells {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin 0 -repair_tns 100 -max_passes 100 -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# The base's cells as the stage found them, for the count in a later session:
# one line a cell with its name, master, place and orientation.
proc write_base_cells {file_name} {
  set stream [open $file_name w]
  foreach name [dict keys $::base_cells] {
    lassign [dict get $::base_cells $name] master location orient
    puts $stream [list $name $master {*}$location $orient]
  }
  close $stream
}

proc read_base_cells {file_name} {
  set cells {}
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    lassign $line name master x y orient
    dict set cells $name [list $master [list $x $y] $orient]
  }
  close $stream
  if {[dict size $cells] == 0} {
    error "no base cells in $file_name"
  }
  return $cells
}

# Nets named in a plan pass's list that exist in this database
proc read_planned_nets {file_name} {
  set block [ord::get_db_block]
  set nets {}
  set stream [open $file_name]
  while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}
