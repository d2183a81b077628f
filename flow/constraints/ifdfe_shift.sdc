# ifdfe, scan shift
set core_period 40.0
set apb_period 40.0

# The chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode through the whole scan test, so the reset pins
# reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/ifdfe_common.sdc
