export DESIGN_NAME = dcmp_engine
include $(dir $(DESIGN_CONFIG))../common.mk

# Synthesis reads the partitions as black boxes, from the abstracts and
# slow-corner timing models that their placement runs wrote.
FLOW_BUILD_DIR ?= build
PARTITIONS = dcmp_decoder dcmp_lane
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(abspath $(FLOW_BUILD_DIR))/$(block)/views_place/$(block).lef)
export ADDITIONAL_LIBS = $(foreach block,$(PARTITIONS),$(abspath $(FLOW_BUILD_DIR))/$(block)/views_place/$(block)_slow.lib)

# The partitions come from their timing models, so their own top modules are
# left out of the sources, or the parser elaborates them all the same.
export VERILOG_FILES := $(filter-out %/dcmp_lane.sv %/dcmp_decoder.sv,$(VERILOG_FILES))
