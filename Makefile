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
# revision B: its sign-off at both levels, the ECO's budget, and its own checks
ECO_CHECKS = signoff-dcmp_lane_b signoff-dcmp_engine_b eco-budget eco-budget-bad-input eco-check eco-checker-bad-input eco-top-check
SIGNOFF_CHECKS = $(foreach level,$(LEVELS),signoff-$(level)) $(OWN_CHECKS) $(ECO_CHECKS)
.PHONY: $(addprefix result-,$(SIGNOFF_CHECKS))
# Under make -j the layout of every level and revision B's lane route come
# first, since the top's stages and B's route are the longest chains; the
# checks take the slots that they leave.
signoff: layout $(FLOW_BUILD_DIR)/eco/dcmp_lane/final.odb $(addprefix result-,$(SIGNOFF_CHECKS))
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
result-signoff-dcmp_lane_b result-eco-budget result-eco-check result-eco-checker-bad-input: $(FLOW_BUILD_DIR)/eco/dcmp_lane/final.odb
result-eco-budget-bad-input: final-dcmp_lane
result-signoff-dcmp_engine_b: $(FLOW_BUILD_DIR)/eco/dcmp_engine/final.gds result-signoff-dcmp_lane_b result-signoff-dcmp_decoder
result-eco-top-check: $(FLOW_BUILD_DIR)/eco/dcmp_engine/final.gds

# The checks and B's lane wait for the top's floorplan. Otherwise they take
# every job slot in the pass that writes the hashes of the partitions' views,
# and the top's chain, the longest, waits for a slot.
$(addprefix result-,$(SIGNOFF_CHECKS)) $(FLOW_BUILD_DIR)/eco/dcmp_lane/final.odb: | $(FLOW_BUILD_DIR)/dcmp_engine/floorplan.odb

.PHONY: $(SIGNOFF_CHECKS)
# Sign-off runs beside the top's stages and B's lane route under make -j, so
# its cores can be set apart from the stages' threads.
# The top's sign-off comes last, when most slots are free, and its DRC runs
# window by window on one core each (168 windows of about 3 minutes in run 49),
# so it takes its own count.
SIGNOFF_CORES ?= $(THREADS)
TOP_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
$(foreach level,$(LEVELS),signoff-$(level)) signoff-dcmp_lane_b signoff-dcmp_engine_b: signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(if $(filter dcmp_engine%,$*),$(TOP_SIGNOFF_CORES),$(SIGNOFF_CORES)) --out build/signoff/$*

$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%:
	bash tests/scan/run.sh $*

fourstate-dcmp_engine fourstate-dcmp_decoder: fourstate-%:
	bash tests/fourstate/run.sh $*

# Revision B's sources: a copy of revision A's with every patch in eco/ applied
# in name order. A hunk that does not apply exactly stops the target.
ECO_SOURCES = $(FLOW_BUILD_DIR)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# The copy is made again only when a source or a patch changes, since B's
# synthesis and sign-off read it while make -j runs other targets.
ECO_SOURCE_FILES := $(shell find rtl tb tests designs -type f)

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/applied: $(call sources,$(ECO_PATCHES) $(ECO_SOURCE_FILES))
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests designs $(ECO_SOURCES)/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $(CURDIR)/$$patch; \
	done
	touch $@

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

# The detailed route can stop on a pin that it finds no access to (DRT-1231,
# on a net that no edit touched); the ECO then runs again with that pin's net
# routed again as well, three times at most. A failed attempt's log is kept as
# eco_lane_attemptN.log. The pins of eco/access_pins.txt, where earlier ECO
# routes of the frozen lane stopped, have their nets routed again from the
# first attempt, since each attempt is a detailed route of the whole lane.
eco-lane: eco-patch
	pins="$$(sed -e '/^#/d' -e 's/ .*//' eco/access_pins.txt)"; for attempt in 1 2 3; do \
	  if LEVEL=dcmp_lane STAGE=eco_lane FLOW_BUILD_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_LANE)/edits.txt \
	    ECO_ROUTE=$(ECO_ROUTE) ECO_ACCESS_PINS="$$pins" \
	    $(TIME) -o $(ECO_LANE)/logs/eco_lane.time $(OPENROAD) -log $(ECO_LANE)/logs/eco_lane.log eco/lane_eco.tcl > /dev/null; then \
	    break; fi; \
	  cp $(ECO_LANE)/logs/eco_lane.log $(ECO_LANE)/logs/eco_lane_attempt$$attempt.log; \
	  new=$$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(ECO_LANE)/logs/eco_lane.log | awk '{print $$3}'); \
	  if [ -z "$$new" ] || [ $$attempt = 3 ]; then tail -20 $(ECO_LANE)/logs/eco_lane.log; exit 1; fi; \
	  echo "eco-lane: no access point on $$new; the ECO runs again with its net routed again"; pins="$$pins $$new"; \
	done
	@cat $(ECO_LANE)/logs/eco_lane.time
	$(if $(filter 0,$(ECO_ROUTE)),,LEVEL=dcmp_lane FLOW_BUILD_DIR=$(ECO_DIR) \
	  $(TIME) -o $(ECO_LANE)/logs/eco_vt.time $(OPENROAD) -log $(ECO_LANE)/logs/eco_vt.log eco/lane_vt.tcl > /dev/null)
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

# The lane checker must fail on two faults in copies of revision B's sources,
# which the engine's ports do not show: the hold released at 5 entries in place
# of 6 (its hold rule, in the hold run), and the dispatcher's grant in a hold
# with its term for other requests stuck at 1, sign-off's survivor 98 (its
# bank-order rule, in the eco run). Each copy's engine bench is built with the
# kit's clock-gate model, and its C++ without optimisation, because the bench's
# long initial process takes about 20 minutes at -O1 and a failing run lasts
# seconds.
ECO_FAULT = $(ECO_DIR)/checker_bad_input
ECO_FAULT_FILES = $(shell $(PYTHON) -c \
  'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' eco/dcmp_engine_b.json)
ECO_FAULT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# one fault: the copy, the bench, the run, and the checker's message in its log
define eco_fault
	rm -rf $(ECO_FAULT)/$(1)
	mkdir -p $(ECO_FAULT)/$(1)
	cp -r $(ECO_SOURCES) $(ECO_FAULT)/$(1)/src
	$(PYTHON) -c 'import sys; path, text, fault = sys.argv[1:]; source = open(path).read(); \
	  assert source.count(text) == 1, "the fault text is not in " + path; open(path, "w").write(source.replace(text, fault))' \
	  $(ECO_FAULT)/$(1)/src/$(2) $(3) $(4)
	verilator --binary -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
	  --output-split-cfuncs 1000 --output-groups $(THREADS) -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0' --top-module dcmp_engine_tb \
	  --Mdir $(ECO_FAULT)/$(1)/obj -o bench -v $(ECO_FAULT_CELLS) $(patsubst build/eco/src/%,$(ECO_FAULT)/$(1)/src/%,$(ECO_FAULT_FILES)) \
	  > $(ECO_FAULT)/$(1)/build.log 2>&1 || { grep -m5 '%Error' $(ECO_FAULT)/$(1)/build.log; exit 1; }
	-timeout 600 $(ECO_FAULT)/$(1)/obj/bench +test=$(5) > $(ECO_FAULT)/$(1)/$(5).log 2>&1
	grep -m1 'Assertion failed' $(ECO_FAULT)/$(1)/$(5).log || true
	if ! grep -q $(6) $(ECO_FAULT)/$(1)/$(5).log; then \
	  echo "eco-checker-bad-input: fault $(1) passed the lane checker"; exit 1; fi
	@echo "eco-checker-bad-input: the lane checker fails on fault $(1) as it must"
endef

.PHONY: eco-checker-bad-input
eco-checker-bad-input: eco-sources
	$(call eco_fault,hold_at_5,rtl/dcmp_lane.sv,'DEFER_HOLD_LEAVE = DEFER_DEPTH / 2;','DEFER_HOLD_LEAVE = DEFER_DEPTH / 2 - 1;',hold,'u_eco_checker: lane hold is 1')
	$(call eco_fault,dispatch_order,rtl/dcmp_lane_bank_arbiter.sv,'!(serve_request || retry_request)',"!(1'b1)",eco,'u_eco_checker: lane dispatcher write at bank')

# B's lane netlist: scan shift through its chains, and a side-by-side random
# simulation against B's synthesized netlist
.PHONY: eco-check
eco-check:
	bash tests/scan/run.sh --netlist dcmp_lane=$(ECO_LANE)/$(ECO_PRODUCT).v --report dcmp_lane=$(ECO_LANE)/reports/chains.txt \
	  --work $(ECO_LANE)/scanwork dcmp_lane
	$(PYTHON) eco/lane_compare.py $(ECO_LANE)/synth.v $(ECO_LANE)/$(ECO_PRODUCT).v --work $(ECO_LANE)/compare --cycles 20000

# Revision B's top is revision A's routed top with B's lanes in it: B's lane
# views written from its ECO layout, one corner a session, and the top's GDS
# streamed again around B's lane. The decoder is revision A's.
ECO_TOP = $(ECO_DIR)/dcmp_engine
ECO_DECODER = $(ECO_DIR)/dcmp_decoder
.PHONY: eco-views eco-top eco-top-layout eco-top-check
eco-views:
	set -e; for corner in slow fast typical; do \
	  LEVEL=dcmp_lane STAGE=abstract_$$corner FLOW_BUILD_DIR=$(ECO_DIR) ABSTRACT_CORNER=$$corner \
	    $(TIME) -o $(ECO_LANE)/logs/abstract_$$corner.time $(OPENROAD) -log $(ECO_LANE)/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null; \
	done
	cp $(addprefix $(ECO_LANE)/views/dcmp_lane,.lef _slow.lib _fast.lib _typical.lib _slow_latency.txt) $(ECO_LANE)/

eco-top: eco-views
	$(MAKE) --no-print-directory eco-top-layout

eco-top-layout:
	mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports $(ECO_DECODER)
	cp $(addprefix $(FLOW_BUILD_DIR)/dcmp_engine/,synth.v final.odb final.v final.def final.spef) $(ECO_TOP)/
	cp $(FLOW_BUILD_DIR)/dcmp_engine/reports/chains.txt $(ECO_TOP)/reports/
	cp $(addprefix $(FLOW_BUILD_DIR)/dcmp_decoder/,dcmp_decoder.lef dcmp_decoder_slow.lib dcmp_decoder_typical.lib dcmp_decoder_fast.lib \
	  dcmp_decoder_slow_latency.txt final.gds final.v final.spef) $(ECO_DECODER)/
	$(TIME) -o $(ECO_TOP)/logs/gds.time $(PYTHON_EXE) flow/gds.py dcmp_engine $(ECO_DIR) > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }

# B's top: scan shift through the top's and B's lane chains, and flat timing
# with B's lane netlist and SPEF in every lane copy
eco-top-check:
	bash tests/scan/run.sh --netlist dcmp_lane=$(ECO_LANE)/final.v --report dcmp_lane=$(ECO_LANE)/reports/chains.txt \
	  --work $(ECO_TOP)/scanwork dcmp_engine
	FLAT_INPUTS=$(ECO_DIR) FLAT_REPORTS=$(ECO_DIR)/flat_timing flow/flat_timing.sh

# The release: the whole sign-off under sign-off's release bars, where nothing
# may be open and every level's figures must lie within 2% of runs/signoff.csv,
# then the hand-off. Sign-off writes that record only in a run of its own
# (make signoff SIGNOFF_FLAGS=--record): a release run with --record stops
# with SIGNOFF ERROR (run 43).
SIGNOFF_FLAGS ?=
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff

# Hand-off views of both revisions with a manifest. Revision B's come from
# make eco-lane and eco-top. HANDOFF_RUNS names the run behind each level's
# layout, for example "dcmp_lane=29 dcmp_lane_b=38".
HANDOFF_RUNS ?=
.PHONY: handoff engine-views
handoff: layout $(ECO_TOP)/final.gds engine-views
	$(PYTHON) flow/handoff.py --build $(FLOW_BUILD_DIR) --out $(FLOW_BUILD_DIR)/handoff $(addprefix --run ,$(HANDOFF_RUNS))

# The engine's own abstract and timing models, of each revision, one corner a session
engine-views: layout $(ECO_TOP)/final.gds
	set -e; for build in $(FLOW_BUILD_DIR) $(ECO_DIR); do for corner in slow fast typical; do \
	  LEVEL=dcmp_engine STAGE=abstract_$$corner FLOW_BUILD_DIR=$$build ABSTRACT_CORNER=$$corner \
	    $(TIME) -o $$build/dcmp_engine/logs/abstract_$$corner.time $(OPENROAD) -log $$build/dcmp_engine/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null; \
	done; done

# Revision B in make: the ECO's targets run again only when what they read
# changes (revision A's lane and top, the patches, the ECO's own scripts)
ECO_LANE_INPUTS = $(call sources,$(ECO_PATCHES) eco/dcmp_lane_b.json eco/access_pins.txt eco/lane_patch.py eco/lane_eco.tcl eco/lane_vt.tcl eco/lane_timing.tcl eco/lane_budget.py \
  flow/common.tcl flow/common.mk flow/dcmp_lane/config.mk $(call level_files,dcmp_lane) $(call level_sdc,dcmp_lane))
$(ECO_LANE)/final.odb: $(FLOW_BUILD_DIR)/dcmp_lane/final.odb.sha256 $(ECO_LANE_INPUTS)
	$(MAKE) --no-print-directory eco-lane ECO_ROUTE=1

$(ECO_LANE)/views.stamp: $(ECO_LANE)/final.odb.sha256 $(call sources,flow/abstract.tcl)
	$(MAKE) --no-print-directory eco-views
	touch $@

$(ECO_TOP)/final.gds: $(ECO_LANE)/views.stamp $(addsuffix .sha256,$(addprefix $(FLOW_BUILD_DIR)/dcmp_engine/,final.odb final.gds) \
  $(FLOW_BUILD_DIR)/dcmp_decoder/final.gds) $(call sources,flow/gds.py)
	$(MAKE) --no-print-directory eco-top-layout
