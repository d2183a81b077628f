# Clock arrival at port registers and SRAM clock pins (make check-clocks)

set port_spread_ns 0.80
set sram_window_ns 0.50
set insertion_max_ns 4.50
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

set failures 0
proc record {ok name detail} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/ifdfe_func.sdc
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers on port paths, by interface
set interfaces {
  streams clk_core {smp_* chn_* llr_*}
  apb     pclk     {apb_*}
}
foreach {interface clock patterns} $interfaces {
  set inputs [get_ports $patterns -filter "direction==input"]
  set outputs [get_ports $patterns -filter "direction==output"]
  set pins {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  set clock_pins {}
  foreach pin [lsort -unique $pins] {
    set cell [get_cells -of_objects [get_pins $pin]]
    lappend clock_pins [get_full_name $cell]/CLK
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] == 0} {
    record 0 "port registers $interface" "no registers found on the port paths"
    continue
  }
  set arrivals {}
  foreach pin $clock_pins {
    lappend arrivals [arrival [get_pins $pin]]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - $earliest}]
  record [expr {$spread <= $port_spread_ns}] "port registers $interface" \
    [format "%d registers on %s, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns (limit %.2f)" \
       [llength $clock_pins] $clock $earliest $latest [mean $arrivals] $spread $port_spread_ns]
  record [expr {$latest <= $insertion_max_ns}] "port insertion $interface" \
    [format "latest port register at %.3f ns (limit %.2f)" $latest $insertion_max_ns]
}

# SRAM clock pins against the registers that drive and capture them
foreach sram [get_cells * -filter "ref_name==$sram_master"] {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction==input"]
  set pins {}
  foreach path [find_timing_paths -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path startpoint]]
  }
  foreach path [find_timing_paths -from [get_pins $name/clk*] -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  set registers {}
  foreach pin [lsort -unique $pins] {
    set cell [get_cells -of_objects [get_pins $pin]]
    if {[get_property $cell ref_name] eq $sram_master} { continue }
    lappend registers [get_full_name $cell]/CLK
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    record 0 "SRAM $name" "no registers found on its paths"
    continue
  }
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [arrival [get_pins $pin]]
  }
  set center [mean $arrivals]
  foreach clock_pin {clk0 clk1} {
    set value [arrival [get_pins $name/$clock_pin]]
    record [expr {abs($value - $center) <= $sram_window_ns}] "SRAM $name/$clock_pin" \
      [format "arrival %.3f ns, its %d registers' mean %.3f ns, difference %+.3f ns (limit %.2f)" \
         $value [llength $registers] $center [expr {$value - $center}] $sram_window_ns]
  }
}

# Arrival by unit, for the record
set by_unit {}
foreach pin [get_pins -hierarchical */CLK] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { continue }
  set name [get_full_name $pin]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict lappend by_unit $unit $value
}
foreach unit [lsort [dict keys $by_unit]] {
  set values [dict get $by_unit $unit]
  puts [format "INFO arrival %-16s %5d pins  min %.3f  mean %.3f  max %.3f ns" $unit [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Insertion delay
foreach clock {clk_core pclk} {
  set latest 0.0
  set latest_pin ""
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock} { continue }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { continue }
    incr count
    if {$value > $latest} { set latest $value; set latest_pin [get_full_name $pin] }
  }
  foreach pin [get_pins -hierarchical {*/clk0 */clk1}] {
    set value [get_property $pin arrival_max_rise]
    if {$clock eq "clk_core" && [string is double -strict $value] && $value > $latest} {
      set latest $value
      set latest_pin [get_full_name $pin]
    }
  }
  record [expr {$count > 0 && $latest <= $insertion_max_ns}] "insertion delay $clock" \
    [format "latest arrival %.3f ns at %s over %d clock pins (limit %.2f)" $latest $latest_pin $count $insertion_max_ns]
}

if {$failures} {
  puts "check_clocks: $failures FAILED"
  exit 1
}
puts "check_clocks: all passed"
