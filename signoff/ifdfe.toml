include = "signoff/ifdfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/ifdfe/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ifdfe/base/6_final.odb"
gds = "build/flow/results/sky130hd/ifdfe/base/6_final.gds"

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
