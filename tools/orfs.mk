export DESIGN_NAME = napier_tsq
export DESIGN_NICKNAME = napier_tsq
export PLATFORM = asap7

export SDC_FILE = $(PROJECT_ROOT)/constraints/napier_tsq_func.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/napier_tsq/synth/napier_tsq.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# LVT gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fakeram.*

# repair at both corners, macros' typical views in each
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

-include $(PROJECT_ROOT)/flow/flow.mk
