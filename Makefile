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

# Revision B's lane synthesized with revision A's rule and settings, from a
# design list whose sources point at the patched copy
ECO_DIR = $(FLOW_BUILD_DIR)/eco

.PHONY: eco-synth
eco-synth: eco-sources
	mkdir -p $(ECO_DIR)/designs
	cp $(ECO_SOURCES)/designs/*.json $(ECO_DIR)/designs/
	sed 's|"build/eco/src/|"$(ECO_SOURCES)/|' eco/dcmp_lane_b.json > $(ECO_DIR)/designs/dcmp_lane.json
	$(MAKE) --no-print-directory FLOW_BUILD_DIR=$(ECO_DIR) FLOW_DESIGN_DIR=$(ECO_DIR)/designs $(ECO_DIR)/dcmp_lane/synth.v

# The lane's functional ECO on revision A's routed lane (ECO_BASE): the patch
# from both netlists, the scripted edit and route, and the budget
ECO_BASE ?= $(FLOW_BUILD_DIR)/dcmp_lane
ECO_LANE = $(ECO_DIR)/dcmp_lane
ECO_BUDGET = 250
# ECO_ROUTE=0 checks the edit without the detailed route, on placed.* in place of final.*
ECO_ROUTE ?= 1
ECO_PRODUCT = $(if $(filter 0,$(ECO_ROUTE)),placed,final)

.PHONY: eco-patch eco-lane eco-budget eco-budget-bad-input eco-timing
eco-patch: eco-synth
	@mkdir -p $(ECO_LANE)/reports $(ECO_LANE)/logs
	$(PYTHON) eco/lane_patch.py $(ECO_BASE)/final.v $(ECO_LANE)/synth.v $(ECO_LANE)/edits.txt \
	  --work $(ECO_LANE)/patch --table $(ECO_LANE)/reports/changed_sinks.md > $(ECO_LANE)/logs/patch.log \
	  || { tail -20 $(ECO_LANE)/logs/patch.log; exit 1; }
	grep -v '^|' $(ECO_LANE)/logs/patch.log

eco-lane: eco-patch
	LEVEL=dcmp_lane STAGE=eco_lane FLOW_BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_LANE)/edits.txt ECO_ROUTE=$(ECO_ROUTE) \
	  $(TIME) -o $(ECO_LANE)/logs/eco_lane.time $(OPENROAD) -log $(ECO_LANE)/logs/eco_lane.log eco/lane_eco.tcl > /dev/null
	@cat $(ECO_LANE)/logs/eco_lane.time
	$(MAKE) --no-print-directory eco-budget
	$(if $(filter 0,$(ECO_ROUTE)),,$(TIME) -o $(ECO_LANE)/logs/gds.time $(PYTHON_EXE) flow/gds.py dcmp_lane $(ECO_DIR) > $(ECO_LANE)/logs/gds.log)
	$(MAKE) --no-print-directory eco-timing

# B's timing at SS, TT and FF in a session of its own, on the extraction or, with
# ECO_ROUTE=0, on placement estimates
eco-timing:
	LEVEL=dcmp_lane FLOW_BUILD_DIR=$(ECO_DIR) ECO_PRODUCT=$(ECO_PRODUCT) \
	  $(OPENROAD) -log $(ECO_LANE)/logs/eco_timing.log eco/lane_timing.tcl > /dev/null
	@grep -v '^#' $(ECO_LANE)/reports/$(ECO_PRODUCT)_timing.txt

eco-budget:
	$(PYTHON) eco/lane_budget.py --limit $(ECO_BUDGET) $(ECO_BASE)/final.def $(ECO_LANE)/$(ECO_PRODUCT).def

# The budget must fail on revision A's DEF with 251 copies of its cells added
ECO_BAD = $(ECO_LANE)/budget_bad_input.def
eco-budget-bad-input:
	awk 'NR == 1 { print "# Generated by make eco-budget-bad-input: revision A'"'"'s DEF with 251 copied cells" } \
	  /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  { print } inside && /^ *- / && copies < 251 && $$3 !~ /^FILLER/ { sub(/- /, "- budget_extra_"); print; copies++ }' \
	  $(ECO_BASE)/final.def > $(ECO_BAD)
	if $(PYTHON) eco/lane_budget.py --limit $(ECO_BUDGET) $(ECO_BASE)/final.def $(ECO_BAD); then \
	  echo "eco-budget-bad-input: 251 added cells passed the budget"; exit 1; fi
	@echo "eco-budget-bad-input: the budget fails on 251 added cells as it must"

# B's lane netlist: scan shift through its chains, and a side-by-side random
# simulation against B's synthesized netlist
.PHONY: eco-check
eco-check:
	bash tests/scan/run.sh --netlist dcmp_lane=$(ECO_LANE)/$(ECO_PRODUCT).v --report dcmp_lane=$(ECO_LANE)/reports/chains.txt \
	  --work $(ECO_LANE)/scanwork dcmp_lane
	$(PYTHON) eco/lane_compare.py $(ECO_LANE)/synth.v $(ECO_LANE)/$(ECO_PRODUCT).v --work $(ECO_LANE)/compare --cycles 20000
