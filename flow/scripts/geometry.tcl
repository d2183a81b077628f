# Floorplan geometry of ifdfe, derived from the core box and the SRAM size

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Columns
# Routing strips outside the outer columns reach the side-edge pins. The east
# strip keeps rows of 14 um or more beside the 2 um halo, so they get taps.
set west_strip 25.3
set east_strip 17.02
set logic1_width 389.62
set column_x(A) [expr {$core_lx + $west_strip}]
set column_x(L1) [expr {$column_x(A) + $sram_width}]
set column_x(B) [expr {$column_x(L1) + $logic1_width}]
set column_x(L2) [expr {$column_x(B) + $sram_width}]
set column_x(C) [expr {$core_ux - $east_strip - $sram_width}]
set column_width(A) $sram_width
set column_width(B) $sram_width
set column_width(C) $sram_width
set column_width(L1) $logic1_width
set column_width(L2) [expr {$column_x(C) - $column_x(L2)}]

# Rows
# Global routing cells are 6.9 um square from the die origin. An SRAM whose
# top edge lies 0.8 um above a cell boundary leaves its pins a nearly free
# row of cells. The north row takes the highest such place under the core
# top, and each channel is the least height at or above its minimum that
# keeps the rule.
set gcell 6.9
set top_offset 0.8
set channel_min(C23) 95.0
set channel_min(C12) 105.0
set row_top(3) [expr {floor(($core_uy - $top_offset) / $gcell) * $gcell + $top_offset}]
foreach {row channel} {2 C23 1 C12} {
  set above [expr {$row + 1}]
  set pitch [expr {ceil(($sram_height + $channel_min($channel)) / $gcell) * $gcell}]
  set channel_height($channel) [expr {$pitch - $sram_height}]
  set row_top($row) [expr {$row_top($above) - $pitch}]
}
foreach row {1 2 3} {
  set row_y($row) [expr {$row_top($row) - $sram_height}]
}
set channel_height(S) [expr {$row_y(1) - $core_ly}]
