export DESIGN_NAME = dcmp_decoder
include $(dir $(DESIGN_CONFIG))../common.mk

export ADDITIONAL_LEFS = $(FAKERAM_256) $(FAKERAM_128)
export ADDITIONAL_LIBS = $(FAKERAM_256_LIB) $(FAKERAM_128_LIB)
