# The base revision. What both revisions share is in the common file included here.
include = ["signoff/ifdfe.limits.toml", "signoff/power_sources.toml", "signoff/ifdfe_common.toml"]
design = "design.json"

# The database can be named on the command line (-D odb=...) to judge an
# earlier stage's netlist.
[vars]
results = "build/flow/results/sky130hd/ifdfe/base"
odb = "build/flow/results/sky130hd/ifdfe/base/6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$odb"
gds = "$results/6_final.gds"

