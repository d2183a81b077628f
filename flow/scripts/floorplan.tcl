# SRAM placement and keep-outs of ifdfe

source $::env(FLOW_DIR)/scripts/geometry.tcl

# Slots
# Each column is turned so that its read ports face the channel between rows
# 1 and 2, and the write ports of banks 1 and 3 face the channel above them.
set slots {
  u_bank0 {A 1 R0}   u_bank1 {A 2 MX}   u_ffc  {A 3 R0}
  u_bank2 {B 1 R0}   u_bank3 {B 2 MX}   u_chan {B 3 R0}
  u_llr0  {C 1 MX}   u_llr1  {C 2 R0}   u_soft {C 3 R0}
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName]} {
    lappend srams $inst
  }
}
if {[llength $srams] != [dict size $slots]} {
  utl::error FLW 910 "Found [llength $srams] SRAMs, expected [dict size $slots]."
}

dict for {wrapper slot} $slots {
  lassign $slot column row orientation
  set found {}
  foreach inst $srams {
    if {[string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one SRAM under $wrapper, found [llength $found]."
  }
  set inst [lindex $found 0]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $column_x($column)] [ord::microns_to_dbu $row_y($row)]
  $inst setPlacementStatus FIRM
}

# Pin-edge bands
# A band along each pinned edge is left to the routes and to the buffers that
# repair puts next to the pins. Soft blockages keep logic out of it during
# global placement.
set band 15.0
foreach inst $srams {
  set box [$inst getBBox]
  set lx [ord::dbu_to_microns [$box xMin]]
  set ly [ord::dbu_to_microns [$box yMin]]
  set ux [ord::dbu_to_microns [$box xMax]]
  set uy [ord::dbu_to_microns [$box yMax]]
  set bands [list \
    [list $lx [expr {$ly - $band}] $ux $ly] \
    [list $lx $uy $ux [expr {$uy + $band}]] \
    [list [expr {$lx - $band}] $ly $lx $uy] \
    [list $ux $ly [expr {$ux + $band}] $uy]]
  foreach area $bands {
    lassign $area x1 y1 x2 y2
    set x1 [expr {max($x1, $core_lx)}]
    set y1 [expr {max($y1, $core_ly)}]
    set x2 [expr {min($x2, $core_ux)}]
    set y2 [expr {min($y2, $core_uy)}]
    if {$x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} {
      continue
    }
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
      [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $blockage setSoft
  }
}

# Channel mouths
# Where a channel opens onto a logic column or strip, the placer would pack
# the logic that overflows the column, and global routing then overflows
# there. A soft blockage keeps the first stretch of each channel clear.
set mouth 30.0
set channels [list \
  [list $core_ly $row_y(1)] \
  [list $row_top(1) $row_y(2)] \
  [list $row_top(2) $row_y(3)]]
foreach column {A B C} {
  set x1 $column_x($column)
  set x2 [expr {$x1 + $column_width($column)}]
  foreach channel $channels {
    lassign $channel y1 y2
    foreach {m1 m2} [list $x1 [expr {$x1 + $mouth}] [expr {$x2 - $mouth}] $x2] {
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $m1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $m2] [ord::microns_to_dbu $y2]]
      $blockage setSoft
    }
  }
}

# ECO room
# The ECO revision adds its threshold compares, bound and gate beside the
# decision loop's soft map, which stands in C23 beside u_llr1 and u_soft. A
# partial blockage in L2 at the mouth of C23 holds the base's cells there to
# 40%, so that the ECO's cells find free sites and routing room without
# moving base cells. floorplan.rst derives its size.
set room_density 40
set room_lx [expr {$column_x(L2) + 20.0}]
set room_ux [expr {$column_x(C) - $band}]
set room_ly [expr {$row_top(2) - 100.0}]
set room_uy $row_y(3)
create_blockage -region [list $room_lx $room_ly $room_ux $room_uy] -max_density $room_density

# Sample FIFO
# The sample unit packs its FIFO into S under column A, between the stream
# pins and u_bank0's write port, and a met4 strap pair crosses it. In run 025
# that stretch held 38% of cells after placement (run 022: 36%), and global
# route kept a column of overflowed GCells there through 50 extra
# iterations. A partial blockage lowers it while the cells spread. The global
# placer scales its target density (60%) by the blockage's figure, and the
# pin bands and channel mouths take about 28% of the stretch. At 70 it held
# 28.0% (32 gave 9.6%), and global route then kept one overflowed GCell at
# the east end of the stretch, where the writer's nets to u_bank0 now ran
# along its south edge from L1, so 80 aims between the two, near 33%.
set fifo_density 80
create_blockage -region [list $column_x(A) $core_ly [expr {$column_x(A) + $column_width(A)}] $row_y(1)] \
  -max_density $fifo_density

# C12 under column A
# The banks' read data leave column A's stretch of C12 at its east end, where
# the transform engine's cells fill the channel too. In run 027 global route
# kept about 100 overflowed GCells there through 50 extra iterations, with
# those cells at 41% of the stretch's east half and the read data nets among
# the sources. A partial blockage lowers that half while the cells spread.
set read_mouth_density 70
create_blockage -region [list [expr {$column_x(A) + $column_width(A) / 2.0}] $row_top(1) \
  [expr {$column_x(A) + $column_width(A)}] $row_y(2)] -max_density $read_mouth_density

utl::info FLW 912 [format "Columns A %.2f, L1 %.2f, B %.2f, L2 %.2f (%.2f wide), C %.2f" \
  $column_x(A) $column_x(L1) $column_x(B) $column_x(L2) $column_width(L2) $column_x(C)]
utl::info FLW 913 [format "Rows at %.2f, %.2f, %.2f; channels S %.2f, C12 %.2f, C23 %.2f" \
  $row_y(1) $row_y(2) $row_y(3) $channel_height(S) $channel_height(C12) $channel_height(C23)]
utl::info FLW 914 [format "ECO room (%.2f, %.2f) to (%.2f, %.2f), base cells at most %d%%" \
  $room_lx $room_ly $room_ux $room_uy $room_density]
