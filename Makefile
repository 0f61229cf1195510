# Tongariro-DCMP build

SHELL = /bin/bash
PYTHON ?= python3
LEVELS = dcmp_lane dcmp_decoder dcmp_engine

.PHONY: all test early ci cases model-test model signoff layout clean $(foreach level,$(LEVELS),test-$(level))
all: layout

include flow/flow.mk

# test inputs
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# protocol models, outside CI
model:
	bash model/murphi/run_models.sh

# function checks of every level, as CI runs them; the levels are independent
test: model-test $(foreach level,$(LEVELS),test-$(level))

test-dcmp_engine:
	signoff run signoff/dcmp_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/test-dcmp_engine

test-dcmp_decoder test-dcmp_lane: test-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/test-$*

# constraints and taps of every level before routing
early: $(FLOW_BUILD_DIR)/dcmp_decoder/synth.v $(FLOW_BUILD_DIR)/dcmp_lane/place.odb $(FLOW_BUILD_DIR)/dcmp_engine/synth.v
	signoff run signoff/dcmp_decoder.toml --early $(FLOW_BUILD_DIR)/dcmp_decoder/synth.v --out build/signoff/early-dcmp_decoder
	signoff run signoff/dcmp_lane.toml --early $(FLOW_BUILD_DIR)/dcmp_lane/place.odb --out build/signoff/early-dcmp_lane
	signoff run signoff/dcmp_engine.toml --early $(FLOW_BUILD_DIR)/dcmp_engine/synth.v --out build/signoff/early-dcmp_engine

# what CI runs
ci: test early ci-place

# every level to GDS, partitions first, then the top with their views
layout: $(foreach level,$(LEVELS),final-$(level)) $(foreach block,$(PARTITIONS),abstract-$(block))

# The whole sign-off of every level and the project's own checks. Each check
# runs after what it reads and writes its exit status to build/results, so a
# miss does not stop make and under make -j the partitions are signed off
# while the top is built. The target fails at the end if any check failed.
RESULTS = $(FLOW_BUILD_DIR)/results
OWN_CHECKS = scan-shift-dcmp_lane scan-shift-dcmp_decoder scan-shift-dcmp_engine fourstate-dcmp_engine fourstate-dcmp_decoder \
  flat-timing targets
SIGNOFF_CHECKS = $(foreach level,$(LEVELS),signoff-$(level)) $(OWN_CHECKS)
.PHONY: $(addprefix result-,$(SIGNOFF_CHECKS))
signoff: $(addprefix result-,$(SIGNOFF_CHECKS))
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  [ "$$(cat $(RESULTS)/$$check 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check passed"

$(addprefix result-,$(SIGNOFF_CHECKS)): result-%:
	@mkdir -p $(RESULTS); rm -f $(RESULTS)/$*
	$(MAKE) --no-print-directory $*; echo $$? > $(RESULTS)/$*

result-signoff-dcmp_lane result-scan-shift-dcmp_lane: final-dcmp_lane
result-signoff-dcmp_decoder result-scan-shift-dcmp_decoder: final-dcmp_decoder
# the top's levels check reads the partitions' sign-off
result-signoff-dcmp_engine: layout result-signoff-dcmp_lane result-signoff-dcmp_decoder
result-scan-shift-dcmp_engine result-flat-timing result-targets: layout

.PHONY: $(SIGNOFF_CHECKS)
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS) --out build/signoff/$*

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	bash tests/scan/run.sh $*

fourstate-dcmp_engine fourstate-dcmp_decoder: fourstate-%:
	bash tests/fourstate/run.sh $*

# Revision B's sources: a copy of revision A's with every patch in eco/ applied
# in name order. A hunk that does not apply exactly stops the target.
ECO_SOURCES = $(FLOW_BUILD_DIR)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests designs $(ECO_SOURCES)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$patch; \
	done

clean:
	rm -rf build/*
