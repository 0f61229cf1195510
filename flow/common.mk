# ORFS settings common to every level; our own stages start from the netlist
export PLATFORM = asap7
export FLOW_DESIGN_DIR ?= designs
export FLOW_SDC_DIR ?= constraints
export VERILOG_FILES := $(abspath $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(FLOW_DESIGN_DIR)/$(DESIGN_NAME).json))
export SDC_FILE = $(abspath $(FLOW_SDC_DIR)/$(DESIGN_NAME).func.sdc)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1

# SRAM macros
FAKERAM_256 = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
FAKERAM_256_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FAKERAM_128 = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
FAKERAM_128_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
