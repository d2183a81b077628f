# Bad input for ci_check.tcl (CI_EDIT): u_bank3 set movable and moved onto
# u_bank2, a clock buffer whose KAPWR pin no connection rule names, and a
# floating VDD shape in the die margin. The check must report all three.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bank2 [$block findInst u_bank2/u_macro]
set bank3 [$block findInst u_bank3/u_macro]
$bank3 setPlacementStatus PLACED
$bank3 setLocation {*}[$bank2 getLocation]

set core [$block getCoreArea]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__lpflow_clkbufkapwr_1] ci_bad_kapwr]
$buffer setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$buffer setPlacementStatus PLACED

set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer met3] \
  [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {3 * $dbu}] [expr {3 * $dbu}] STRIPE
