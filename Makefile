# ifdfe: model, bench, flow and sign-off, from the project root.
# `make test` is what continuous integration runs.

SIGNOFF_CONFIG = signoff/ifdfe.toml
FLOW           = $(MAKE) --no-print-directory -f flow/flow.mk
PLACED_ODB     = build/flow/results/sky130hd/ifdfe/base/3_place.odb

.PHONY: test model vectors vectors-check bench function synth floorplan place groute \
        ci-place early signoff clean

test: model vectors-check function ci-place early

# Reference model
model:
	python3 -m pytest -q model/test_model.py

vectors:
	python3 model/gen_vectors.py

# The committed vectors must be what the model writes now.
vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors > /dev/null
	diff -r -q tests/cases build/vectors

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
