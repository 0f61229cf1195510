export DESIGN_NAME = dcmp_decoder
include $(dir $(DESIGN_CONFIG))../common.mk

export ADDITIONAL_LEFS = $(FAKERAM_256) $(FAKERAM_128)
export ADDITIONAL_LIBS = $(FAKERAM_256_LIB) $(FAKERAM_128_LIB)

# ORFS hands SYNTH_ARGS only to its flat synthesis, so the decoder is
# synthesized flat, with its state encodings and its table read registers
# kept: the RTL comparison cannot pair one-hot recoded states, or address
# registers that Yosys merges into the read ports of inferred tables.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc -nofsm -nordff
