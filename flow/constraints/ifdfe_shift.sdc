# ifdfe, scan shift
set core_period 40.0
set apb_period 40.0

# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode through the whole scan test, so the reset pins
# reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/ifdfe_common.sdc

# Reset pins in test mode
# In test mode the pins also reach the D inputs of the crossings' live flops,
# which need a clocked arrival. The tester holds both resets released through
# the shift (the scan shift test does the same), so each pin is referred to
# its own clock with no budget, and set_max_delay above still bounds it.
set_input_delay {*}$core_ref 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_ref 0.0 [get_ports presetn]
