# Settings that the base and the ECO revision share: modes, memories, scan,
# port budgets, crossings and the structure allowances. Each revision's own
# file names its design, databases and what is its own.

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/ifdfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ifdfe_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.sv"]

# SRAM address pins
# The SRAM's view limits addr0 and addr1 to 0.04 ns of input slew. With the
# pin's own 6.9 fF, the library's strongest buffer (buf_16) gives 0.045 ns at
# ss_100C_1v60 with no wire and an ideal input (its transition table), so no
# cell meets the limit there. The view is characterized at typical only. The
# pins are held to the SDC's 0.5 ns; each is driven by a buffer of its own
# on a stub of a few micrometres (run 011: 0.10 to 0.13 ns at the slow corner).
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/addr1[*]"]
reason = "the view's 0.04 ns limit on the address pins is below what any cell of the library drives into the pin's own 6.9 fF at ss_100C_1v60 (buf_16: 0.045 ns with no wire); held to the SDC's 0.5 ns"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and their chains are inserted by the flow after synthesis"

# Port budgets the locked limits leave to the project: the scan ports in
# functional mode, and every port in scan shift, where the streams keep their
# functional budgets and the scan ports get a quarter of the 40 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "chn_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Crossings
# Configuration and status each cross by a toggle handshake (specification,
# section on clocks and resets). The data stays in hold flops that change
# only while no transfer is open.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "request and acknowledge toggles of the two handshakes, each through a two-flop synchroniser on the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_apb.second_stage"]
to = ["u_cfg_sync.u_config_apb_live_sync.first_stage"]
reason = "the APB reset's release, through a two-flop synchroniser on clk_core, so that a core that leaves reset while presetn is asserted takes no snapshot until presetn's release"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold"]
to = ["u_cfg_sync.cfg_two_pass", "u_cfg_sync.cfg_qam16", "u_cfg_sync.cfg_tag_base"]
reason = "configuration held on pclk while its request is open; clk_core captures it only after the request toggle has passed u_config_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_hold"]
to = ["u_cfg_sync.status_blocks", "u_cfg_sync.status_rho", "u_cfg_sync.status_short", "u_cfg_sync.status_unopened", "u_cfg_sync.status_nolast"]
reason = "status held on clk_core while its request is open; pclk captures it only after the request toggle has passed u_status_request_sync"

# Resets are asserted asynchronously and released through two flops. Test
# mode bypasses the synchronisers, so the entries hold in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.first_stage", "u_rst_core.second_stage"]
modes = ["func"]
reason = "core reset, released through the two-flop reset synchroniser u_rst_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.first_stage", "u_rst_apb.second_stage"]
modes = ["func"]
reason = "APB reset, released through the two-flop reset synchroniser u_rst_apb"

# Structure
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "these read-data bits are zero in every register, the ID included (interface specification, registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the address's byte offset is ignored, and no writable register has a field above bit 7 (interface specification, registers)"
