# Tongariro-DCMP build

SHELL = /bin/bash
PYTHON ?= python3
LEVELS = dcmp_lane dcmp_decoder dcmp_engine

.PHONY: all test early ci cases model-test model clean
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

# constraints and taps of every level before routing
early: $(FLOW_BUILD_DIR)/dcmp_decoder/synth.v $(FLOW_BUILD_DIR)/dcmp_lane/place.odb $(FLOW_BUILD_DIR)/dcmp_engine/synth.v
	signoff run signoff/dcmp_decoder.toml --early $(FLOW_BUILD_DIR)/dcmp_decoder/synth.v --out build/signoff/early-dcmp_decoder
	signoff run signoff/dcmp_lane.toml --early $(FLOW_BUILD_DIR)/dcmp_lane/place.odb --out build/signoff/early-dcmp_lane
	signoff run signoff/dcmp_engine.toml --early $(FLOW_BUILD_DIR)/dcmp_engine/synth.v --out build/signoff/early-dcmp_engine

# what CI runs
ci: test early ci-place

clean:
	rm -rf build/*
