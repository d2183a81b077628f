# ECO revision (zeroed feedback). The function checks run on the patched copy
# that make eco-src writes; the layout is the ECO stage's (make eco-layout),
# on the base's final database. What both revisions share is in the common
# file included here.
include = ["signoff/ifdfe.limits.toml", "signoff/power_sources.toml", "signoff/ifdfe_common.toml",
           "signoff/ifdfe_eco_frozen.toml"]
name = "ifdfe-eco"
design = "$eco_src/design.json"

[vars]
eco_src = "build/eco/src"
eco_results = "build/eco/flow/results/sky130hd/ifdfe/base"
base_results = "build/flow/results/sky130hd/ifdfe/base"

# The reference netlist is the patched RTL synthesized with the base's
# settings (make eco-synth).
[files]
synth = "$eco_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

# The configuration snapshot gains the threshold: config_hold bits 10 to 15
# on pclk, captured into threshold_captured on clk_core by the same handshake.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold"]
to = ["u_cfg_sync.threshold_captured"]
reason = "the threshold rides in the configuration snapshot (bits 10 to 15 of config_hold on pclk); clk_core captures it into threshold_captured, with the other fields, only after the request toggle has passed u_config_request_sync"

# What the ECO may not change is the [frozen] table of the generated file
# included above, which scripts/eco_frozen.py writes before the layout stage
# from the netlist patch and eco/frozen_plan.txt.

# The ECO's size: cells added plus base cells moved, at most 400. Removed
# and resized base cells count too, as in the ECO stage's own count.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 400
