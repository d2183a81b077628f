# ECO revision (zeroed feedback): the frozen sources copied to build/eco/src and
# patched there. Included by the top Makefile, run from the project root.

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ECO_SRC          ?= build/eco/src
ECO_PATCHES       = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_VECTORS      ?= build/eco/vectors
ECO_CONFIG       ?= signoff/ifdfe_eco.toml
ECO_FUNCTION_OUT ?= build/eco/signoff/function
ECO_SIGNOFF_ARGS ?=

.PHONY: eco-src eco-model eco-vectors eco-vectors-check eco-function

# The copy's design.json names its own RTL, bench and model, relative to the
# project root. The bench reads the base vectors from tests/cases and the ECO's
# from eco/cases.
define ECO_DESIGN_SCRIPT
import json, sys
design = json.load(open("design.json"))
source = sys.argv[1] + "/"
design["files"] = [source + path for path in design["files"]]
design["bench"]["files"] = [source + path for path in design["bench"]["files"]]
design["bench"]["data"] = ["tests/cases", "eco/cases"]
design["model"] = source + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_SCRIPT

# A patch that needs fuzz or fails a hunk stops the copy.
eco-src:
	cd $(PROJECT_DIR) && rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cd $(PROJECT_DIR) && cp -r rtl model tb $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	cd $(PROJECT_DIR) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(PROJECT_DIR)/$$patch \
	    || { echo "eco-src: $$patch does not apply cleanly"; exit 1; }; \
	done
	cd $(PROJECT_DIR) && test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	cd $(PROJECT_DIR) && python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC) > $(ECO_SRC)/design.json

# Reference model of the ECO revision, the base tests included
eco-model: eco-src
	cd $(PROJECT_DIR)/$(ECO_SRC) && python3 -m pytest -q model/test_model.py model/test_eco.py

eco-vectors: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_VECTORS) && mkdir -p $(ECO_VECTORS)
	cd $(PROJECT_DIR) && python3 $(ECO_SRC)/model/gen_vectors.py --out $(ECO_VECTORS)/base --eco-out eco/cases

# The patched generator must write the base vectors unchanged, and the
# committed ECO vectors exactly.
eco-vectors-check: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_VECTORS) && mkdir -p $(ECO_VECTORS)
	cd $(PROJECT_DIR) && python3 $(ECO_SRC)/model/gen_vectors.py --out $(ECO_VECTORS)/base \
	  --eco-out $(ECO_VECTORS)/eco > /dev/null
	cd $(PROJECT_DIR) && for file in $(ECO_VECTORS)/base/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	cd $(PROJECT_DIR) && test $$(ls tests/cases/*.hex | wc -l) -eq $$(ls $(ECO_VECTORS)/base/*.hex | wc -l)
	cd $(PROJECT_DIR) && for file in $(ECO_VECTORS)/eco/*.hex; do cmp $$file eco/cases/$$(basename $$file) || exit 1; done
	cd $(PROJECT_DIR) && test $$(ls eco/cases/*.hex | wc -l) -eq $$(ls $(ECO_VECTORS)/eco/*.hex | wc -l)
	@echo "eco-vectors-check: base and ECO vectors match the patched generator"

# The crossing bench of the copy, run as make crossing runs the base's. It
# also writes THRESHOLD and checks the core's copy of it, which follows the
# other fields by one cycle.
ECO_CROSSING_DIR   = build/eco/crossing
ECO_CROSSING_FILES = $(addprefix $(ECO_SRC)/,$(CROSSING_FILES))

.PHONY: eco-crossing eco-crossing-bad
eco-crossing: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_CROSSING_DIR)
	cd $(PROJECT_DIR) && $(CROSSING_BUILD) -Mdir $(ECO_CROSSING_DIR) -o bench $(ECO_CROSSING_FILES) \
	  $(ECO_SRC)/rtl/cfg_sync.sv > build/eco/crossing.log 2>&1
	cd $(PROJECT_DIR) && for seed in 1 2 3; do \
	  timeout 60 $(ECO_CROSSING_DIR)/bench +verilator+seed+$$seed $(CROSSING_RUN) > $(ECO_CROSSING_DIR)/run$$seed.log || exit 1; \
	  grep -q "^PASS" $(ECO_CROSSING_DIR)/run$$seed.log || { grep -E "ERROR|FAIL" $(ECO_CROSSING_DIR)/run$$seed.log | head; exit 1; }; \
	  echo "seed $$seed"; grep -E "^(worst|resets|threshold|PASS)" $(ECO_CROSSING_DIR)/run$$seed.log; \
	done

# Each case patches the copy's crossings. With the threshold bits loaded into
# the hold register at the load, a capture that a reset on either side brings
# between a load and its commit takes the new threshold with the old fields,
# which must fail as a mixed snapshot. A threshold copied two cycles after the
# capture must fail the copy check.
ECO_CROSSING_BAD = build/eco/crossing_bad

eco-crossing-bad: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_CROSSING_BAD) && mkdir -p $(ECO_CROSSING_BAD)
	cd $(PROJECT_DIR) && for fault in threshold_on_load threshold_two_late; do \
	  cp $(ECO_SRC)/rtl/cfg_sync.sv $(ECO_CROSSING_BAD)/$$fault.sv; \
	  patch --batch --quiet --fuzz=0 --no-backup-if-mismatch -d $(ECO_CROSSING_BAD) $$fault.sv \
	    $(PROJECT_DIR)/tests/cases/eco_crossing_bad/$$fault.patch || { echo "eco-crossing-bad: $$fault.patch does not apply"; exit 1; }; \
	  $(CROSSING_BUILD) -Mdir $(ECO_CROSSING_BAD)/$$fault -o bench $(ECO_CROSSING_FILES) $(ECO_CROSSING_BAD)/$$fault.sv \
	    > $(ECO_CROSSING_BAD)/$$fault.log 2>&1 || exit 1; \
	  timeout 60 $(ECO_CROSSING_BAD)/$$fault/bench +verilator+seed+1 $(CROSSING_RUN) > $(ECO_CROSSING_BAD)/$$fault/run.log || exit 1; \
	  grep -q '^FAIL' $(ECO_CROSSING_BAD)/$$fault/run.log || { echo "eco-crossing-bad: $$fault passed"; exit 1; }; \
	done
	cd $(PROJECT_DIR) && grep -m 2 'ERROR mixed configuration snapshot: core took threshold [0-9a-f]* with fields [0-9a-f]*, which the register file has not held' \
	  $(ECO_CROSSING_BAD)/threshold_on_load/run.log
	cd $(PROJECT_DIR) && grep -m 2 'ERROR core threshold [0-9a-f]* one cycle after a capture, hold had [0-9a-f]* at the capture' \
	  $(ECO_CROSSING_BAD)/threshold_two_late/run.log
	@echo "eco-crossing-bad: the bench fails the threshold loaded at the load and the copy two cycles late, as it must"

# Testbench, coverage and mutants on the patched RTL. The configuration takes
# the copy's design.json from its eco_src variable.
eco-function: eco-src
	cd $(PROJECT_DIR) && signoff run $(ECO_CONFIG) -D eco_src=$(ECO_SRC) $(ECO_SIGNOFF_ARGS) \
	  --only lock,design,bench,coverage,mutants --out $(ECO_FUNCTION_OUT)

# The bench with the base's bound assertions and the ECO's bound check in the
# decision loop, on the patched RTL. Every run must pass, and the forced
# divider load must fail the bound check.
ECO_BOUND_DIR = build/eco/bound_checks
ECO_BENCH_JSON = python3 -c "import json; d = json.load(open('$(ECO_SRC)/design.json')); print($(1))"

.PHONY: eco-bound-checks
eco-bound-checks: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_BOUND_DIR) && mkdir -p $(ECO_BOUND_DIR)
	cd $(PROJECT_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --top-module ifdfe_tb -Mdir $(ECO_BOUND_DIR)/obj -o bench \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $$($(call ECO_BENCH_JSON,' '.join(d['files'] + d['bench']['files']))) $(ECO_SRC)/tb/ifdfe_checks.sv \
	  > $(ECO_BOUND_DIR)/build.log 2>&1
	cd $(PROJECT_DIR) && $(call ECO_BENCH_JSON,'\n'.join(d['bench']['plusargs'])) | while read args; do \
	  log=$(ECO_BOUND_DIR)/$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  timeout 600 $(ECO_BOUND_DIR)/obj/bench $$args +period_ns=12.5 < /dev/null > $$log.log 2>&1; \
	  result=$$(grep -v '^- ' $$log.log | tail -1); \
	  echo "$$args: $$(grep '^ifdfe_checks: bound' $$log.log); $$result"; \
	  test "$$result" = "BENCH PASS" || exit 1; \
	done
	cd $(PROJECT_DIR) && timeout 600 $(ECO_BOUND_DIR)/obj/bench +test=workload +check_fault=bound_load +period_ns=12.5 \
	  < /dev/null > $(ECO_BOUND_DIR)/fault_bound_load.log 2>&1; \
	  grep -q '^BENCH FAIL: cycle .*: zeroing bound changed during the symbols' $(ECO_BOUND_DIR)/fault_bound_load.log
	@echo "eco-bound-checks: the bound holds in every run and the forced divider load fails, as it must"

# Layout side

ECO_WORK     ?= build/eco/flow
ECO_RESULTS   = $(ECO_WORK)/results/sky130hd/ifdfe/base
ECO_REPORTS   = $(ECO_WORK)/reports/sky130hd/ifdfe/base
BASE_WORK    ?= build/flow
BASE_RESULTS  = $(BASE_WORK)/results/sky130hd/ifdfe/base
BASE_REPORTS  = $(BASE_WORK)/reports/sky130hd/ifdfe/base
ECO_THREADS  ?= 14
ECO_OPENROAD  = openroad -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco-synth

# Synthesis of the patched RTL with the base's settings. The SRAM views are
# the base's run-time copies, so that both netlists map against the same
# Liberty. The file list is taken when the recipe runs, because eco-src
# writes the copy afresh.
eco-synth: eco-src
	cd $(PROJECT_DIR) && rm -rf $(ECO_RESULTS) $(ECO_WORK)/logs $(ECO_WORK)/objects $(ECO_REPORTS)
	cd $(PROJECT_DIR) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(PROJECT_DIR)/$(ECO_WORK) \
	  VIEWS_DIR=$(PROJECT_DIR)/$(BASE_WORK)/views NUM_CORES=$(ECO_THREADS) \
	  VERILOG_FILES="$$(LC_ALL=C ls $(PROJECT_DIR)/$(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" synth
	cd $(PROJECT_DIR) && CELL_COUNT_DB=$(ECO_RESULTS)/1_synth.odb $(ECO_OPENROAD) flow/scripts/cell_count.tcl \
	  > $(ECO_REPORTS)/synth_units.log
	cd $(PROJECT_DIR) && python3 eco/unit_delta.py $(BASE_REPORTS)/synth_units.log $(ECO_REPORTS)/synth_units.log

# Netlist patch
# The ECO's logic is written against the base's nets in threshold_logic.sv
# and mapped on its own with the base's cell list. The mapping weighs every
# cell at 100 plus its area, so that ABC saves cells first, because the
# patch is counted in cells. The compare cone on the soft map path is mapped
# for delay all the same, with the slow corner's delays (eco/eco_map.tcl),
# which added 27 cells to the patch with the typical delays (308 for 281,
# run 026). Both synthesized databases are dumped with their flat names: the
# base to find the nets that the logic names, the ECO to take its register
# names. Registers that synthesis merged take the base's name in
# the ECO's dump (eco/match_names.py).
ECO_PATCH_DIR  ?= build/eco/patch
ECO_PATCH      ?= $(ECO_PATCH_DIR)/threshold.patch
ECO_LOGIC       = eco/threshold_logic.sv
ECO_LIBERTY     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_MAP_SOURCE  = $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_MAP_LIBERTY = $(ECO_PATCH_DIR)/cell_count.lib
ECO_MAP_SLOW_LIBERTY = $(ECO_PATCH_DIR)/cell_count_slow.lib
ECO_DUMP        = $(ECO_OPENROAD) eco/netlist_dump.tcl

.PHONY: eco-patch eco-apply eco-equiv eco-equiv-bad eco-prove

# A Liberty file with every cell's area raised by 100, for the mapping
cell_weights = python3 -c 'import re, sys; sys.stdout.write(re.sub(r"(\barea\s*:\s*)([0-9.]+)", \
  lambda match: match.group(1) + str(100 + float(match.group(2))), open(sys.argv[1]).read()))' $(1)

# Cells that leave repair no room are not mapped: an a2111oi_2 of the patch
# read 0.548 ns at 7 fF behind a 0.449 ns input, over the 0.5 ns limit before
# any wire, and repair_design on the routed ECO then added repeaters at it
# until it ran out of memory (49 GB). Left out is every cell whose output
# transition at the slow corner exceeds 0.40 ns at 5 fF behind a 0.45 ns
# input, the repair's target of 0.5 ns less its 10% margin.
ECO_SLOW_CELLS_ARGS = --input-slew 0.45 --load 0.005 --limit 0.40

eco-patch:
	cd $(PROJECT_DIR) && mkdir -p $(ECO_PATCH_DIR)
	cd $(PROJECT_DIR) && python3 eco/slow_cells.py $(ECO_LIBERTY) $(ECO_SLOW_CELLS_ARGS) > $(ECO_PATCH_DIR)/slow_cells.txt
	cd $(PROJECT_DIR) && test -s $(ECO_PATCH_DIR)/slow_cells.txt
	cd $(PROJECT_DIR) && DUMP_DB=$(BASE_RESULTS)/1_synth.odb DUMP_OUT=$(ECO_PATCH_DIR)/base_synth.txt $(ECO_DUMP) > /dev/null
	cd $(PROJECT_DIR) && DUMP_DB=$(ECO_RESULTS)/1_synth.odb DUMP_OUT=$(ECO_PATCH_DIR)/eco_synth.txt $(ECO_DUMP) > /dev/null
	cd $(PROJECT_DIR) && python3 eco/match_names.py $(ECO_PATCH_DIR)/base_synth.txt $(ECO_PATCH_DIR)/eco_synth.txt
	cd $(PROJECT_DIR) && $(call cell_weights,$(ECO_MAP_SOURCE)) > $(ECO_MAP_LIBERTY)
	cd $(PROJECT_DIR) && $(call cell_weights,$(ECO_LIBERTY)) > $(ECO_MAP_SLOW_LIBERTY)
	cd $(PROJECT_DIR) && ECO_LOGIC=$(ECO_LOGIC) ECO_MAP_LIBERTY=$(ECO_MAP_LIBERTY) ECO_MAP_SLOW_LIBERTY=$(ECO_MAP_SLOW_LIBERTY) \
	  ECO_MAP_JSON=$(ECO_PATCH_DIR)/logic.json ECO_MAP_STAT=$(ECO_PATCH_DIR)/logic_stat.txt \
	  ECO_DONT_USE="$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	    WORK_HOME=$(PROJECT_DIR)/$(ECO_WORK) print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //') $$(cat $(ECO_PATCH_DIR)/slow_cells.txt)" \
	  yosys -q -l $(ECO_PATCH_DIR)/logic_map.log -c eco/eco_map.tcl
	cd $(PROJECT_DIR) && python3 eco/eco_patch.py $(ECO_PATCH_DIR)/base_synth.txt $(ECO_PATCH_DIR)/eco_synth.txt \
	  $(ECO_PATCH_DIR)/logic.json --liberty $(ECO_LIBERTY) --out $(ECO_PATCH) \
	  --counter-examples $(ECO_PATCH_DIR)/counter_examples.txt

# The patch on a copy of a base database (ECO_STAGE = 1_synth, 3_place or
# 4_cts), written to build/eco/patch/ECO_STAGE.odb. The base folder is only
# read, and ECO_DB_IN can point at a copy elsewhere.
ECO_STAGE ?= 1_synth
ECO_DB_IN ?= $(BASE_RESULTS)/$(ECO_STAGE).odb

eco-apply:
	cd $(PROJECT_DIR) && rm -f $(ECO_PATCH_DIR)/$(ECO_STAGE).odb $(ECO_PATCH_DIR)/$(ECO_STAGE)_removed.txt
	cd $(PROJECT_DIR) && ECO_DB_IN=$(ECO_DB_IN) ECO_DB_OUT=$(ECO_PATCH_DIR)/$(ECO_STAGE).odb ECO_PATCH=$(ECO_PATCH) \
	  ECO_SCAN_REPORT=$(ECO_PATCH_DIR)/$(ECO_STAGE)_scan_chains.txt ECO_REMOVED_LIST=$(ECO_PATCH_DIR)/$(ECO_STAGE)_removed.txt \
	  $(ECO_OPENROAD) eco/eco_apply.tcl 2>&1 | tee $(ECO_PATCH_DIR)/$(ECO_STAGE)_apply.log
	cd $(PROJECT_DIR) && test -s $(ECO_PATCH_DIR)/$(ECO_STAGE).odb
	cd $(PROJECT_DIR) && ! grep -q "^\[ERROR" $(ECO_PATCH_DIR)/$(ECO_STAGE)_apply.log

# Development check of the patched database against the ECO's synthesized
# netlist, cut at registers; sign-off's equiv and rtl checks are the proof.
# Scan ports and pins are compared in functional mode only.
ECO_EQUIV_DIR = $(ECO_PATCH_DIR)/equiv_$(ECO_STAGE)
ECO_EQUIV_DB ?= $(ECO_PATCH_DIR)/$(ECO_STAGE).odb
ECO_EQUIV_FEEDBACK ?=

eco-equiv:
	cd $(PROJECT_DIR) && mkdir -p $(ECO_EQUIV_DIR)
	cd $(PROJECT_DIR) && test -s $(ECO_EQUIV_DB)
	cd $(PROJECT_DIR) && DUMP_DB=$(ECO_EQUIV_DB) DUMP_OUT=$(ECO_EQUIV_DIR)/patched.txt $(ECO_DUMP) > /dev/null
	cd $(PROJECT_DIR) && python3 eco/eco_equiv.py $(ECO_PATCH_DIR)/eco_synth.txt $(ECO_EQUIV_DIR)/patched.txt \
	  --liberty $(ECO_LIBERTY) --work $(ECO_EQUIV_DIR) --skip-outputs '^port:scan_out' \
	  $(ECO_EQUIV_FEEDBACK)

# The check must fail on the unpatched base.
eco-equiv-bad:
	cd $(PROJECT_DIR) && mkdir -p $(ECO_PATCH_DIR)/equiv_bad
	cd $(PROJECT_DIR) && if python3 eco/eco_equiv.py $(ECO_PATCH_DIR)/eco_synth.txt $(ECO_PATCH_DIR)/base_synth.txt \
	    --liberty $(ECO_LIBERTY) --work $(ECO_PATCH_DIR)/equiv_bad > $(ECO_PATCH_DIR)/equiv_bad/run.log 2>&1; then \
	  echo "eco-equiv-bad: the unpatched base passed"; exit 1; fi
	cd $(PROJECT_DIR) && grep "NOT EQUIVALENT\|only in" $(ECO_PATCH_DIR)/equiv_bad/run.log | head -3

# Estimate of the soft map stage's slack: the synthesized base and the patch
# applied to it (make eco-apply ECO_STAGE=1_synth), timed at the slow corner
# without wires, the patch also with its own cells sized up. The estimate is
# the base's routed slack less the loss against the base (run 026).
ECO_ESTIMATE = SLOW_LIB_FILES="$(ECO_LIBERTY) $(BASE_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
               $(ECO_OPENROAD) eco/eco_estimate.tcl

.PHONY: eco-estimate
eco-estimate:
	cd $(PROJECT_DIR) && test -s $(ECO_PATCH_DIR)/1_synth.odb
	cd $(PROJECT_DIR) && ESTIMATE_DB=$(BASE_RESULTS)/1_synth.odb $(ECO_ESTIMATE) > $(ECO_PATCH_DIR)/estimate_base.log 2>&1
	cd $(PROJECT_DIR) && ESTIMATE_DB=$(ECO_PATCH_DIR)/1_synth.odb ESTIMATE_PATCH=$(ECO_PATCH) $(ECO_ESTIMATE) \
	  > $(ECO_PATCH_DIR)/estimate_patched.log 2>&1
	cd $(PROJECT_DIR) && grep -h "^ESTIMATE" $(ECO_PATCH_DIR)/estimate_base.log $(ECO_PATCH_DIR)/estimate_patched.log

# Patch, apply and check on the synthesized base until the check passes. The
# simulation that matches the logic to base nets can miss a rare difference,
# and ABC then gives an input pattern where the check failed. The pattern
# joins the simulation in the next round.
ECO_ROUNDS ?= 3

eco-prove:
	cd $(PROJECT_DIR) && rm -f $(ECO_PATCH_DIR)/counter_examples.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory eco-patch && $(MAKE) --no-print-directory eco-apply ECO_STAGE=1_synth > /dev/null || exit 1; \
	  if $(MAKE) --no-print-directory eco-equiv ECO_STAGE=1_synth \
	    ECO_EQUIV_FEEDBACK="--counter-examples $(ECO_PATCH_DIR)/counter_examples.txt"; \
	  then exit 0; fi; \
	  test -s $(PROJECT_DIR)/$(ECO_PATCH_DIR)/counter_examples.txt || exit 1; \
	done; \
	echo "eco-prove: no equivalence after $(ECO_ROUNDS) rounds"; exit 1

# Layout of the ECO revision
# The patch goes into a copy of the base's routed database, and the flow's
# own final steps then write the revision's GDS, netlist and parasitics in
# the ECO's work folder. ECO_ROUTED_IN can name another routed database of
# the base, with its SDC beside it.
ECO_ROUTED_IN  ?= $(BASE_RESULTS)/6_final.odb
ECO_ROUTED_SDC ?= $(basename $(ECO_ROUTED_IN)).sdc
ECO_LOGS        = $(ECO_WORK)/logs/sky130hd/ifdfe/base
ECO_ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
                  WORK_HOME=$(PROJECT_DIR)/$(ECO_WORK) NUM_CORES=$(ECO_THREADS)
ECO_SRAM_VIEWS  = $(addprefix $(BASE_WORK)/views/,sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                  sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)

.PHONY: eco-layout eco-layout-route eco-layout-finish eco-layout-equiv

# The stage runs in two sessions: eco/eco_layout.tcl patches, repairs,
# legalizes and routes the changed nets, and writes the detailed route;
# eco/eco_antennas.tcl repairs antennas from that database, fills, and writes
# the stage's result. ECO_GLOBAL_ROUTE sets how the first session routes:
# kept routes only the changed nets, every other net keeping its wire, after
# a plan pass that lists them so that their old wires go before the global
# route starts (run 017: detailed route clean after 17 iterations); full
# routes every signal net globally anew (run 014a: clean after 14
# iterations, but the base's nets on new paths broke the slew and antenna
# rules, run 015); incremental routes only the changed nets, every other net
# keeping the guides of the base's routing (run 014b: 2,306 violations after
# nine iterations of about eight minutes, not converged when the session
# ended). Run records 014, 015 and 017.
ECO_GLOBAL_ROUTE ?= kept
# The placement of the patch's gates against the soft map stage's timing
# (eco/eco_layout.tcl): passes, and the weight of the most critical
# connection against 1 for a connection with positive slack.
ECO_TIMING_PASSES ?= 2
ECO_TIMING_WEIGHT ?= 20
ECO_LAYOUT_ENV = ECO_DIR=$(PROJECT_DIR)/eco ECO_PATCH=$(PROJECT_DIR)/$(ECO_PATCH) \
  ECO_SCAN_REPORT=$(PROJECT_DIR)/$(ECO_REPORTS)/eco_scan_chains.txt ECO_BASE_DB=5_base.odb ECO_BASE_SDC=5_base.sdc \
  ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) ECO_TIMING_PASSES=$(ECO_TIMING_PASSES) ECO_TIMING_WEIGHT=$(ECO_TIMING_WEIGHT)

# A detailed route that stops on DRT-1231 runs again with the wire of that
# pin's net freed (routed_common.tcl, free_no_access_nets).
NO_ACCESS_PIN = 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p'

eco-layout:
	$(MAKE) --no-print-directory eco-layout-route
	$(MAKE) --no-print-directory eco-layout-finish

# First session: patch, repair, legalize, global and detailed route, written
# to 5_eco_routed.odb.
eco-layout-route:
	cd $(PROJECT_DIR) && test -s $(ECO_PATCH) && test -s $(ECO_ROUTED_IN) && test -s $(ECO_ROUTED_SDC)
	cd $(PROJECT_DIR) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK)/views
	cd $(PROJECT_DIR) && rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_* $(ECO_LOGS)/5_* $(ECO_LOGS)/6_*
	cd $(PROJECT_DIR) && cp $(ECO_SRAM_VIEWS) $(ECO_WORK)/views/
	cd $(PROJECT_DIR) && cp $(ECO_ROUTED_IN) $(ECO_RESULTS)/5_base.odb && cp $(ECO_ROUTED_SDC) $(ECO_RESULTS)/5_base.sdc
	cd $(PROJECT_DIR) && cat /dev/null $$(ls $(dir $(ECO_ROUTED_IN))5_4_no_access_*.txt 2>/dev/null) \
	  > $(ECO_RESULTS)/5_base_no_access.txt
	cd $(PROJECT_DIR) && rm -f $(ECO_REPORTS)/eco_base_cells.txt $(ECO_REPORTS)/eco_cells_*.txt
	cd $(PROJECT_DIR) && if [ $(ECO_GLOBAL_ROUTE) = kept ]; then \
	  ECO_ROUTE_PASS=plan $(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_layout.tcl \
	    RUN_LOG_NAME_STEM=5_eco_plan && \
	  ! grep -q "^\[ERROR" $(ECO_LOGS)/5_eco_plan.log && test -s $(ECO_RESULTS)/5_eco_planned.txt || exit 1; fi
	cd $(PROJECT_DIR) && for attempt in 1 2 3; do \
	  ECO_ROUTE_PASS=apply $(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_layout.tcl \
	    RUN_LOG_NAME_STEM=5_eco; \
	  test -s $(ECO_RESULTS)/5_eco_routed.odb && break; \
	  pin=$$(sed -n $(NO_ACCESS_PIN) $(ECO_LOGS)/5_eco.log); \
	  test -n "$$pin" || exit 1; \
	  echo "$$pin" >> $(ECO_RESULTS)/5_eco_no_access.txt; \
	done
	cd $(PROJECT_DIR) && ! grep -q "^\[ERROR" $(ECO_LOGS)/5_eco.log
	cd $(PROJECT_DIR) && test -s $(ECO_RESULTS)/5_eco_routed.odb && test -s $(ECO_REPORTS)/eco_base_cells.txt

# The rest of the stage, from 5_eco_routed.odb, so that it can be run again on
# its own: repair rounds on the detailed route with extracted parasitics
# (the base's flow/scripts/routed_extract.tcl, then eco/eco_repair.tcl in a
# plan and an apply pass), then the antenna rounds, fill and cell count of
# eco/eco_antennas.tcl, the final reports and the GDS. The first session
# repairs with placement and global-route parasitics only, and the patch's
# paths read worse once routed (run 015: setup -0.189 ns at placement,
# -0.893 ns extracted after the detailed route). Four rounds: in run 015
# sign-off read setup -0.711 ns after two rounds and -0.468 ns after a third;
# in run 017 the rounds started at -2.505, -0.268 and -0.101 ns, and sign-off
# read -0.009 ns on two endpoints after the third (run records 015 and 017).
# Each round runs eco/eco_repair.tcl in a plan and an apply pass, and the
# rounds in ECO_DETOUR_ROUNDS a detour pass between them (see its head; run
# record 019). None has one by default: in round 1 of run 020 the detour pass
# listed 5,003 nets round 74 detoured ones, and the round's detailed route
# stopped at its 30-iteration limit with 11 violations after 2.5 hours. It
# left setup at -0.067 ns and 131 slew violators, against -0.163 ns and 237
# without it (run 019), but a stage of such rounds does not fit in a release
# run.
# A round can leave timing worse than it found it, when its incremental
# global route sends nets round a macro (run 019: -0.157 ns after round 2,
# -1.219 after round 3, and the stage kept round 4's -0.395). So the last
# round's result is extracted and read too, and the stage goes on from the
# round that eco/pick_round.py prefers.
# ECO_REPAIR_FIRST restarts at a later round, from the rounds before it.
ECO_REPAIR_ROUNDS ?= 4
ECO_REPAIR_FIRST  ?= 1
ECO_DETOUR_ROUNDS ?=
ECO_MEASURE_ROUND  = $(shell echo $$(($(ECO_REPAIR_ROUNDS) + 1)))
ECO_ROUND_KEPT     = $(ECO_REPORTS)/eco_round_kept.txt
# The stage's logs in the order they were written. Named, not found with a
# wildcard, since make expands a recipe before its repair rounds have run.
ECO_STAGE_LOGS     = $(ECO_LOGS)/5_eco.log $(foreach round,$(shell seq 1 $(ECO_REPAIR_ROUNDS)),$(ECO_LOGS)/5_4_repair_$(round).log) \
                     $(if $(filter 0,$(ECO_REPAIR_ROUNDS)),,$(ECO_LOGS)/5_4_measure_$(ECO_MEASURE_ROUND).log) \
                     $(ECO_LOGS)/5_eco_antennas.log

eco-layout-finish:
	cd $(PROJECT_DIR) && test -s $(ECO_RESULTS)/5_eco_routed.odb && test -s $(ECO_REPORTS)/eco_base_cells.txt
	cd $(PROJECT_DIR) && rm -f $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_* \
	  $(ECO_LOGS)/5_eco_antennas* $(ECO_LOGS)/6_* $(ECO_REPORTS)/eco_cells_routed.txt $(ECO_ROUND_KEPT) \
	  $(ECO_RESULTS)/5_4_before_$(ECO_MEASURE_ROUND)_* $(ECO_LOGS)/5_4_extract_$(ECO_MEASURE_ROUND).log \
	  $(ECO_LOGS)/5_4_measure_$(ECO_MEASURE_ROUND).log
	cd $(PROJECT_DIR) && for round in $$(seq $(ECO_REPAIR_FIRST) $(ECO_REPAIR_ROUNDS)); do \
	  rm -f $(ECO_RESULTS)/5_4_before_$${round}_* $(ECO_RESULTS)/5_4_touched_$$round.txt $(ECO_RESULTS)/5_4_rerouted_$$round.* \
	    $(ECO_RESULTS)/5_4_no_access_$$round.txt \
	    $(ECO_RESULTS)/5_4_detoured_$$round.txt $(ECO_LOGS)/5_4_extract_$$round.log $(ECO_LOGS)/5_4_plan_$$round.log \
	    $(ECO_LOGS)/5_4_detour_$$round.log $(ECO_LOGS)/5_4_repair_$$round.log; done
	cd $(PROJECT_DIR) && if [ $(ECO_REPAIR_FIRST) = 1 ]; then \
	  cp $(ECO_RESULTS)/5_eco_routed.odb $(ECO_RESULTS)/5_3_routed.odb && cp $(ECO_RESULTS)/5_eco_routed.sdc $(ECO_RESULTS)/5_route.sdc; \
	else test -s $(ECO_RESULTS)/5_4_rerouted_$$(($(ECO_REPAIR_FIRST) - 1)).odb; fi
	cd $(PROJECT_DIR) && for round in $$(seq $(ECO_REPAIR_FIRST) $(ECO_REPAIR_ROUNDS)); do \
	  REPAIR_ROUND=$$round $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/routed_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract_$$round && \
	  test -s $(ECO_RESULTS)/5_4_before_$${round}_max.spef -a -s $(ECO_RESULTS)/5_4_before_$${round}_min.spef && \
	  REPAIR_ROUND=$$round REPAIR_PASS=plan $(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=5_4_plan_$$round && \
	  ! grep -q "^\[ERROR" $(ECO_LOGS)/5_4_plan_$$round.log && test -s $(ECO_RESULTS)/5_4_touched_$$round.txt && \
	  if echo " $(ECO_DETOUR_ROUNDS) " | grep -q " $$round "; then \
	    REPAIR_ROUND=$$round REPAIR_PASS=detour $(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_repair.tcl \
	      RUN_LOG_NAME_STEM=5_4_detour_$$round && \
	    ! grep -q "^\[ERROR" $(ECO_LOGS)/5_4_detour_$$round.log && test -f $(ECO_RESULTS)/5_4_detoured_$$round.txt; \
	  else : > $(ECO_RESULTS)/5_4_detoured_$$round.txt; fi && \
	  for attempt in 1 2 3; do \
	    REPAIR_ROUND=$$round REPAIR_PASS=apply $(ECO_LAYOUT_ENV) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_repair.tcl \
	      RUN_LOG_NAME_STEM=5_4_repair_$$round; \
	    test -s $(ECO_RESULTS)/5_4_rerouted_$$round.odb && break; \
	    pin=$$(sed -n $(NO_ACCESS_PIN) $(ECO_LOGS)/5_4_repair_$$round.log); \
	    test -n "$$pin" || exit 1; \
	    echo "$$pin" >> $(ECO_RESULTS)/5_4_no_access_$$round.txt; \
	  done && \
	  test -s $(ECO_RESULTS)/5_4_rerouted_$$round.odb || exit 1; \
	  ! grep -q "^\[ERROR" $(ECO_LOGS)/5_4_repair_$$round.log || exit 1; \
	done
	cd $(PROJECT_DIR) && if [ $(ECO_REPAIR_ROUNDS) = 0 ]; then echo 0 > $(ECO_ROUND_KEPT); else \
	  REPAIR_ROUND=$(ECO_MEASURE_ROUND) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/routed_extract.tcl \
	    RUN_LOG_NAME_STEM=5_4_extract_$(ECO_MEASURE_ROUND) && \
	  REPAIR_ROUND=$(ECO_MEASURE_ROUND) $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_measure.tcl \
	    RUN_LOG_NAME_STEM=5_4_measure_$(ECO_MEASURE_ROUND) && \
	  python3 eco/pick_round.py $(foreach round,$(shell seq 2 $(ECO_MEASURE_ROUND)),\
	    $(ECO_LOGS)/$(if $(filter $(round),$(ECO_MEASURE_ROUND)),5_4_measure,5_4_plan)_$(round).log) > $(ECO_ROUND_KEPT) \
	  || exit 1; fi
	cd $(PROJECT_DIR) && round=$$(cat $(ECO_ROUND_KEPT)) && \
	  $(ECO_LAYOUT_ENV) ECO_ANTENNA_INPUT=$$(if [ $$round = 0 ]; then echo 5_eco_routed; else echo 5_4_rerouted_$$round; fi) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco_antennas.tcl RUN_LOG_NAME_STEM=5_eco_antennas
	cd $(PROJECT_DIR) && ! grep -q "^\[ERROR" $(ECO_LOGS)/5_eco_antennas.log
	cd $(PROJECT_DIR) && test -s $(ECO_RESULTS)/5_route.odb && test -s $(ECO_RESULTS)/5_route.sdc
	cd $(PROJECT_DIR) && $(ECO_ORFS) do-finish
	cd $(PROJECT_DIR) && $(ECO_ORFS) do-gds
	cd $(PROJECT_DIR) && test -s $(ECO_RESULTS)/6_final.odb && test -s $(ECO_RESULTS)/6_final.gds \
	  && test -s $(ECO_RESULTS)/6_final.v
	cd $(PROJECT_DIR) && grep -h "FLW-09[67][0-9]" $(ECO_STAGE_LOGS)
	cd $(PROJECT_DIR) && round=$$(cat $(ECO_ROUND_KEPT)) && cat $(ECO_LOGS)/5_eco.log \
	  $$(for kept in $$(seq 1 $$round); do echo $(ECO_LOGS)/5_4_repair_$$kept.log; done) $(ECO_LOGS)/5_eco_antennas.log \
	  | grep "DRT-0199" | tail -1 \
	  | awk '{ left = $$NF + 0 } END { if (left != "0") { print "eco-layout: router violations left"; exit 1 } }'
	cd $(PROJECT_DIR) && grep "FLW-0973.*routed" $(ECO_LOGS)/5_eco_antennas.log \
	  | awk '{ seen = 1; over = $$(NF - 2) > $$NF } END { if (!seen) { print "eco-layout: no cell count"; exit 1 } \
	    if (over) print "eco-layout: over the cell limit, which sign-off judges as a goal" }'

# The [frozen] table says before the layout stage runs what it may change:
# the cells that the patch removes, its new registers and the base cells that
# eco/frozen_plan.txt lists. It is generated from the patch and committed, and
# the layout's own cell report never rewrites it (run 022's sign-off was
# judged against a table made from the result that it judged).
ECO_FROZEN_PLAN = eco/frozen_plan.txt
ECO_FROZEN      = python3 scripts/eco_frozen.py $(ECO_PATCH) $(ECO_FROZEN_PLAN) $(ECO_START_DUMP) $(ECO_START_REMOVED)

# The base cells that the patch removes are those that eco_apply.tcl's dead
# logic pass removes from the start database, the base's final one, which
# the layout stage patches the same way. The synthesized base's names miss
# the buffers that the flow put among them: in run 028 the patch listed 7
# cells that keep loads in the final database, and the stage removed 5
# placement buffers instead.
ECO_START_DB      = $(BASE_RESULTS)/6_final.odb
ECO_START_REMOVED = $(ECO_PATCH_DIR)/6_final_removed.txt
ECO_START_DUMP    = $(ECO_PATCH_DIR)/base_final.txt

.PHONY: eco-frozen eco-frozen-check eco-frozen-bad eco-frozen-inputs
eco-frozen-inputs:
	cd $(PROJECT_DIR) && test -s $(ECO_PATCH) && test -s $(ECO_START_DB)
	$(MAKE) --no-print-directory eco-apply ECO_STAGE=6_final ECO_DB_IN=$(ECO_START_DB) > /dev/null
	cd $(PROJECT_DIR) && test -f $(ECO_START_REMOVED)
	cd $(PROJECT_DIR) && DUMP_DB=$(ECO_START_DB) DUMP_OUT=$(ECO_START_DUMP) $(ECO_DUMP) > /dev/null
	cd $(PROJECT_DIR) && test -s $(ECO_START_DUMP)

eco-frozen: eco-frozen-inputs
	cd $(PROJECT_DIR) && $(ECO_FROZEN) signoff/ifdfe_eco_frozen.toml

# The committed table must be what the patch, its pass on the start database
# and the plan give now.
eco-frozen-check: eco-frozen-inputs
	cd $(PROJECT_DIR) && $(ECO_FROZEN) build/eco/ifdfe_eco_frozen.toml
	cd $(PROJECT_DIR) && cmp build/eco/ifdfe_eco_frozen.toml signoff/ifdfe_eco_frozen.toml \
	  || { echo "eco-frozen-check: signoff/ifdfe_eco_frozen.toml is not what make eco-frozen writes"; exit 1; }

# A plan that names a clock buffer or a clock gate must be refused.
eco-frozen-bad: eco-frozen-inputs
	cd $(PROJECT_DIR) && for plan in tests/cases/eco_frozen_bad/*.txt; do \
	  if python3 scripts/eco_frozen.py $(ECO_PATCH) $$plan $(ECO_START_DUMP) $(ECO_START_REMOVED) build/eco/frozen_bad.toml \
	      > build/eco/frozen_bad.log 2>&1; then echo "eco-frozen-bad: $$plan was accepted"; exit 1; fi; \
	  grep "refused" build/eco/frozen_bad.log || exit 1; done
	@echo "eco-frozen-bad: every plan with a clock cell was refused"

# Development check on the routed revision
eco-layout-equiv:
	$(MAKE) --no-print-directory eco-equiv ECO_STAGE=6_final ECO_EQUIV_DB=$(ECO_RESULTS)/6_final.odb

# Sign-off of the ECO revision
# The revision is built from the base's final database: the patched RTL's
# synthesis (the equivalence reference), the patch, and the layout stage.
# Then sign-off on ifdfe-eco and the project's own checks on its netlist and
# database, each bad case included. Any failure fails the target.
ECO_SIGNOFF_OUT ?= build/signoff/ifdfe-eco
ECO_GATESIM      = build/eco/gatesim
ECO_OWN_CHECKS   = eco-scan-shift eco-scan-shift-bad eco-reset-x eco-reset-x-bad eco-check-clocks \
                   eco-soft-map-slack eco-soft-map-slack-bad
ECO_GATE_VARS    = GATE_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_REPORT=$(ECO_REPORTS)/eco_scan_chains.txt \
                   GATESIM=$(ECO_GATESIM)

.PHONY: eco-build eco-signoff eco-scan-shift eco-reset-x eco-check-clocks eco-soft-map-slack
.PHONY: eco-scan-shift-bad eco-reset-x-bad eco-soft-map-slack-bad

eco-build:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-patch
	$(MAKE) --no-print-directory eco-layout

# The committed [frozen] table is checked against the patch first, and
# never written here.
eco-signoff:
	@failed=""; \
	$(MAKE) --no-print-directory eco-frozen-check || failed="eco-frozen-check"; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(ECO_OWN_CHECKS) eco-frozen-bad; do \
	  if $(MAKE) --no-print-directory $$check > build/eco/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check, see build/eco/$$check.log"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco-signoff: every check passed"

# The base's checks and their bad cases, on the ECO's netlist, chain report
# and database
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_GATE_VARS) SCAN_SHIFT_DIR=$(ECO_GATESIM)/scan_shift

eco-scan-shift-bad:
	$(MAKE) --no-print-directory scan-shift-bad $(ECO_GATE_VARS)

eco-reset-x:
	$(MAKE) --no-print-directory reset-x $(ECO_GATE_VARS) RESET_X_DIR=$(ECO_GATESIM)/reset_x

eco-reset-x-bad:
	$(MAKE) --no-print-directory reset-x-bad $(ECO_GATE_VARS)

eco-check-clocks:
	set -o pipefail; CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef $(CHECK_CLOCKS) \
	  | tee build/eco/check_clocks_final.log

# The ECO's gate takes the 1.5 ns that the base keeps in this stage, so the
# revision is held to a met setup check there.
eco-soft-map-slack:
	set -o pipefail; SLACK_DB=$(ECO_RESULTS)/6_final.odb SLACK_AFTER_CTS=1 SOFT_MAP_RESERVE_NS=0 \
	  SLACK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  $(FLOW) run-openroad SCRIPT=flow/scripts/soft_map_slack.tcl | tee build/eco/soft_map_slack.log

eco-soft-map-slack-bad:
	@if SLACK_DB=$(ECO_RESULTS)/6_final.odb SLACK_AFTER_CTS=1 SOFT_MAP_RESERVE_NS=0 SLACK_SDC=tests/cases/soft_map_bad/ifdfe_func_fast.sdc \
	    SLACK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    $(FLOW) run-openroad SCRIPT=flow/scripts/soft_map_slack.tcl > build/eco/soft_map_slack_bad.log 2>&1; then \
	  echo "soft_map_slack passed a 10 ns clock on the ECO"; exit 1; fi
	@grep "^SOFT MAP FAIL" build/eco/soft_map_slack_bad.log
	@echo "soft_map_slack fails the 10 ns clock on the ECO, as it must"

# Hand-off views of the ECO revision, from its final database and the
# parasitics of its last sign-off run
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	  HANDOFF_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics HANDOFF_OUT=build/handoff/eco
