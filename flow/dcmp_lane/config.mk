export DESIGN_NAME = dcmp_lane
include $(dir $(DESIGN_CONFIG))../common.mk

export ADDITIONAL_LEFS = $(FAKERAM_256)
export ADDITIONAL_LIBS = $(FAKERAM_256_LIB)
