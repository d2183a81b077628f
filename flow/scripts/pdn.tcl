# Power grid of ifdfe
# met1 rails, met4 straps in the logic columns, strips and channels, and
# horizontal met5 straps over the whole block, which are its supply pins.

source $::env(FLOW_DIR)/scripts/geometry.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# met4 pitch
# Each strip beside the outer columns must hold a VDD and VSS pair, so the
# pairs are spread evenly from the middle of one strip to the middle of the
# other, at no more than the met5 pitch.
set strap_width 1.6
set pair_width [expr {3 * $strap_width}]
set halo 2.0
set met5_pitch 54.4
set west_middle [expr {($core_lx + $column_x(A) - $halo) / 2.0}]
set east_middle [expr {($column_x(C) + $sram_width + $halo + $core_ux) / 2.0}]
set pairs [expr {int(ceil(($east_middle - $west_middle) / $met5_pitch))}]
set met4_pitch [expr {round(($east_middle - $west_middle) / $pairs * 100.0) / 100.0}]
set met4_offset [expr {round(($west_middle - $pair_width / 2.0 - $core_lx) * 100.0) / 100.0}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_width \
  -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 2.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM supply stripes
# Each macro has vccd1 and vssd1 stripes on met4 along both side edges, which
# the met5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$sram_master getName] \
  -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
