# Cells per unit, by the top-level instance that holds them

read_db $::env(CELL_COUNT_DB)
set block [ord::get_db_block]

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top level)"}]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set flop [expr {[$master isSequential] ? 1 : 0}]
  dict update units $unit totals {
    if {![info exists totals]} {
      set totals {0 0.0 0}
    }
    lassign $totals count sum flops
    set totals [list [incr count] [expr {$sum + $area}] [expr {$flops + $flop}]]
  }
}

set all {0 0.0 0}
puts [format "%-16s %8s %8s %12s" unit cells flops "area (um2)"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count area flops
  puts [format "%-16s %8d %8d %12.0f" $unit $count $flops $area]
  lassign $all total_count total_area total_flops
  set all [list [expr {$total_count + $count}] [expr {$total_area + $area}] [expr {$total_flops + $flops}]]
}
lassign $all count area flops
puts [format "%-16s %8d %8d %12.0f" total $count $flops $area]
