# ECO revision (zeroed feedback). The function checks run on the patched copy
# that make eco-src writes; the layout is the ECO stage's (make eco-layout),
# on the base's final database. What both revisions share is in the common
# file included here.
include = ["signoff/ifdfe.limits.toml", "signoff/power_sources.toml", "signoff/ifdfe_common.toml"]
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
# on pclk, captured into cfg_threshold on clk_core by the same handshake.
[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.config_hold"]
to = ["u_cfg_sync.cfg_threshold"]
reason = "the threshold rides in the configuration snapshot (bits 10 to 15 of config_hold on pclk); clk_core captures it into cfg_threshold only after the request toggle has passed u_config_request_sync"

# What the ECO may not change. The patch removes three divider cells that
# its logic replaces, and its new registers join existing clock leaves.
# Base cells are held through the ECO's repair, so no other start cell
# moves. Signal routing ends at met4, so met5 and via4 hold only the grid.
[frozen]
start = "$base_results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = ["u_dfe_loop/u_divider/_1341_", "u_dfe_loop/u_divider/_1355_", "u_dfe_loop/u_divider/_1398_",
          "u_apb_regs/cfg_threshold*", "u_cfg_sync/cfg_threshold*", "u_cfg_sync/config_hold*",
          "u_smp_in/threshold*", "u_seq/threshold*", "u_dfe_loop/keep_low*", "u_dfe_loop/keep_high*",
          "u_dfe_loop/zero_all*"]
reason = "the patch removes u_dfe_loop/u_divider/_1341_, _1355_ and _1398_, whose function its own cells take over, and its new registers (the THRESHOLD register, its snapshot and burst copies, and the bound registers) are clocked from existing leaves of the tree"

# The ECO's size: cells added plus base cells moved or resized, at most 400
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
