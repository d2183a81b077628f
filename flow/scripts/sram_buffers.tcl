# SRAM pin buffers, after global placement
# Every connected SRAM signal pin gets a buffer of its own beside the pin.
# The macro's inputs have a gate area of only 0.06 um2, so a long wire into
# one breaks the antenna rule on met4 even with diodes (run 007: 113 nets
# into din0). The outputs may drive 27.56 fF at most, less than a wire across
# a channel (run 007: 35.8 fF on dout1 of u_bank2). A short stub to the pin
# avoids both.

set block [ord::get_db_block]
set inputs 0
set outputs 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {[string match "clk*" $name] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }

    # A tie output is diffusion and drives no wire worth buffering
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match "*__conb_*" [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    # Just outside the halo, in front of the pin
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set gap [ord::microns_to_dbu 4.0]
    if {$y <= [$box yMin] + $gap} {
      set y [expr {[$box yMin] - $gap}]
    } elseif {$y >= [$box yMax] - $gap} {
      set y [expr {[$box yMax] + $gap}]
    } elseif {$x <= [$box xMin] + $gap} {
      set x [expr {[$box xMin] - $gap}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

    set pin [get_pins "[$inst getName]/$name"]
    if {[$iterm isOutputSignal]} {
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location $location -buffer_name sram_out_buffer -net_name sram_out_stub
      incr outputs
    } else {
      insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_2 \
        -location $location -buffer_name sram_in_buffer -net_name sram_in_stub
      incr inputs
    }
  }
}
utl::info FLW 940 "SRAM pin buffers: $inputs on inputs, $outputs on outputs"
