# Tongariro-DCMP build

SHELL = /bin/bash
PYTHON ?= python3
LEVELS = dcmp_lane dcmp_decoder dcmp_engine

.PHONY: all test ci cases model-test model signoff clean
all: $(foreach level,$(LEVELS),place-$(level))

include flow/flow.mk

# test inputs
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# function checks of every level, as CI runs them
test: model-test
	signoff run signoff/dcmp_engine.toml --only lock,design,bench,mutants --out build/signoff/test-dcmp_engine
	signoff run signoff/dcmp_decoder.toml --only lock,design,bench --out build/signoff/test-dcmp_decoder
	signoff run signoff/dcmp_lane.toml --only lock,design,bench --out build/signoff/test-dcmp_lane

clean:
	rm -rf build/*
