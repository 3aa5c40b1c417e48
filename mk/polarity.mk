# flop output polarity on a synthesized netlist, and its proof against the netlist it came from
POLARITY_LEVEL ?= frx_top
POLARITY_IN ?= $(BUILD)/$(POLARITY_LEVEL)/results/asap7/$(POLARITY_LEVEL)/base/1_2_yosys.v
POLARITY_OUT ?= $(BUILD)/$(POLARITY_LEVEL)/polarity.v
POLARITY_LIST ?= $(basename $(POLARITY_OUT)).complemented
POLARITY_DIR ?= $(BUILD)/$(POLARITY_LEVEL)/polarity

# the four-state bench deposits the divider's phase by name, so that register keeps its polarity
POLARITY_KEEP ?= $(if $(filter frx_top,$(POLARITY_LEVEL)),u_reset.u_divider.phase*)

# the views that synthesis read
POLARITY_MACRO_LEFS = $(RAM_VIEW_LEF) $(if $(filter frx_top,$(POLARITY_LEVEL)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef))
POLARITY_MACRO_LIBS = $(RAM_VIEW_LIB) $(if $(filter frx_top,$(POLARITY_LEVEL)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_%CORNER%.lib))
polarity_environment = LEVEL=$(POLARITY_LEVEL) FLOW_DIR=flow THREADS=$(THREADS) VT_LIST="$(call vt_config,$(POLARITY_LEVEL))" \
	MACRO_LEFS="$(POLARITY_MACRO_LEFS)" MACRO_LIBS="$(POLARITY_MACRO_LIBS)"

define polarity_check
	$(polarity_environment) CHECK_DIR=$(POLARITY_DIR)/$(1) GOLD=$(POLARITY_IN) GATE=$(2) COMPLEMENTED=$(POLARITY_LIST) \
		yosys -c scripts/flop_polarity_check.tcl > $(POLARITY_DIR)/$(1).log 2>&1
endef

.PHONY: polarity polarity-check polarity-check-bad

polarity:
	mkdir -p $(POLARITY_DIR) $(dir $(POLARITY_OUT))
	$(polarity_environment) LEVEL_DIR=$(POLARITY_DIR) NETLIST=$(POLARITY_IN) NETLIST_OUT=$(POLARITY_OUT) \
		COMPLEMENTED_OUT=$(POLARITY_LIST) DONT_USE="$(SYNTH_DONT_USE)" POLARITY_KEEP="$(POLARITY_KEEP)" \
		openroad -no_init -no_splash -exit scripts/flop_polarity.tcl > $(POLARITY_DIR)/polarity.log 2>&1 \
		|| { tail -20 $(POLARITY_DIR)/polarity.log; exit 1; }
	grep "^flop polarity: \(before\|after\) [0-9]" $(POLARITY_DIR)/polarity.log

polarity-check:
	mkdir -p $(POLARITY_DIR)
	$(call polarity_check,check,$(POLARITY_OUT)) \
		|| { grep -E "ERROR|[[:space:]]0[[:space:]]+0[[:space:]]+0$$" $(POLARITY_DIR)/check.log | head -20; exit 1; }
	grep "^flop polarity check:" $(POLARITY_DIR)/check.log

# an inverter goes in front of the D pin of one complemented flop, and the check must name that flop
polarity-check-bad:
	mkdir -p $(POLARITY_DIR)
	$(polarity_environment) LEVEL_DIR=$(POLARITY_DIR) NETLIST=$(POLARITY_OUT) COMPLEMENTED=$(POLARITY_LIST) \
		DAMAGED=$(POLARITY_DIR)/damaged.v openroad -no_init -no_splash -exit tests/cases/flop_polarity_damage.tcl \
		> $(POLARITY_DIR)/damage.log 2>&1 || { tail -20 $(POLARITY_DIR)/damage.log; exit 1; }
	! $(call polarity_check,check_bad,$(POLARITY_DIR)/damaged.v)
	damaged=$$(sed -n 's/^damage: inverted the D input of //p' $(POLARITY_DIR)/damage.log); \
		test -n "$$damaged" && grep -F "cmp_$$damaged.D " $(POLARITY_DIR)/check_bad.log | grep -Eq "[[:space:]]0[[:space:]]+0[[:space:]]+0$$"
	echo "polarity check: damaged netlist rejected"
