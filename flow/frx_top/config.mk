FRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = frx_top
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(FRX_ROOT)/rtl/common/frx_pkg.sv \
	$(filter-out %/frx_pkg.sv,$(sort $(wildcard $(FRX_ROOT)/rtl/common/*.sv))) \
	$(FRX_ROOT)/rtl/top/frx_top_pkg.sv \
	$(filter-out %/frx_top_pkg.sv,$(sort $(wildcard $(FRX_ROOT)/rtl/top/*.sv)))
export SDC_FILE = $(FRX_ROOT)/constraints/frx_top_func.sdc

# memories and the hardened partitions, taken at the slow corner; placed views, or floorplan ones for a
# partition named in FLOORPLAN_VIEWS
frx_view_dir = $(FRX_ROOT)/build/$(1)$(if $(filter $(1),$(FLOORPLAN_VIEWS)),/floorplan_views)
export ADDITIONAL_LEFS = $(FRX_ROOT)/build/views/ram_1r1w_128x64.lef \
	$(call frx_view_dir,frx_context)/frx_context.lef \
	$(call frx_view_dir,frx_gather)/frx_gather.lef
export ADDITIONAL_LIBS = $(FRX_ROOT)/build/views/ram_1r1w_128x64.lib \
	$(call frx_view_dir,frx_context)/frx_context_slow.lib \
	$(call frx_view_dir,frx_gather)/frx_gather_slow.lib
export SYNTH_BLACKBOXES = frx_context frx_gather

# synthesis
# lvt is named first, so flops and clock buffers are lvt. slvt is left out because abc spread it over
# 30% of the cells for no gain in slack, and the 28% cap on slvt belongs to timing repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
# constants and unread registers across the kept module boundaries go too: 104 flops of lane 7's queue,
# which can never lead a pair, are always zero
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
