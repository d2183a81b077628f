# Long wires into the SRAM input buffers, buffered before the tree

# Four signal nets of 560 to 720 um into SRAM input buffers ended at 0.51 to
# 0.62 ns of slew at ss in run 022, because routing added length and 8 to 13
# antenna diodes each, which the placement estimate did not have. Each net
# into an SRAM input buffer whose driver stands more than 400 um away gets
# buf_4 stages along the path that runs horizontally first, at most 400 um
# apart, so that the tree and the router see them. Buffering every signal
# wire over 400 um instead (repair_design -max_wire_length) put 626 buffers
# into the design and doubled the overflow at the mouth of C12 (run 025).
set stage_length [ord::microns_to_dbu 400.0]
set block [ord::get_db_block]
set buffered 0
set stages 0

foreach inst [$block getInsts] {
  if {![string match *sram_in_buffer* [$inst getName]]} { continue }
  set pin [$inst findITerm A]
  set net [$pin getNet]
  if {$net eq "NULL"} { continue }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { continue }
  lassign [$driver getAvgXY] found from_x from_y
  lassign [$pin getAvgXY] found to_x to_y
  set dx [expr {$to_x - $from_x}]
  set dy [expr {$to_y - $from_y}]
  set total [expr {abs($dx) + abs($dy)}]
  set count [expr {int(ceil($total / double($stage_length))) - 1}]
  if {$count < 1} { continue }

  # From the load back towards the driver, so that each new stage drives
  # the one inserted before it
  set load $pin
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$total * $index / ($count + 1)}]
    if {$along <= abs($dx)} {
      set x [expr {$from_x + ($dx < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    lassign [off_macros $x $y 20.0] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
      -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name long_wire -net_name long_wire_net
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
    incr stages
  }
  incr buffered
}
utl::info FLW 953 "long wires: $buffered nets into SRAM input buffers, $stages buf_4 stages"
