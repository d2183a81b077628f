# Clock gates split by register cluster, before the tree

# Each unit's clock gate drives registers spread over most of its column, so
# a gated tree that starts from one gate crosses up to 1.5 mm (run 022), and
# the tree builder then delays every other register to match it. Each gate
# is cloned once for each cluster of its registers, and every clone stands
# at the centre of its own cluster with the gate's clock, enable and test
# enable. The clones compute the same function, so equivalence and the scan
# shift test see the same design. floorplan.rst derives the cluster limits.
set gate_max_sinks 80

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters by k-means on the register locations, started from a split into
# equal halves at the median of the wider extent. k-means lets a register
# far from the rest join its nearest cluster; trim_cluster then splits off
# every such register, since a wide cluster is halved down to one register.
proc halve {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat \
    [halve [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [halve [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc centre_of {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $cluster {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

proc cluster_sinks {sinks count} {
  set clusters [halve $sinks $count]
  for {set round 0} {$round < 20} {incr round} {
    set centres [lmap cluster $clusters {centre_of $cluster}]
    set next [lrepeat [llength $centres] {}]
    foreach sink $sinks {
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $sink 1] - [lindex $centre 0]) + abs([lindex $sink 2] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset next $best [concat [lindex $next $best] [list $sink]]
    }
    set next [lsearch -all -inline -not -exact $next {}]
    if {$next eq $clusters} {
      break
    }
    set clusters $next
  }

  # k-means can leave a cluster much larger or wider than the rest (run 025:
  # 54 registers over 402 x 569 um, on both sides of u_bank2), and its tree
  # then sets the insertion delay, so such a cluster is halved again. A wide
  # cluster is halved down to one register (run 027: 14 registers over 94 x
  # 487 um made the latest tap, and 115 others took 387 balance stages; the
  # core reset synchronizer's two flops shared a tap with registers 450 um
  # away, and their leaf nets broke the clock pin slew limit).
  set limit [expr {int(ceil(1.25 * [llength $sinks] / double($count)))}]
  set result {}
  foreach cluster $clusters {
    set result [concat $result [trim_cluster $cluster $limit]]
  }
  return $result
}

proc trim_cluster {cluster limit} {
  set span [ord::microns_to_dbu 250.0]
  set xs [lmap sink $cluster {lindex $sink 1}]
  set ys [lmap sink $cluster {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span
    || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span}]
  if {[llength $cluster] < 2 || (!$wide && ([llength $cluster] < 16 || [llength $cluster] <= $limit))} {
    return [list $cluster]
  }
  set result {}
  foreach half [halve $cluster 2] {
    set result [concat $result [trim_cluster $half $limit]]
  }
  return $result
}

source $::env(FLOW_DIR)/scripts/macro_clearance.tcl

set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 3} {
  error "clock_gates: found [llength $gates] clock gates, expected 3"
}

foreach gate $gates {
  set name [$gate getName]
  set master [$gate getMaster]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  set clusters [cluster_sinks $sinks [expr {int(ceil([llength $sinks] / double($gate_max_sinks)))}]]

  set index 0
  foreach cluster $clusters {
    lassign [off_macros {*}[centre_of $cluster]] x y
    set x [expr {int($x) - [$master getWidth] / 2}]
    set y [expr {int($y) - [$master getHeight] / 2}]

    # The first cluster keeps the gate and its net
    if {$index == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block $master ${name}_$index]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set xs [lmap sink $cluster {lindex $sink 1}]
    set ys [lmap sink $cluster {lindex $sink 2}]
    utl::info FLW 950 [format "%s: %d registers at (%.1f, %.1f), box %.0f x %.0f um" [$clone getName] \
      [llength $cluster] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
    incr index
  }
  utl::info FLW 951 "$name split into [llength $clusters] gates"
}
