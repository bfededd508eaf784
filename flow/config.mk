export DESIGN_NAME = pawpaw_cpe
export DESIGN_NICKNAME = pawpaw_cpe
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
# Slow corner, LVT first so flops and clock buffers are LVT, SLVT for repair.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# An empty adder map keeps the slow full- and half-adder cells out of the carry chains.
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0
# ABC maps once, in the flow's own timing-driven pass.
export SYNTH_ARGS = -noabc
