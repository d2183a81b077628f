# ifdfe: model, bench, flow and sign-off, from the project root.
# `make test` is what continuous integration runs.

SHELL          = /bin/bash
SIGNOFF_CONFIG = signoff/ifdfe.toml
FLOW           = $(MAKE) --no-print-directory -j1 -f flow/flow.mk
GLOBAL_PLACED  = build/flow/results/sky130hd/ifdfe/base/3_3_place_gp.odb

.PHONY: test model vectors vectors-check bench function synth floorplan place cts groute \
        route repair final crossing crossing-bad ci-place ci-global-place early signoff check-clocks check-clocks-bad \
        power-sources power-sources-check soft-map-slack soft-map-slack-bad clean test-function test-flow bound-checks \
        check-floorplan-final

# The function checks run beside the flow, which keeps its stages in order.
# The flow is named first so that it takes a job slot at once, and it stops
# at global placement (flow/flow.mk says what its checks judge there).
test:
	$(MAKE) --no-print-directory -j2 --output-sync=target test-flow test-function

test-function: model vectors-check crossing crossing-bad eco-crossing eco-crossing-bad function bound-checks

test-flow: ci-place
	$(MAKE) --no-print-directory -j1 power-sources-check early

# Reference model
model:
	python3 -m pytest -q model/test_model.py

vectors:
	python3 model/gen_vectors.py

# The committed vectors must be what the model writes now.
vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors > /dev/null
	for file in build/vectors/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	test $$(ls tests/cases/*.hex | wc -l) -eq $$(ls build/vectors/*.hex | wc -l)

# Crossings alone, with random per-bit delays on the handshake wires and a
# setup window on the registers without reset (tb/sample_register_window.sv
# in place of rtl/sample_register.sv)
CROSSING_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module cfg_sync_tb
CROSSING_FILES = tb/cfg_sync_tb.sv tb/sample_register_window.sv rtl/sync_2ff.sv rtl/rst_sync.sv
CROSSING_RUN   = +verilator+rand+reset+2 +iterations=2000

crossing:
	rm -rf build/crossing
	$(CROSSING_BUILD) -Mdir build/crossing -o bench $(CROSSING_FILES) rtl/cfg_sync.sv > build/crossing.log 2>&1
	for seed in 1 2 3; do \
	  timeout 60 build/crossing/bench +verilator+seed+$$seed $(CROSSING_RUN) > build/crossing/run$$seed.log || exit 1; \
	  grep -q "^PASS" build/crossing/run$$seed.log || { grep -E "ERROR|FAIL" build/crossing/run$$seed.log | head; exit 1; }; \
	  echo "seed $$seed"; grep -E "^(worst|resets|PASS)" build/crossing/run$$seed.log; \
	done

# The crossings as they were before the sample stage, whose hold registers
# load straight from the sources, must fail on mixed snapshots both ways. The
# crossings whose requests the resets cleared at once must fail on a capture
# that comes before the hold bits arrive, after a pclk reset between a load
# and its commit.
crossing-bad:
	rm -rf build/crossing_bad build/crossing_bad_request
	$(CROSSING_BUILD) -DHOLD_ON_LOAD -Mdir build/crossing_bad -o bench $(CROSSING_FILES) \
	  tests/cases/crossing_bad/cfg_sync.sv > build/crossing_bad.log 2>&1
	timeout 60 build/crossing_bad/bench +verilator+seed+1 $(CROSSING_RUN) > build/crossing_bad/run.log
	grep -q '^FAIL' build/crossing_bad/run.log
	grep -m 2 'ERROR mixed configuration snapshot: core captured [0-9a-f]*, which the register file has not held' build/crossing_bad/run.log
	grep -m 2 'ERROR mixed status snapshot' build/crossing_bad/run.log
	@echo "the crossing bench fails the crossings without the sample stage, as it must"
	$(CROSSING_BUILD) -Mdir build/crossing_bad_request -o bench $(CROSSING_FILES) \
	  tests/cases/crossing_bad/cfg_sync_request_reset.sv > build/crossing_bad_request.log 2>&1
	timeout 60 build/crossing_bad_request/bench +verilator+seed+1 $(CROSSING_RUN) > build/crossing_bad_request/run.log
	grep -q '^FAIL' build/crossing_bad_request/run.log
	grep '^resets between a load and its commit' build/crossing_bad_request/run.log
	grep -m 2 'ERROR core captures configuration bit [0-9]* before it arrives' build/crossing_bad_request/run.log
	@echo "the crossing bench fails the crossings whose requests a reset clears at once, as it must"

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The bench with the flow control assertions of tb/ifdfe_checks.sv bound into
# the RTL. They stay out of the sign-off bench, which also runs on netlists.
# Every run must pass, and each fault run must fail on its own assertion.
BOUND_DIR = build/bound_checks
BENCH_JSON = python3 -c "import json; d = json.load(open('design.json')); print($(1))"

bound-checks:
	rm -rf $(BOUND_DIR) && mkdir -p $(BOUND_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --top-module ifdfe_tb -Mdir $(BOUND_DIR)/obj -o bench \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  $$($(call BENCH_JSON,' '.join(d['files'] + d['bench']['files']))) tb/ifdfe_checks.sv \
	  > $(BOUND_DIR)/build.log 2>&1
	$(call BENCH_JSON,'\n'.join(d['bench']['plusargs'])) | while read args; do \
	  log=$(BOUND_DIR)/$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  timeout 60 $(BOUND_DIR)/obj/bench $$args +period_ns=12.5 < /dev/null > $$log.log 2>&1; \
	  result=$$(grep -v '^- ' $$log.log | tail -1); \
	  echo "$$args: $$(grep '^ifdfe_checks: hold' $$log.log); $$result"; \
	  test "$$result" = "BENCH PASS" || exit 1; \
	done
	for fault in hold_point fifo_full last_decision; do \
	  timeout 60 $(BOUND_DIR)/obj/bench +test=workload +check_fault=$$fault +period_ns=12.5 \
	    < /dev/null > $(BOUND_DIR)/fault_$$fault.log 2>&1; \
	done
	grep -q '^BENCH FAIL: cycle .*: smp_ready high at sample 256 of a block' $(BOUND_DIR)/fault_hold_point.log
	grep -q '^BENCH FAIL: cycle .*: smp_ready high with the sample FIFO full' $(BOUND_DIR)/fault_fifo_full.log
	grep -q '^BENCH FAIL: cycle .*: ahead_dec 0 with dfe_start 1' $(BOUND_DIR)/fault_last_decision.log
	@echo "the bound assertions pass every run and fail each forced fault, as they must"

# Physical flow
synth floorplan place cts groute route repair final ci-place ci-global-place:
	$(FLOW) $@

# Feed points of the static drop check, from the floorplan's met5 straps
FLOORPLAN_ODB = build/flow/results/sky130hd/ifdfe/base/2_floorplan.odb

power-sources: floorplan
	openroad -python -exit scripts/power_sources.py $(FLOORPLAN_ODB) signoff/power_sources.toml

# The committed feed points must be what the floorplan gives now.
power-sources-check: floorplan
	openroad -python -exit scripts/power_sources.py $(FLOORPLAN_ODB) build/power_sources.toml
	cmp build/power_sources.toml signoff/power_sources.toml

# On the database that CI stops at, with the cells spread but not legalized
early: ci-global-place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED) --out build/signoff/early

# Sign-off: the command on the final database, then the project's own checks
# of that database with the bad cases that each must fail. The ECO revision
# is built on that database beside them (eco/eco.mk), and signed off the same
# way once both are done. Neither sign-off run is given --record, so that
# each compares its figures with runs/signoff.csv (the command's record
# check); `signoff run ... --record` writes them there. Every step runs, and
# the target fails if any of them failed.
OWN_CHECKS = check-floorplan-final scan-shift scan-shift-bad reset-x reset-x-bad \
             check-clocks check-clocks-bad soft-map-slack soft-map-slack-bad

signoff: final
	@failed=""; mkdir -p build/eco; rm -f build/eco-build.status; \
	( $(MAKE) --no-print-directory eco-build > build/eco-build.log 2>&1; echo $$? > build/eco-build.status ) & \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || failed="signoff"; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check, see build/$$check.log"; failed="$$failed $$check"; fi; \
	done; \
	wait; \
	if [ "$$(cat build/eco-build.status 2>/dev/null)" = 0 ]; then \
	  $(MAKE) --no-print-directory eco-signoff || failed="$$failed eco-signoff"; \
	else echo "FAIL eco-build, see build/eco-build.log"; failed="$$failed eco-build"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

check-floorplan-final:
	$(FLOW) check-floorplan-final

# Soft map stage slack on the final database with sign-off's slow-corner
# parasitics, against the 1.5 ns kept for the ECO
SIGNOFF_OUT = build/signoff/ifdfe

soft-map-slack:
	set -o pipefail; SLACK_DB=$(RESULTS)/6_final.odb SLACK_AFTER_CTS=1 \
	  SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  $(FLOW) run-openroad SCRIPT=flow/scripts/soft_map_slack.tcl | tee build/soft_map_slack.log

# Must fail with clk_core at 10 ns.
soft-map-slack-bad:
	@if SLACK_DB=$(RESULTS)/6_final.odb SLACK_AFTER_CTS=1 SLACK_SDC=tests/cases/soft_map_bad/ifdfe_func_fast.sdc \
	    SLACK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    $(FLOW) run-openroad SCRIPT=flow/scripts/soft_map_slack.tcl > build/soft_map_slack_bad.log 2>&1; then \
	  echo "soft_map_slack passed a 10 ns clock"; exit 1; fi
	@grep "^SOFT MAP FAIL" build/soft_map_slack_bad.log
	@echo "soft_map_slack fails the 10 ns clock, as it must"

# The ECO room on the final database: cells, free sites and the clock leaves
# beside it, with sign-off's slow-corner parasitics. A report, not a check.
.PHONY: eco-room
eco-room: final
	set -o pipefail; ROOM_DB=$(RESULTS)/6_final.odb ROOM_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  $(FLOW) run-openroad SCRIPT=flow/scripts/eco_room.tcl | grep -v '^\[' | tee build/eco_room.log

# Clock arrival at the port registers and SRAM clock pins, after the tree and
# on the final database with its parasitics
RESULTS = build/flow/results/sky130hd/ifdfe/base
CHECK_CLOCKS = $(FLOW) run-openroad SCRIPT=scripts/check_clocks.tcl

check-clocks: final
	set -o pipefail; CLOCK_DB=$(RESULTS)/4_cts.odb $(CHECK_CLOCKS) | tee build/check_clocks_cts.log
	set -o pipefail; CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef $(CHECK_CLOCKS) \
	  | tee build/check_clocks_final.log

# The check must fail with one SRAM clocked from the net after the port buffer.
check-clocks-bad: cts
	@if CLOCK_DB=$(RESULTS)/4_cts.odb CLOCK_EDIT=tests/cases/clocks_bad/early_sram.tcl \
	    $(CHECK_CLOCKS) > build/check_clocks_bad.log 2>&1; then \
	  echo "check_clocks passed an SRAM clocked ahead of its registers"; exit 1; fi
	@grep "^FAIL SRAM" build/check_clocks_bad.log
	@echo "check_clocks fails the early SRAM clock, as it must"

# Gate-level simulations of the final netlist in Icarus. The functional cell
# models get a 1 ns unit delay on every flop, so that the zero-delay clock
# tree cannot race the data.
.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

GATE_NETLIST = $(RESULTS)/6_final.v
SCAN_REPORT  = build/flow/reports/sky130hd/ifdfe/base/scan_chains.txt
GATESIM      = build/gatesim
CELL_MODELS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_COMPILE = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 $(CELL_MODELS)/primitives.v \
               $(CELL_MODELS)/sky130_fd_sc_hd.v tb/sram_model.sv

# Every chain against the chain report's lengths and the netlist's scan cell count
SCAN_SHIFT_DIR = $(GATESIM)/scan_shift

scan-shift:
	rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	test -s $(GATE_NETLIST)
	test $$(grep -c '^chain ' $(SCAN_REPORT)) -eq 9
	$(GATE_COMPILE) -s scan_shift_tb -o $(SCAN_SHIFT_DIR)/bench.vvp tb/scan_shift_tb.sv $(GATE_NETLIST)
	timeout 900 vvp -n $(SCAN_SHIFT_DIR)/bench.vvp \
	  $$(awk '/^chain /{printf "+length%d=%d ", $$2, $$4}' $(SCAN_REPORT)) \
	  +scan_flops=$$(grep -cE '^ *sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+ ' $(GATE_NETLIST)) \
	  > $(SCAN_SHIFT_DIR)/run.log 2>&1; \
	grep -E '^ *chain|^SCAN' $(SCAN_SHIFT_DIR)/run.log; \
	grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/run.log

# Must fail with one link of chain 3 tied low, and with chains 2 and 6 crossed
# at the same position, which keeps every length.
scan-shift-bad:
	rm -rf $(GATESIM)/scan_shift_bad && mkdir -p $(GATESIM)/scan_shift_bad
	python3 scripts/netlist_fault.py $(GATE_NETLIST) $(GATESIM)/scan_shift_bad/break.v --break-chain 3 200
	python3 scripts/netlist_fault.py $(GATE_NETLIST) $(GATESIM)/scan_shift_bad/swap.v --swap-chains 2 6 100
	for fault in break swap; do \
	  $(MAKE) --no-print-directory scan-shift GATE_NETLIST=$(GATESIM)/scan_shift_bad/$$fault.v \
	    SCAN_SHIFT_DIR=$(GATESIM)/scan_shift_bad/$$fault > $(GATESIM)/scan_shift_bad/$$fault.log 2>&1 & \
	done; wait
	grep -qx 'SCAN SHIFT FAIL: 1 of 9 chains' $(GATESIM)/scan_shift_bad/break/run.log
	grep -q '^chain 3 .* never reached' $(GATESIM)/scan_shift_bad/break/run.log
	grep -qx 'SCAN SHIFT FAIL: 2 of 9 chains' $(GATESIM)/scan_shift_bad/swap/run.log
	grep -qE '^chain 2 .* [1-9][0-9]* mismatches' $(GATESIM)/scan_shift_bad/swap/run.log
	grep -qE '^chain 6 .* [1-9][0-9]* mismatches' $(GATESIM)/scan_shift_bad/swap/run.log
	@echo "scan-shift fails the broken and the crossed chains, as it must"

# Control outputs known after both resets, from an unknown start state
RESET_X_DIR = $(GATESIM)/reset_x
RESET_X_ARGS =

reset-x:
	rm -rf $(RESET_X_DIR) && mkdir -p $(RESET_X_DIR)
	test -s $(GATE_NETLIST)
	$(GATE_COMPILE) -s reset_x_tb -o $(RESET_X_DIR)/bench.vvp tb/reset_x_tb.sv $(GATE_NETLIST)
	timeout 600 vvp -n $(RESET_X_DIR)/bench.vvp $(RESET_X_ARGS) > $(RESET_X_DIR)/run.log 2>&1; \
	grep -v 'finish called' $(RESET_X_DIR)/run.log; \
	grep -q '^RESET X PASS' $(RESET_X_DIR)/run.log

# Must fail with the reset of the llr_valid flop held inactive, and with
# chn_valid left at X.
reset-x-bad:
	rm -rf $(GATESIM)/reset_x_bad && mkdir -p $(GATESIM)/reset_x_bad
	python3 scripts/netlist_fault.py $(GATE_NETLIST) $(GATESIM)/reset_x_bad/open_reset.v --open-reset llr_valid
	$(MAKE) --no-print-directory reset-x GATE_NETLIST=$(GATESIM)/reset_x_bad/open_reset.v \
	  RESET_X_DIR=$(GATESIM)/reset_x_bad/open_reset > $(GATESIM)/reset_x_bad/open_reset.log 2>&1 & \
	$(MAKE) --no-print-directory reset-x GATE_NETLIST=$(GATE_NETLIST) RESET_X_ARGS=+unknown=chn_valid \
	  RESET_X_DIR=$(GATESIM)/reset_x_bad/unknown_input > $(GATESIM)/reset_x_bad/unknown_input.log 2>&1 & \
	wait
	grep -q '^  llr_valid unknown' $(GATESIM)/reset_x_bad/open_reset/run.log
	grep -q '^RESET X FAIL' $(GATESIM)/reset_x_bad/open_reset/run.log
	grep -q '^  chn_ready unknown' $(GATESIM)/reset_x_bad/unknown_input/run.log
	grep -q '^RESET X FAIL' $(GATESIM)/reset_x_bad/unknown_input/run.log
	@echo "reset-x fails the open reset and the unknown input, as it must"

clean:
	rm -rf build/flow build/signoff build/vectors

include flow/handoff.mk
include eco/eco.mk
