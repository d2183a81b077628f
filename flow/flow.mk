# Physical flow of ifdfe, run from the project root:
#   make -f flow/flow.mk synth | floorplan | place | cts | groute | route | final | ci-place

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow
WORK_HOME   ?= $(PROJECT_DIR)/build/flow
STAMPS      := $(WORK_HOME)/stamps
VIEWS_DIR   := $(WORK_HOME)/views
RESULTS     := $(WORK_HOME)/results/sky130hd/ifdfe/base
LOGS        := $(WORK_HOME)/logs/sky130hd/ifdfe/base
REPORTS     := $(WORK_HOME)/reports/sky130hd/ifdfe/base

include $(FLOW_DIR)/config.mk

SHELL := /bin/bash
PLACED := $(RESULTS)/3_place.odb
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb

ORFS = $(MAKE) --no-print-directory -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME)
OPENROAD = openroad -no_splash -exit -threads 8

SRAM      = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF  = $(VIEWS_DIR)/$(SRAM).lef
SRAM_LIB  = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

RTL_FILES  = $(or $(VERILOG_FILES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
SDC_FILES  = $(wildcard $(FLOW_DIR)/constraints/*.sdc)
CONFIG     = $(FLOW_DIR)/config.mk
SETTINGS   = $(FLOW_DIR)/settings
SCRIPTS    = $(FLOW_DIR)/scripts
FLOORPLAN_FILES = $(FLOW_DIR)/pin_order.txt $(addprefix $(SCRIPTS)/,geometry.tcl pins.tcl \
  floorplan.tcl post_floorplan.tcl scan_replace.tcl tapcell.tcl pdn.tcl)
PLACE_FILES  = $(addprefix $(SCRIPTS)/,post_global_place.tcl scan_stitch.tcl sram_buffers.tcl tie_padding.tcl supplies.tcl)
REPORT_FILES = $(addprefix $(SCRIPTS)/,stage_report.tcl stage_images.tcl cell_count.tcl)
CTS_FILES    = $(addprefix $(SCRIPTS)/,pre_cts.tcl macro_clearance.tcl clock_gates.tcl clock_trunk.tcl post_cts.tcl clock_branches.tcl tie_padding.tcl supplies.tcl) $(REPORT_FILES)
GROUTE_FILES = $(addprefix $(SCRIPTS)/,pre_global_route.tcl post_global_route.tcl macro_clearance.tcl slew_repair.tcl tie_padding.tcl supplies.tcl) $(REPORT_FILES)
REPAIR_FILES = $(addprefix $(SCRIPTS)/,routed_common.tcl routed_guides.tcl routed_extract.tcl routed_repair.tcl routed_antennas.tcl slew_repair.tcl \
  pre_global_route.tcl tie_padding.tcl supplies.tcl)

.PHONY: synth floorplan place cts groute route repair final views clean FORCE
.PHONY: ci-place ci-global-place ci-checks ci-checks-bad check-floorplan check-floorplan-bad signoff-early run-openroad
.PHONY: check-floorplan-outline-bad check-floorplan-access-bad check-floorplan-density-bad check-floorplan-final
.PHONY: check-floorplan-scan-bad
synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
groute:    $(STAMPS)/groute.done
route:     $(STAMPS)/route.done
repair:    $(STAMPS)/repair.done
final:     $(STAMPS)/final.done

# Run-time SRAM views
views: $(SRAM_LEF) $(SRAM_LIB)

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Content stamps
# A stage is redone when the hash of its inputs changes, whatever the
# files' dates. Each key also takes in the key of the stage before it.
define content_key
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |'; echo "$(3)"; cat $(4) 2>/dev/null; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

$(STAMPS)/synth.key: FORCE | views
	$(call content_key,$@,$(RTL_FILES) $(CONFIG) $(SETTINGS)/synth.mk $(SRAM_LIB),,)

$(STAMPS)/floorplan.key: $(STAMPS)/synth.done FORCE
	$(call content_key,$@,$(SDC_FILES) $(CONFIG) $(SETTINGS)/floorplan.mk $(SRAM_LEF) $(FLOORPLAN_FILES),,$<)

$(STAMPS)/place.key: $(STAMPS)/floorplan.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/place.mk $(PLACE_FILES),,$<)

$(STAMPS)/cts.key: $(STAMPS)/place.done FORCE
	$(call content_key,$@,$(SDC_FILES) $(CONFIG) $(SETTINGS)/cts.mk $(CTS_FILES),,$<)

$(STAMPS)/groute.key: $(STAMPS)/cts.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/route.mk $(GROUTE_FILES),,$<)

$(STAMPS)/route.key: $(STAMPS)/groute.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/route.mk,,$<)

# With ROUTED_REPAIR = 0 the stage passes the routed database on unchanged.
ROUTED_REPAIR ?= 1

$(STAMPS)/repair.key: $(STAMPS)/route.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/route.mk $(REPAIR_FILES),ROUTED_REPAIR=$(ROUTED_REPAIR),$<)

$(STAMPS)/final.key: $(STAMPS)/repair.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/route.mk $(REPORT_FILES),,$<)

# One of the project's OpenROAD scripts with the flow's settings
run-openroad:
	@cd $(PROJECT_DIR) && $(OPENROAD) $(SCRIPT)

# Timing by unit, cells by unit and pictures of a stage
define stage_reports
	cd $(PROJECT_DIR) && REPORT_DB=$(1) REPORT_AFTER_CTS=$(3) $(OPENROAD) $(SCRIPTS)/stage_report.tcl \
	  > $(REPORTS)/$(2)_timing.rpt 2>&1
	cd $(PROJECT_DIR) && CELL_COUNT_DB=$(1) $(OPENROAD) $(SCRIPTS)/cell_count.tcl > $(REPORTS)/$(2)_units.log 2>&1
	cd $(PROJECT_DIR) && QT_QPA_PLATFORM=offscreen REPORT_DB=$(1) \
	  REPORT_IMAGE=$(REPORTS)/$(2) $(OPENROAD) $(SCRIPTS)/stage_images.tcl > $(REPORTS)/$(2)_images.log 2>&1
endef

# Stages
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) clean_synth
	$(ORFS) synth
	$(ORFS) synth-report
	cd $(PROJECT_DIR) && CELL_COUNT_DB=$(RESULTS)/1_synth.odb $(OPENROAD) $(FLOW_DIR)/scripts/cell_count.tcl | tee $(REPORTS)/synth_units.log
	cp $< $@

# The constraints do not change the netlist, so they enter here.
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	cp $(SDC_FILE) $(RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	cp $< $@

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-place
	$(call stage_reports,$(PLACED),place,0)
	cp $< $@

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) do-cts
	$(call stage_reports,$(RESULTS)/4_cts.odb,cts,1)
	cp $< $@

$(STAMPS)/groute.done: $(STAMPS)/groute.key
	$(ORFS) do-grt
	$(call stage_reports,$(RESULTS)/5_1_grt.odb,groute,1)
	@if grep -q "finished with congestion" $(LOGS)/5_1_grt.log; then \
	  echo "Global route left overflow: see $(REPORTS)/congestion.rpt"; exit 1; fi
	@if grep -q "^\[ERROR" $(LOGS)/5_1_grt.log; then \
	  grep "^\[ERROR" $(LOGS)/5_1_grt.log; echo "Global route stopped on an error"; exit 1; fi
	cp $< $@

# Detailed route with the flow's antenna repair, and fill cells
$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	cp $< $@

# Repair with extracted parasitics on the routed database. Each round runs
# twice: the plan pass lists the nets that the repair routes again, and the
# apply pass frees their wires before the incremental global route starts,
# then repairs and routes. The flow's run target does not pass the tool's
# exit status on, so a pass counts as done only once it has written its file.
# A detailed route that stops on DRT-1231 runs the apply pass again with the
# wire of that pin's net freed (routed_common.tcl, free_no_access_nets).
# The rounds on the detailed route (ROUTED_REPAIR_ROUNDS) end in an antenna
# session. Each round after it (ROUTED_LATE_ROUNDS) starts from the antenna
# session before it, with its diodes in view, and ends in an antenna session
# that fills and writes the stage's result; the rounds that
# ROUTED_STRAIGHT_ROUNDS lists give the nets that their route detoured
# guides over their pins' box (routed_repair.tcl).
NO_ACCESS_PIN = 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p'
LATE_FIRST    = $(shell echo $$(($(ROUTED_REPAIR_ROUNDS) + 1)))
LATE_LAST     = $(shell echo $$(($(ROUTED_REPAIR_ROUNDS) + $(ROUTED_LATE_ROUNDS))))

# One antenna session: $(1) the database it starts from, $(2) 1 for a session
# that fills and writes the stage's result, $(3) its log's name
define antenna_session
ANTENNA_INPUT=$(1) ANTENNA_LAST=$(2) $(ORFS) NUM_CORES=$(ROUTE_CORES) run \
  RUN_SCRIPT=$(SCRIPTS)/routed_antennas.tcl RUN_LOG_NAME_STEM=$(3)
endef

# One round; $$round is its number, and $(1) the shell words that go before
# each pass (the late rounds' settings)
define repair_round
$(1) REPAIR_ROUND=$$round $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/routed_extract.tcl \
  RUN_LOG_NAME_STEM=5_4_extract_$$round && \
test -s $(RESULTS)/5_4_before_$${round}_max.spef -a -s $(RESULTS)/5_4_before_$${round}_min.spef && \
rm -f $(RESULTS)/5_4_touched_$$round.txt && \
$(1) REPAIR_ROUND=$$round REPAIR_PASS=plan $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/routed_repair.tcl \
  RUN_LOG_NAME_STEM=5_4_plan_$$round && \
test -s $(RESULTS)/5_4_touched_$$round.txt && \
rm -f $(RESULTS)/5_4_no_access_$$round.txt && \
for attempt in 1 2 3; do \
  $(1) REPAIR_ROUND=$$round REPAIR_PASS=apply $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/routed_repair.tcl \
    RUN_LOG_NAME_STEM=5_4_repair_$$round; \
  test -s $(RESULTS)/5_4_rerouted_$$round.odb && break; \
  pin=$$(sed -n $(NO_ACCESS_PIN) $(LOGS)/5_4_repair_$$round.log); \
  test -n "$$pin" || exit 1; \
  echo "$$pin" >> $(RESULTS)/5_4_no_access_$$round.txt; \
done && \
test -s $(RESULTS)/5_4_rerouted_$$round.odb || exit 1
endef

$(STAMPS)/repair.done: $(STAMPS)/repair.key
	cp $(RESULTS)/5_3_routed.odb $(RESULTS)/5_route.odb
ifeq ($(ROUTED_REPAIR),1)
	rm -f $(RESULTS)/5_4_*.spef $(RESULTS)/5_4_touched_*.txt $(RESULTS)/5_4_no_access_*.txt $(RESULTS)/5_4_rerouted_*.odb \
	  $(RESULTS)/5_4_antennas.odb $(RESULTS)/5_4_antennas.sdc $(RESULTS)/5_4_repaired.odb $(RESULTS)/5_4_repaired.sdc
	for round in $$(seq 1 $(ROUTED_REPAIR_ROUNDS)); do \
	  $(call repair_round,); \
	done
ifeq ($(ROUTED_LATE_ROUNDS),0)
	$(call antenna_session,5_4_rerouted_$(ROUTED_REPAIR_ROUNDS),1,5_4_antennas)
	test -s $(RESULTS)/5_4_repaired.odb
else
	$(call antenna_session,5_4_rerouted_$(ROUTED_REPAIR_ROUNDS),0,5_4_antennas_early)
	test -s $(RESULTS)/5_4_antennas.odb
	for round in $$(seq $(LATE_FIRST) $(LATE_LAST)); do \
	  input=5_4_repaired; \
	  test $$round != $(LATE_FIRST) || input=5_4_antennas; \
	  straight=0; \
	  case " $(ROUTED_STRAIGHT_ROUNDS) " in *" $$round "*) straight=1;; esac; \
	  $(call repair_round,REPAIR_LATE=1 REPAIR_INPUT=$$input REPAIR_STRAIGHT_GUIDES=$$straight) && \
	  rm -f $(RESULTS)/5_4_repaired.odb $(RESULTS)/5_4_repaired.sdc && \
	  $(call antenna_session,5_4_rerouted_$$round,1,5_4_antennas_$$round) && \
	  test -s $(RESULTS)/5_4_repaired.odb || exit 1; \
	done
endif
	cp $(RESULTS)/5_4_repaired.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_repaired.sdc $(RESULTS)/5_route.sdc
endif
	cp $< $@

# Metal fill, final reports, netlist, parasitics and GDS
$(STAMPS)/final.done: $(STAMPS)/final.key
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call stage_reports,$(RESULTS)/6_final.odb,final,1)
	cp $< $@

# CI through global placement
# The stage runs the first three steps of ORFS placement, up to the database
# that the scan stitch writes. It shares its files with the place stage, so
# a run of it clears place.done unless that stamp holds the same key, in
# which case the full flow's own database is checked as it stands.
$(STAMPS)/place_gp.key: $(STAMPS)/floorplan.done FORCE
	$(call content_key,$@,$(CONFIG) $(SETTINGS)/place.mk $(PLACE_FILES),,$<)

$(STAMPS)/place_gp.done: $(STAMPS)/place_gp.key
	@if cmp -s $< $(STAMPS)/place.done && test -s $(GLOBAL_PLACED); then \
	  echo "place_gp: the place stage holds the same key, so its global placement is used"; \
	else \
	  rm -f $(STAMPS)/place.done $(GLOBAL_PLACED) && \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  test -s $(GLOBAL_PLACED); \
	fi
	cp $< $@

ci-global-place: $(STAMPS)/place_gp.done

# CI checks the globally placed database, where the cells are spread but not
# yet legal, repaired or buffered at the SRAM pins. It still judges the
# constraints in every mode, the SRAMs' placement, that every cell is placed
# in the core, the supplies after the flow's own connection step, the grid
# with its taps, and the floorplan check with the scan chains. Two things
# need legal placement and are left to the full flow: the row and site
# legality of standard cells (detailed placement fails on it), and cells
# under the SRAM halos (the floorplan check judges that no row reaches a
# halo instead, and prints the count). Utilization and density read up to
# three points lower than after detailed placement (run 023).
ci-place: ci-checks ci-checks-bad check-floorplan check-floorplan-bad check-floorplan-outline-bad \
  check-floorplan-access-bad check-floorplan-density-bad check-floorplan-scan-bad

ci-checks: $(STAMPS)/place_gp.done
	@for mode in flow func shift; do \
	  log=$(REPORTS)/ci_$$mode.log; \
	  cd $(PROJECT_DIR) && CI_MODE=$$mode CI_DB=$(GLOBAL_PLACED) $(OPENROAD) $(SCRIPTS)/ci_check.tcl > $$log 2>&1; status=$$?; \
	  grep "^CI " $$log; \
	  if sed -n '/^CI_SDC_BEGIN/,/^CI_SDC_END/p' $$log | grep -E '^\[(WARNING|ERROR)'; then \
	    echo "CI FAIL $$mode: the SDC names something that does not exist"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^CI PASS $$mode" $$log; then \
	    echo "CI FAIL $$mode: see $$log"; exit 1; fi; \
	done

# The checks must fail on an SRAM moved onto another and left movable, on a
# supply pin that no connection rule names, and on a floating grid shape.
ci-checks-bad: $(STAMPS)/place_gp.done
	@cd $(PROJECT_DIR) && if CI_MODE=flow CI_DB=$(GLOBAL_PLACED) CI_EDIT=tests/cases/ci_bad/placement.tcl \
	    $(OPENROAD) $(SCRIPTS)/ci_check.tcl > $(WORK_HOME)/ci_checks_bad.log 2>&1; then \
	  echo "ci_check passed a broken placement"; exit 1; fi
	@grep "^CI FAIL flow macro u_bank3/u_macro is PLACED, not fixed" $(WORK_HOME)/ci_checks_bad.log
	@grep "^CI FAIL flow macro u_bank2/u_macro overlaps u_bank3/u_macro" $(WORK_HOME)/ci_checks_bad.log
	@grep -x "CI FAIL flow unconnected supply: ci_bad_kapwr/KAPWR" $(WORK_HOME)/ci_checks_bad.log
	@grep "^CI FAIL flow check_power_grid VDD" $(WORK_HOME)/ci_checks_bad.log
	@echo "ci_check fails the moved SRAM, the open supply pin and the floating shape, as it must"

check-floorplan: $(STAMPS)/place_gp.done
	set -o pipefail; cd $(PROJECT_DIR) && openroad -python -exit scripts/check_floorplan.py --db-stage global \
	  $(GLOBAL_PLACED) 2>&1 | tee $(REPORTS)/check_floorplan.log | grep -v "^\[WARNING ORD-0039\]"

# The check must fail on a pin order with two south pins swapped.
check-floorplan-bad:
	@mkdir -p $(WORK_HOME)
	@cd $(PROJECT_DIR) && if python3 scripts/check_floorplan.py --settings-only \
	    --pin-order tests/cases/floorplan_bad/pin_order.txt > $(WORK_HOME)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a swapped pin order"; exit 1; fi
	@grep "^FAIL settings south order" $(WORK_HOME)/check_floorplan_bad.log
	@echo "check_floorplan fails the swapped pin order, as it must"

# It must also fail on a die with width and height swapped, on SRAM pins that
# lack room or face a blockage, and on L2 filled past the density limit.
# The last two edit the globally placed database in memory and skip the scan
# chains. The moved SRAM of the pin case also brings rows into its halo,
# which is how the halos are judged at global placement.
check-floorplan-outline-bad:
	@mkdir -p $(WORK_HOME)
	@cd $(PROJECT_DIR) && if python3 scripts/check_floorplan.py --settings-only \
	    --config tests/cases/floorplan_bad/config.mk > $(WORK_HOME)/check_floorplan_outline_bad.log 2>&1; then \
	  echo "check_floorplan passed a die with width and height swapped"; exit 1; fi
	@grep "^FAIL settings outline" $(WORK_HOME)/check_floorplan_outline_bad.log
	@echo "check_floorplan fails the swapped die, as it must"

check-floorplan-access-bad: $(STAMPS)/place_gp.done
	@cd $(PROJECT_DIR) && if openroad -python -exit scripts/check_floorplan.py --no-chains --db-stage global \
	    --edit tests/cases/floorplan_bad/pin_access.py $(GLOBAL_PLACED) > $(WORK_HOME)/check_floorplan_access_bad.log 2>&1; then \
	  echo "check_floorplan passed SRAM pins without access"; exit 1; fi
	@grep -E "^FAIL SRAM pin access: .*u_bank0 [0-9]+.*u_llr1 [0-9]+" $(WORK_HOME)/check_floorplan_access_bad.log
	@grep "^FAIL rows under halos" $(WORK_HOME)/check_floorplan_access_bad.log
	@echo "check_floorplan fails the blocked and moved SRAM pins, as it must"

check-floorplan-density-bad: $(STAMPS)/place_gp.done
	@cd $(PROJECT_DIR) && if openroad -python -exit scripts/check_floorplan.py --no-chains --db-stage global \
	    --edit tests/cases/floorplan_bad/density.py $(GLOBAL_PLACED) > $(WORK_HOME)/check_floorplan_density_bad.log 2>&1; then \
	  echo "check_floorplan passed an overfilled L2"; exit 1; fi
	@grep "^FAIL density L2" $(WORK_HOME)/check_floorplan_density_bad.log
	@echo "check_floorplan fails the overfilled L2, as it must"

# A chain whose scan_out gate is not enabled by scan_en is not stitched.
check-floorplan-scan-bad: $(STAMPS)/place_gp.done
	@cd $(PROJECT_DIR) && if openroad -python -exit scripts/check_floorplan.py --db-stage global \
	    --edit tests/cases/floorplan_bad/scan_gate.py $(GLOBAL_PLACED) > $(WORK_HOME)/check_floorplan_scan_bad.log 2>&1; then \
	  echo "check_floorplan passed a scan_out gate without scan_en"; exit 1; fi
	@grep "^FAIL scan chains: chain 3 is not stitched" $(WORK_HOME)/check_floorplan_scan_bad.log
	@echo "check_floorplan fails the scan_out gate without scan_en, as it must"

# The routed database, without the checks that apply to placement only
check-floorplan-final: $(STAMPS)/final.done
	set -o pipefail; cd $(PROJECT_DIR) && openroad -python -exit scripts/check_floorplan.py --db-stage final --stage freeze \
	  $(RESULTS)/6_final.odb 2>&1 | tee $(REPORTS)/check_floorplan_final.log | grep -v "^\[WARNING ORD-0039\]"

signoff-early: $(STAMPS)/place_gp.done
	cd $(PROJECT_DIR) && signoff run signoff/ifdfe.toml --early $(GLOBAL_PLACED)

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects $(STAMPS)

FORCE:
