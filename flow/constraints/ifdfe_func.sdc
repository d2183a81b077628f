# ifdfe, functional mode
set core_period 12.5
set apb_period 20.0

# Scan is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in circuit in functional use.
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/ifdfe_common.sdc
