# ifdfe, for the implementation flow
# The functional clocks with scan_en and test_mode left free, so the flow
# repairs shift paths too. Sign-off holds them by mode.
set core_period 12.5
set apb_period 20.0

source flow/constraints/ifdfe_common.sdc

# scan_en and test_mode change only while the clocks are stopped between
# shift and capture. They are clocked here so that their paths are repaired,
# and get about a shift period, three clk_core cycles, to settle. Sign-off
# holds them by case analysis.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_ref -min 0.0 $scan_controls
set_input_delay {*}$core_ref -max 0.0 $scan_controls
# They settle within a shift period, three clk_core cycles.
set_multicycle_path -setup 3 -from $scan_controls -to [get_clocks clk_core]
# The hold check stays on the launching edge.
set_multicycle_path -hold 2 -from $scan_controls -to [get_clocks clk_core]
# Toward pclk they are bounded by the shift period itself, which overrides
# the clk_core to pclk crossing bound for these two pins.
set_max_delay 40.0 -from $scan_controls -to [get_clocks pclk]
