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
