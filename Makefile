# ifdfe: model, bench, flow and sign-off, from the project root.
# `make test` is what continuous integration runs.

SHELL          = /bin/bash
SIGNOFF_CONFIG = signoff/ifdfe.toml
FLOW           = $(MAKE) --no-print-directory -f flow/flow.mk
PLACED_ODB     = build/flow/results/sky130hd/ifdfe/base/3_place.odb

.PHONY: test model vectors vectors-check bench function synth floorplan place cts groute \
        route final crossing ci-place early signoff check-clocks check-clocks-bad \
        power-sources power-sources-check clean

test: model vectors-check crossing function ci-place power-sources-check early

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

# Crossings alone, with random per-bit delays on the handshake wires
crossing:
	rm -rf build/crossing
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module cfg_sync_tb \
	  -Mdir build/crossing -o bench tb/cfg_sync_tb.sv rtl/cfg_sync.sv rtl/sync_2ff.sv rtl/rst_sync.sv > build/crossing.log 2>&1
	for seed in 1 2 3; do \
	  build/crossing/bench +verilator+seed+$$seed +verilator+rand+reset+2 +iterations=1500 > build/crossing/run$$seed.log || exit 1; \
	  grep -q "^PASS" build/crossing/run$$seed.log || { grep -E "ERROR|FAIL" build/crossing/run$$seed.log | head; exit 1; }; \
	  grep "^PASS" build/crossing/run$$seed.log; \
	done

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Physical flow
synth floorplan place cts groute route final ci-place:
	$(FLOW) $@

# Feed points of the static drop check, from the floorplan's met5 straps
FLOORPLAN_ODB = build/flow/results/sky130hd/ifdfe/base/2_floorplan.odb

power-sources: floorplan
	openroad -python -exit scripts/power_sources.py $(FLOORPLAN_ODB) signoff/power_sources.toml

# The committed feed points must be what the floorplan gives now.
power-sources-check: floorplan
	openroad -python -exit scripts/power_sources.py $(FLOORPLAN_ODB) build/power_sources.toml
	cmp build/power_sources.toml signoff/power_sources.toml

early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Full sign-off on the final database
signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/ifdfe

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

clean:
	rm -rf build/flow build/signoff build/vectors
