# Physical flow: ORFS synthesis, then our own OpenROAD stages per level

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_BUILD_DIR ?= build
FLOW_DESIGN_DIR ?= designs
FLOW_SDC_DIR ?= constraints
THREADS ?= 4
export FLOW_BUILD_DIR FLOW_DESIGN_DIR FLOW_SDC_DIR THREADS

LEVELS = dcmp_lane dcmp_decoder dcmp_engine
PARTITIONS = dcmp_lane dcmp_decoder

# The platform's config overwrites DONT_USE_CELLS, so only the command line
# reaches synthesis. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export QT_QPA_PLATFORM = offscreen
PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -exit -threads $(THREADS)
TIME = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

# A stage that fails leaves no product. The ECO stage writes eco.odb before it
# measures, so after its mend session failed in run 60 the next make took the
# unmended route as the ECO's product and went on to the final stage.
.DELETE_ON_ERROR:

# one stage: LEVEL and STAGE reach the script through the environment
define run_stage
	@mkdir -p $(FLOW_BUILD_DIR)/$(1)/reports $(FLOW_BUILD_DIR)/$(1)/logs
	LEVEL=$(1) STAGE=$(2) $(4) $(TIME) -o $(FLOW_BUILD_DIR)/$(1)/logs/$(2).time \
	  $(OPENROAD) -log $(FLOW_BUILD_DIR)/$(1)/logs/$(2).log $(3) > /dev/null
	@cat $(FLOW_BUILD_DIR)/$(1)/logs/$(2).time
endef

# Stages depend on content stamps instead of the dates of their sources, so
# that a new checkout with build/ restored redoes only the stages whose inputs
# changed. A stamp holds the file's sha256 and is rewritten only when that
# changes, and make then sees its old date. The + runs the check under make -n
# and -q too, so that new dates alone do not show in a dry run.
STAMPS = $(FLOW_BUILD_DIR)/stamps
sources = $(addprefix $(STAMPS)/,$(1))
update_hash = hash=$$(sha256sum < $(1)) && { [ "$$hash" = "$$(cat $@ 2>/dev/null)" ] || echo "$$hash" > $@; }

$(STAMPS)/%: %
	+@mkdir -p $(@D); $(call update_hash,$<)

# The stamp of a removed file, such as a level's own settings, is rewritten
# once, so that its stage runs again with the shared script alone.
$(STAMPS)/%: FORCE
	+@[ "$$(cat $@ 2>/dev/null)" = removed ] || echo removed > $@

FORCE:

# Products carry a hash of the same kind, so a stage that runs again and
# writes the same file does not force the stages after it. A dry run cannot
# know that and lists them.
$(FLOW_BUILD_DIR)/%.sha256: $(FLOW_BUILD_DIR)/%
	@$(call update_hash,$<)

level_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN_DIR)/$(1).json)
# A level's own script for a stage replaces the shared one (the top's tree
# stage), and a level's settings file for a shared stage is read by that stage.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)
stage_settings = $(wildcard flow/$(1)/$(2)_settings.tcl)
level_sdc = $(FLOW_SDC_DIR)/$(1).func.sdc

# The sources of a stage: its script and settings, common.tcl, which every
# stage script sources, and the stamps left by a level's own files for it
stage_sources = $(sort $(call sources,$(call stage_script,$(1),$(2)) $(call stage_settings,$(1),$(2)) flow/common.tcl) \
  $(wildcard $(call sources,flow/$(1)/$(2).tcl flow/$(1)/$(2)_settings.tcl)))

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one rule, so a
# parallel make may run its synthesis twice at once into the same files (a
# CI run under make -j3 stopped on the memory dump's JSON that two Yosys runs
# had both written); its synthesis therefore runs with one job.
define level_rules
$(FLOW_BUILD_DIR)/$(1)/synth.v: $(call sources,flow/common.mk flow/$(1)/config.mk $(FLOW_DESIGN_DIR)/$(1).json \
  $(call level_files,$(1)) $(call level_sdc,$(1)) flow/count_cells.tcl flow/common.tcl)
	@mkdir -p $(FLOW_BUILD_DIR)/$(1)/reports $(FLOW_BUILD_DIR)/$(1)/logs
	$(TIME) -o $(FLOW_BUILD_DIR)/$(1)/logs/synth.time \
	  $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_BUILD_DIR)/$(1)/orfs) FLOW_VARIANT=synth NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" synth > $(FLOW_BUILD_DIR)/$(1)/logs/synth.log
	@cat $(FLOW_BUILD_DIR)/$(1)/logs/synth.time
	cp $(FLOW_BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/synth/1_2_yosys.v $$@
	cp $(FLOW_BUILD_DIR)/$(1)/orfs/reports/asap7/$(1)/synth/synth_stat.txt $(FLOW_BUILD_DIR)/$(1)/reports/synth_stat.txt
	LEVEL=$(1) $(OPENROAD) -log $(FLOW_BUILD_DIR)/$(1)/logs/synth_count.log flow/count_cells.tcl > /dev/null

$(FLOW_BUILD_DIR)/$(1)/floorplan.odb: $(FLOW_BUILD_DIR)/$(1)/synth.v.sha256 $(call stage_sources,$(1),floorplan) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),floorplan,$(call stage_script,$(1),floorplan))

$(FLOW_BUILD_DIR)/$(1)/pdn.odb: $(FLOW_BUILD_DIR)/$(1)/floorplan.odb.sha256 $(call stage_sources,$(1),pdn)
	$$(call run_stage,$(1),pdn,$(call stage_script,$(1),pdn))

$(FLOW_BUILD_DIR)/$(1)/scan.odb: $(FLOW_BUILD_DIR)/$(1)/pdn.odb.sha256 $(call stage_sources,$(1),scan)
	$$(call run_stage,$(1),scan,$(call stage_script,$(1),scan))

$(FLOW_BUILD_DIR)/$(1)/place.odb: $(FLOW_BUILD_DIR)/$(1)/scan.odb.sha256 $(call stage_sources,$(1),place) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),place,$(call stage_script,$(1),place))

$(FLOW_BUILD_DIR)/$(1)/cts.odb: $(FLOW_BUILD_DIR)/$(1)/place.odb.sha256 $(call stage_sources,$(1),cts) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),cts,$(call stage_script,$(1),cts))

$(FLOW_BUILD_DIR)/$(1)/chains.odb: $(FLOW_BUILD_DIR)/$(1)/cts.odb.sha256 $(call stage_sources,$(1),chains) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),chains,$(call stage_script,$(1),chains))

$(FLOW_BUILD_DIR)/$(1)/repair.odb: $(FLOW_BUILD_DIR)/$(1)/chains.odb.sha256 $(call stage_sources,$(1),repair) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),repair,$(call stage_script,$(1),repair))

$(FLOW_BUILD_DIR)/$(1)/grt.odb: $(FLOW_BUILD_DIR)/$(1)/repair.odb.sha256 $(call stage_sources,$(1),grt) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),grt,$(call stage_script,$(1),grt))

$(FLOW_BUILD_DIR)/$(1)/route.odb: $(FLOW_BUILD_DIR)/$(1)/grt.odb.sha256 $(call stage_sources,$(1),route)
	$$(call run_stage,$(1),route,$(call stage_script,$(1),route))

$(FLOW_BUILD_DIR)/$(1)/eco.odb: $(FLOW_BUILD_DIR)/$(1)/route.odb.sha256 $(call stage_sources,$(1),eco) $(call sources,$(call level_sdc,$(1)))
	$$(call run_stage,$(1),eco,$(call stage_script,$(1),eco))

$(FLOW_BUILD_DIR)/$(1)/final.odb: $(FLOW_BUILD_DIR)/$(1)/eco.odb.sha256 $(call stage_sources,$(1),final)
	$$(call run_stage,$(1),final,$(call stage_script,$(1),final))

# The final stage writes these after its database. The empty recipe lets
# make -n follow a change through them, which it does not for a rule without one.
$(FLOW_BUILD_DIR)/$(1)/final.def $(FLOW_BUILD_DIR)/$(1)/final.v $(FLOW_BUILD_DIR)/$(1)/final.spef: $(FLOW_BUILD_DIR)/$(1)/final.odb
	@:

$(FLOW_BUILD_DIR)/$(1)/final.gds: $(FLOW_BUILD_DIR)/$(1)/final.def.sha256 $(call sources,flow/gds.py)
	$(TIME) -o $(FLOW_BUILD_DIR)/$(1)/logs/gds.time $(PYTHON_EXE) flow/gds.py $(1) $(FLOW_BUILD_DIR) \
	  > $(FLOW_BUILD_DIR)/$(1)/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD_DIR)/$(1)/logs/gds.log; exit 1)
	@cat $(FLOW_BUILD_DIR)/$(1)/logs/gds.time

$(FLOW_BUILD_DIR)/$(1)/views_place/$(1)_slow.lib: $(FLOW_BUILD_DIR)/$(1)/place.odb.sha256 \
  $(call sources,flow/abstract.tcl flow/common.tcl $(call level_sdc,$(1)))
	$$(call run_stage,$(1),abstract_place,flow/abstract.tcl,ABSTRACT_CORNER=slow ABSTRACT_SOURCE=place)

# written after the model
$(FLOW_BUILD_DIR)/$(1)/views_place/$(1).lef: $(FLOW_BUILD_DIR)/$(1)/views_place/$(1)_slow.lib
	@:

# Views for the top, one corner a session. Each view replaces the last only
# where its content changed, so the top rebuilds only on a real change.
$(FLOW_BUILD_DIR)/$(1)/views.stamp: $(FLOW_BUILD_DIR)/$(1)/final.odb.sha256 $(FLOW_BUILD_DIR)/$(1)/final.spef.sha256 \
  $(call sources,flow/abstract.tcl flow/common.tcl $(call level_sdc,$(1)))
	$$(call run_stage,$(1),abstract_slow,flow/abstract.tcl,ABSTRACT_CORNER=slow)
	$$(call run_stage,$(1),abstract_fast,flow/abstract.tcl,ABSTRACT_CORNER=fast)
	$$(call run_stage,$(1),abstract_typical,flow/abstract.tcl,ABSTRACT_CORNER=typical)
	for view in $(1).lef $(1)_slow.lib $(1)_fast.lib $(1)_typical.lib $(1)_slow_latency.txt; do \
	  cmp -s $(FLOW_BUILD_DIR)/$(1)/views/$$$$view $(FLOW_BUILD_DIR)/$(1)/$$$$view || \
	    cp $(FLOW_BUILD_DIR)/$(1)/views/$$$$view $(FLOW_BUILD_DIR)/$(1)/$$$$view; \
	done
	touch $$@

# The top depends on hashes of the views, read again after every views run.
# A view is usually unchanged and keeps its old date, so the check runs under
# make -n as well. A view not yet written (a dry run in an empty build) is
# left to the stages that read it.
$(addprefix $(FLOW_BUILD_DIR)/$(1)/$(1),.lef.sha256 _slow.lib.sha256 _fast.lib.sha256 _typical.lib.sha256 _slow_latency.txt.sha256): \
  $(FLOW_BUILD_DIR)/$(1)/views.stamp
	+@[ ! -e $$(@:.sha256=) ] || $$(call update_hash,$$(@:.sha256=))

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) cts-$(1) chains-$(1) repair-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) abstract-$(1) check-$(1) clean-$(1)
synth-$(1): $(FLOW_BUILD_DIR)/$(1)/synth.v
floorplan-$(1): $(FLOW_BUILD_DIR)/$(1)/floorplan.odb
pdn-$(1): $(FLOW_BUILD_DIR)/$(1)/pdn.odb
scan-$(1): $(FLOW_BUILD_DIR)/$(1)/scan.odb
place-$(1): $(FLOW_BUILD_DIR)/$(1)/place.odb
cts-$(1): $(FLOW_BUILD_DIR)/$(1)/cts.odb
chains-$(1): $(FLOW_BUILD_DIR)/$(1)/chains.odb
repair-$(1): $(FLOW_BUILD_DIR)/$(1)/repair.odb
grt-$(1): $(FLOW_BUILD_DIR)/$(1)/grt.odb
route-$(1): $(FLOW_BUILD_DIR)/$(1)/route.odb
eco-$(1): $(FLOW_BUILD_DIR)/$(1)/eco.odb
final-$(1): $(FLOW_BUILD_DIR)/$(1)/final.odb $(FLOW_BUILD_DIR)/$(1)/final.gds
abstract-$(1): $(FLOW_BUILD_DIR)/$(1)/views.stamp

check-$(1): $(FLOW_BUILD_DIR)/$(1)/place.odb
	LEVEL=$(1) $(OPENROAD) -log $(FLOW_BUILD_DIR)/$(1)/logs/check_floorplan.log flow/check_floorplan.tcl

clean-$(1):
	rm -rf $(FLOW_BUILD_DIR)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top reads the partitions as hardened blocks
PARTITION_VIEWS = $(foreach block,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(block)/$(block).lef.sha256 \
  $(FLOW_BUILD_DIR)/$(block)/$(block)_slow.lib.sha256 $(FLOW_BUILD_DIR)/$(block)/$(block)_typical.lib.sha256 \
  $(FLOW_BUILD_DIR)/$(block)/$(block)_fast.lib.sha256 $(FLOW_BUILD_DIR)/$(block)/$(block)_slow_latency.txt.sha256)
# The top's netlist needs only the partitions' pins, which their placed views
# carry; its floorplan takes their outlines, and its tree and every stage
# after it their timing.
$(FLOW_BUILD_DIR)/dcmp_engine/synth.v: $(foreach block,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(block)/views_place/$(block)_slow.lib.sha256 \
  $(FLOW_BUILD_DIR)/$(block)/views_place/$(block).lef.sha256)
$(FLOW_BUILD_DIR)/dcmp_engine/floorplan.odb: $(foreach block,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(block)/$(block).lef.sha256)
$(foreach stage,cts chains repair grt route final,$(FLOW_BUILD_DIR)/dcmp_engine/$(stage).odb): $(PARTITION_VIEWS)
$(FLOW_BUILD_DIR)/dcmp_engine/final.gds: $(foreach block,$(PARTITIONS),$(FLOW_BUILD_DIR)/$(block)/final.gds.sha256 \
  $(FLOW_BUILD_DIR)/$(block)/$(block).lef.sha256)

# The project's own targets on the final layout of each level
define target_rules
.PHONY: targets-$(1)
targets-$(1): $(FLOW_BUILD_DIR)/$(1)/final.odb
	LEVEL=$(1) $(OPENROAD) -log $(FLOW_BUILD_DIR)/$(1)/logs/check_targets.log flow/check_targets.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call target_rules,$(level))))

# Every level is checked even when an earlier one misses
.PHONY: targets
targets:
	$(MAKE) --no-print-directory -k $(foreach level,$(LEVELS),targets-$(level))

# CI: the main partition through global placement. ci_checks.tcl reads the SDC
# once more, and every stage log is searched for objects that it names but
# that do not exist.
SDC_WARNINGS = ^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)
CI_LOGS = $(foreach stage,floorplan place ci_checks,$(FLOW_BUILD_DIR)/dcmp_lane/logs/$(stage).log)

.PHONY: ci-place
ci-place: $(FLOW_BUILD_DIR)/dcmp_lane/place.odb
	LEVEL=dcmp_lane $(OPENROAD) -log $(FLOW_BUILD_DIR)/dcmp_lane/logs/ci_checks.log flow/ci_checks.tcl
	@if grep -E '$(SDC_WARNINGS)' $(CI_LOGS); then \
	  echo "ci: the SDC names objects that do not exist"; exit 1; fi
	LEVEL=dcmp_lane $(OPENROAD) -log $(FLOW_BUILD_DIR)/dcmp_lane/logs/check_floorplan.log flow/check_floorplan.tcl

# Flat timing of the engine: the three netlists with each partition copy's own
# SPEF, the top's SDC of each mode, one corner a session
FLAT_INPUTS ?= $(FLOW_BUILD_DIR)
FLAT_STAGE ?= final
FLAT_REPORTS ?= $(FLOW_BUILD_DIR)/flat_timing
FLAT_THREADS ?= $(THREADS)
export FLAT_STAGE FLAT_THREADS

.PHONY: flat-timing flat-timing-bad-input
flat-timing:
	@FLAT_INPUTS=$(FLAT_INPUTS) FLAT_REPORTS=$(FLAT_REPORTS) flow/flat_timing.sh

# The same check must fail on two bad inputs: the decoder's SPEF cut down to
# its first net, and clk tightened to 700 ps in a copy of the functional SDC.
FLAT_BAD = $(FLAT_REPORTS)/bad_input
flat-timing-bad-input:
	rm -rf $(FLAT_BAD)
	for level in dcmp_engine dcmp_lane dcmp_decoder; do \
	  mkdir -p $(FLAT_BAD)/inputs/$$level; \
	  ln -s $(abspath $(FLAT_INPUTS))/$$level/$(FLAT_STAGE).v $(FLAT_BAD)/inputs/$$level/; \
	done
	ln -s $(abspath $(FLAT_INPUTS))/dcmp_engine/$(FLAT_STAGE).spef $(FLAT_BAD)/inputs/dcmp_engine/
	ln -s $(abspath $(FLAT_INPUTS))/dcmp_lane/$(FLAT_STAGE).spef $(FLAT_BAD)/inputs/dcmp_lane/
	sed '/^\*END/q' $(FLAT_INPUTS)/dcmp_decoder/$(FLAT_STAGE).spef > $(FLAT_BAD)/inputs/dcmp_decoder/$(FLAT_STAGE).spef
	-FLAT_INPUTS=$(FLAT_BAD)/inputs FLAT_REPORTS=$(FLAT_BAD)/no_decoder_spef FLAT_RUNS=func_slow \
	  flow/flat_timing.sh > $(FLAT_BAD)/no_decoder_spef.txt
	cat $(FLAT_BAD)/no_decoder_spef.txt
	grep -q 'unannotated [1-9][0-9]*: FAIL (.*annotation' $(FLAT_BAD)/no_decoder_spef.txt

	mkdir -p $(FLAT_BAD)/constraints
	sed 's/^set clk_period 1111$$/set clk_period 700/' $(FLOW_SDC_DIR)/dcmp_engine.func.sdc > $(FLAT_BAD)/constraints/dcmp_engine.func.sdc
	-FLAT_INPUTS=$(FLAT_INPUTS) FLOW_SDC_DIR=$(FLAT_BAD)/constraints FLAT_REPORTS=$(FLAT_BAD)/tight_clock FLAT_RUNS=func_slow \
	  flow/flat_timing.sh > $(FLAT_BAD)/tight_clock.txt
	cat $(FLAT_BAD)/tight_clock.txt
	grep -q 'FAIL (setup' $(FLAT_BAD)/tight_clock.txt
	@echo "flat-timing-bad-input: both bad inputs fail as they must"
