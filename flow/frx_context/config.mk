FRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = frx_context
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FRX_ROOT)/rtl/common/frx_pkg.sv \
	$(filter-out %/frx_pkg.sv,$(sort $(wildcard $(FRX_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(FRX_ROOT)/rtl/context/*.sv))
export SDC_FILE = $(FRX_ROOT)/constraints/frx_context_func.sdc

# memories
export ADDITIONAL_LEFS = $(FRX_ROOT)/build/views/ram_1r1w_128x64.lef
export ADDITIONAL_LIBS = $(FRX_ROOT)/build/views/ram_1r1w_128x64.lib

# synthesis
# lvt is named first, so flops and clock buffers are lvt. slvt is left out because abc spread it over
# 30% of the cells for no gain in slack, and the 28% cap on slvt belongs to timing repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
