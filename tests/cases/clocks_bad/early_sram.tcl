# Bad input: u_bank2's clk0 taken off the SRAM branch and put on the net
# after the clk_core port buffer, about 3 ns ahead of its registers.
set block [ord::get_db_block]
set port_loads [[[$block findBTerm clk_core] getNet] getITerms]
set root_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set iterm [[$block findInst u_bank2/u_macro] findITerm clk0]
$iterm disconnect
$iterm connect $root_net
