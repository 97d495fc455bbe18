# Mljet-DPD build

SHELL := /bin/bash
CONFIG := signoff/mljet_dpd.toml

.PHONY: all ci model-test cases-check bench mutants coverage early signoff clean

all: bench

# Check the model and its committed vectors
model-test:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# Run the bench under the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

include flow/flow.mk

# Everything that CI runs on a landing
ci: model-test
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

clean:
	rm -rf build/*
