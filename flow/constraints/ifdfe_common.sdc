# Clocks, ports and exceptions shared by every mode of ifdfe.
# The mode file sets core_period and apb_period first.

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The SRAM view is characterized up to 0.04 ns of input slew, which no cell
# can drive, and OpenSTA takes no limit on a pin. The view's own default of
# 0.5 ns is set on the whole design instead, SRAM inputs included.
set_max_transition 0.5 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set apb_ref [at_mean_arrival pclk]

# Samples
set smp_in [get_ports {smp_data[*] smp_start smp_last smp_valid}]
set_input_delay {*}$core_ref -min 0.0 $smp_in
set_input_delay {*}$core_ref -max 4.4 $smp_in
set_output_delay {*}$core_ref -min 0.0 [get_ports smp_ready]
set_output_delay {*}$core_ref -max 4.4 [get_ports smp_ready]

# Channel
set chn_in [get_ports {chn_data[*] chn_noise[*] chn_valid}]
set_input_delay {*}$core_ref -min 0.0 $chn_in
set_input_delay {*}$core_ref -max 4.4 $chn_in
set_output_delay {*}$core_ref -min 0.0 [get_ports chn_ready]
set_output_delay {*}$core_ref -max 4.4 [get_ports chn_ready]

# LLRs
set llr_out [get_ports {llr_data[*] llr_last llr_tag[*] llr_valid}]
set_output_delay {*}$core_ref -min 0.0 $llr_out
set_output_delay {*}$core_ref -max 5.6 $llr_out
set_input_delay {*}$core_ref -min 0.0 [get_ports llr_ready]
set_input_delay {*}$core_ref -max 5.6 [get_ports llr_ready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_ref -min 0.0 $apb_in
set_input_delay {*}$apb_ref -max 9.0 $apb_in
set_output_delay {*}$apb_ref -min 0.0 $apb_out
set_output_delay {*}$apb_ref -max 9.0 $apb_out

# Scan
# The tester's budget is a quarter of the period on the chain's own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set core_scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_input_delay {*}$core_ref -max $core_scan_budget $core_scan_in
set_output_delay {*}$core_ref -min 0.0 $core_scan_out
set_output_delay {*}$core_ref -max $core_scan_budget $core_scan_out

set apb_scan_budget [expr {0.25 * $apb_period}]
set_input_delay {*}$apb_ref -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_ref -max $apb_scan_budget [get_ports {scan_in[8]}]
set_output_delay {*}$apb_ref -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_ref -max $apb_scan_budget [get_ports {scan_out[8]}]

# Resets
# Both resets assert asynchronously and are released through rst_sync, so the
# raw pins get a bound on their arrival instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# Removal of an asynchronous assertion has no clock edge to be checked against.
set_false_path -hold -from [get_ports rst_core_n]
# As for rst_core_n, on the APB side.
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
# As for rst_core_n, on the APB side.
set_false_path -hold -from [get_ports presetn]

# Crossings
# Only sync_2ff first stages and data held under the toggle handshake see the
# other clock. The data is taken at least two clk_core edges after it was
# launched, so one clk_core period bounds its skew against the handshake.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $core_period
# The clocks are asynchronous, so there is no hold relation to check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Status and the acknowledge toggle go back under the same handshake.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $core_period
# The clocks are asynchronous, so there is no hold relation to check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
