# Before the clock tree
source $::env(FLOW_DIR)/scripts/tie_padding.tcl

# The tree builder puts SRAM clock pins on a macro tree of their own and
# balances it against the registers only coarsely (run 004: SRAMs clocked
# about 3 ns before the transform engine's registers). The SRAM clock pins are
# taken off clk_core here, and clock_trunk.tcl drives them from its trunk.
set ::ifdfe_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} { continue }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "pre_cts: [$inst getName]/$pin is not on clk_core"
    }
    $iterm disconnect
    lappend ::ifdfe_sram_clock_pins [list [$inst getName] $pin]
  }
}
puts "pre_cts: [llength $::ifdfe_sram_clock_pins] SRAM clock pins taken off clk_core"
if {[llength $::ifdfe_sram_clock_pins] != 18} {
  error "pre_cts: expected 18 SRAM clock pins"
}

# The flow sources this file inside a procedure. The clock scripts share
# their names with the procedures they define, so they run at global level.
uplevel #0 [list source $::env(FLOW_DIR)/scripts/clock_gates.tcl]
uplevel #0 [list source $::env(FLOW_DIR)/scripts/clock_trunk.tcl]
