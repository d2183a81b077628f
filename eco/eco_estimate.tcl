# Soft map stage slack of a synthesized netlist at the slow corner, no wires

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
read_sdc flow/constraints/ifdfe_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set stage_ends [get_pins {u_dfe_loop/u_demap/sign_size*/D u_dfe_loop/u_demap/digits*/D u_dfe_loop/u_demap/tap_select*/D}]
set cone [get_pins -quiet {u_dfe_loop/u_demap/eco_cell_*/X u_dfe_loop/u_demap/eco_cell_*/Y}]

proc worst {label ends cone} {
  set slack [get_property [lindex [find_timing_paths -path_delay max -to $ends] 0] slack]
  puts [format "ESTIMATE %s: soft map stage %.3f ns" $label $slack]
  if {[llength $cone]} {
    set path [lindex [find_timing_paths -path_delay max -through $cone -to $ends] 0]
    puts [format "ESTIMATE %s: through the compare cone %.3f ns" $label [get_property $path slack]]
    report_checks -path_delay max -through $cone -to $ends -digits 3
  }
}

worst "unsized" $stage_ends $cone

# The layout stage first sizes up the patch's own cells with every base cell
# held. Without wires nothing misses setup, so a 4 ns limit on the stage
# drives that sizing here, and is dropped again before the figure is read.
if {[llength $cone]} {
  set patch [open $::env(ESTIMATE_PATCH)]
  set added {}
  while {[gets $patch line] >= 0} {
    if {[lindex $line 0] in {cell register}} {
      dict set added [lindex $line 1] 1
      dict set added [string map {\\ {}} [lindex $line 1]] 1
    }
  }
  close $patch
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $added [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set_max_delay 4.0 -to $stage_ends
  repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin 0 -max_passes 50
  unset_path_exceptions -to $stage_ends
  worst "sized" $stage_ends $cone
}
