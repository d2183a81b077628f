# ifdfe: model, bench, flow and sign-off, from the project root.
# `make test` is what continuous integration runs.

SIGNOFF_CONFIG = signoff/ifdfe.toml
FLOW           = $(MAKE) --no-print-directory -f flow/flow.mk
PLACED_ODB     = build/flow/results/sky130hd/ifdfe/base/3_place.odb

.PHONY: test model vectors vectors-check bench function synth floorplan place groute \
        crossing ci-place early signoff clean

test: model vectors-check crossing function ci-place early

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Physical flow
synth floorplan place groute ci-place:
	$(FLOW) $@

early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Full sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff build/vectors
