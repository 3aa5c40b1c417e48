include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# sources of the eco revision, copied and patched in the build folder; every other setting is the base's
ECO_SRC := $(FRX_ROOT)/build/eco/src
export VERILOG_FILES = $(ECO_SRC)/rtl/common/frx_pkg.sv \
	$(filter-out %/frx_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
	$(sort $(wildcard $(ECO_SRC)/rtl/context/*.sv))
