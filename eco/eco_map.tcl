# Mapping of the ECO logic to sky130hd, one module per unit

yosys -import

set dont_use {}
foreach cell $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $cell
}

# The slot read places sky130hd cells by hand
read_liberty -lib $::env(ECO_MAP_LIBERTY)
read_slang $::env(ECO_LOGIC)

# Every module is a top of its own, so none may be taken as the one top
setattr -mod -unset top
synth -run coarse:
opt -purge

dfflibmap -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use
opt
setundef -zero

# No ABC buffering, so that only logic is added. The repair on the patched
# database sizes and buffers it. The compare cone (bound terms, both axes'
# compares and the zeroing gate) lies on the soft map path and is mapped for
# delay: area-mapped, run 019's keep compare took eight levels and missed
# setup by 0.395 ns, and here it lost 1.9 ns more than the delay mapping on
# the patched synthesized base (run 026). Everything else is mapped for area.
abc -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use -script "+strash;dch,-f;map;topo;dnsize" eco_demap
abc -liberty $::env(ECO_MAP_LIBERTY) {*}$dont_use -script "+strash;dch,-f;map,-a;topo;dnsize"
opt_clean -purge

tee -o $::env(ECO_MAP_STAT) stat -liberty $::env(ECO_MAP_LIBERTY)
write_json $::env(ECO_MAP_JSON)
