# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Units keep their hierarchy for the cell count, so constants at their ports
# are pushed across the boundaries.
export SYNTH_OPT_HIER          = 1
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
# ABC times against the typical library, which is about 1.95 times faster
# than ss_100C_1v60. The target is the slow-corner budget scaled by that.
export ABC_CLOCK_PERIOD_IN_PS  = 5900
