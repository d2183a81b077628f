# Long signal wires, buffered before the tree

# Six signal nets of 560 to 720 um, four of them into SRAM input buffers,
# ended at 0.51 to 0.62 ns of slew at ss (run 022), because routing added
# length and antenna diodes that the placement estimate did not have. Every
# signal wire over 400 um gets buffers here, so that the tree and the router
# see them. floorplan.rst derives the length.
# The tree stage sets the platform's unusable cells only after this hook,
# and without them the resizer picks probe_p_8, whose output the router
# cannot reach below met5 (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 400 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
