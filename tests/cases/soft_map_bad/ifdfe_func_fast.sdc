# Functional constraints with clk_core at 10 ns, which must fail the soft map check
set core_period 10.0
set apb_period 20.0
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source flow/constraints/ifdfe_common.sdc
