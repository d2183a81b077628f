# Mapping of the ECO logic to sky130hd, one module per unit

yosys -import

set dont_use {}
foreach cell $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}

read_slang $::env(ECO_LOGIC)

# Every module is a top of its own, so none may be taken as the one top
setattr -mod -unset top
synth -run coarse:
opt -purge

dfflibmap -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use
opt
setundef -zero

# No ABC buffering, so that only logic is added. The repair on the patched
# database sizes and buffers it. The divider's fifth digit, the bound and the
# keep compares are mapped for delay, since they lie on the soft map and
# bound paths: area-mapped, the keep compare took eight levels and setup
# missed by 0.395 ns there, and the bound registers kept 0.064 ns (run
# record 019). The rest is mapped for area.
abc -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use -script "+strash;dch,-f;map;topo;dnsize" eco_divider eco_dfe_loop eco_demap
abc -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use -script "+strash;dch,-f;map,-a;topo;dnsize"
opt_clean -purge

tee -o $::env(ECO_MAP_STAT) stat -liberty $::env(ECO_MAP_LIBERTY)
write_json $::env(ECO_MAP_JSON)
