PLACE_LEVELS := frx_context frx_gather frx_top
PARTITIONS := frx_context frx_gather
RAM_VIEW_LEF := build/views/ram_1r1w_128x64.lef
RAM_VIEW_LIB := build/views/ram_1r1w_128x64.lib
SDC_DIR ?= constraints
PLACE_SCRIPTS := flow/scripts/open.tcl

.PHONY: FORCE $(foreach level,$(PLACE_LEVELS),floorplan-$(level) place-$(level) abstract-$(level)) \
	check-floorplan check-floorplan-bad

# a stage reruns when the checksum of its inputs changes, whatever the file dates say. The scratch file is
# named by the shell's process, so that two makes checking the same stage do not race.
define checksum
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

define openroad_stage
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow THREADS=$(THREADS) \
		VT_LIST="$(call vt_list,$(1))" MACRO_LEFS="$(call macro_lefs,$(1))" MACRO_LIBS="$(call macro_libs,$(1))" \
		NETLIST=$(BUILD)/$(1)/synth.v SDC=$(SDC_DIR)/$(1)_func.sdc $(3) \
		openroad -no_init -no_splash -exit flow/scripts/$(2).tcl > $(BUILD)/$(1)/$(2)$(4).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/$(2)$(4).log; exit 1; }
endef

# threshold voltages as configured for synthesis, then any other flavour that the netlist uses
vt_config = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)
vt_netlist = $(patsubst _ASAP7_75t_%,%VT,$(shell grep -ohE '_ASAP7_75t_(SL|L|R)\b' $(BUILD)/$(1)/synth.v 2>/dev/null | sort -u))
vt_list = $(vt_config) $(filter-out $(vt_config),$(vt_netlist))
# the top is built on the routed partitions' views; PARTITION_VIEWS=placed starts it from the placed ones
PARTITION_VIEWS ?= routed
view_dir = $(BUILD)/$(1)$(if $(filter routed,$(PARTITION_VIEWS)),/views)
macro_lefs = $(RAM_VIEW_LEF) $(if $(filter frx_top,$(1)),$(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p).lef))
macro_libs = $(RAM_VIEW_LIB) $(if $(filter frx_top,$(1)),$(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p)_%CORNER%.lib))
level_inputs = flow/$(1)/floorplan.tcl flow/$(1)/config.mk $(PLACE_SCRIPTS) $(RAM_VIEW_LEF) $(RAM_VIEW_LIB) \
	$(wildcard $(SDC_DIR)/$(1)_func.sdc)

define level_rules
# synthesis decides by content whether it runs again; the stages below follow the netlist's checksum
$(BUILD)/$(1)/synth.v: FORCE
	$(MAKE) synth-$(1)

$(BUILD)/$(1)/2_1_floorplan.inputs: FORCE $(BUILD)/$(1)/synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl $(call level_inputs,$(1)) \
		$(if $(filter frx_top,$(1)),$(foreach p,$(PARTITIONS),$(call view_dir,$(p))/$(p).lef $(call view_dir,$(p))/$(p)_slow.lib))
	$$(checksum)
$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/2_1_floorplan.inputs
	$(call openroad_stage,$(1),floorplan)

$(BUILD)/$(1)/2_2_macros.inputs: FORCE $(BUILD)/$(1)/2_1_floorplan.odb flow/scripts/macros.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/2_2_macros.odb: $(BUILD)/$(1)/2_2_macros.inputs
	$(call openroad_stage,$(1),macros)

$(BUILD)/$(1)/2_3_pins.inputs: FORCE $(BUILD)/$(1)/2_2_macros.odb flow/scripts/pins.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/2_3_pins.odb: $(BUILD)/$(1)/2_3_pins.inputs
	$(call openroad_stage,$(1),pins)

$(BUILD)/$(1)/2_4_pdn.inputs: FORCE $(BUILD)/$(1)/2_3_pins.odb flow/scripts/pdn.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/2_4_pdn.odb: $(BUILD)/$(1)/2_4_pdn.inputs
	$(call openroad_stage,$(1),pdn)

$(BUILD)/$(1)/3_1_global_place.inputs: FORCE $(BUILD)/$(1)/2_4_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/3_1_global_place.odb: $(BUILD)/$(1)/3_1_global_place.inputs
	$(call openroad_stage,$(1),global_place)

$(BUILD)/$(1)/3_place.inputs: FORCE $(BUILD)/$(1)/3_1_global_place.odb flow/scripts/detail_place.tcl \
		flow/scripts/place_reports.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.inputs
	$(call openroad_stage,$(1),detail_place)

floorplan-$(1): $(BUILD)/$(1)/2_4_pdn.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
endef

$(foreach level,$(PLACE_LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top: one openroad session a corner
define abstract_rules
$(BUILD)/$(1)/abstract.inputs: FORCE $(BUILD)/$(1)/3_place.odb flow/scripts/abstract.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.inputs
	$(call openroad_stage,$(1),abstract,CORNER=slow VIEW=lef,_lef)
$(BUILD)/$(1)/$(1)_slow.lib: $(BUILD)/$(1)/abstract.inputs
	$(call openroad_stage,$(1),abstract,CORNER=slow VIEW=lib,_slow)
$(BUILD)/$(1)/$(1)_fast.lib: $(BUILD)/$(1)/abstract.inputs
	$(call openroad_stage,$(1),abstract,CORNER=fast VIEW=lib,_fast)
$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/abstract.inputs
	$(call openroad_stage,$(1),abstract,CORNER=typical VIEW=lib,_typical)

abstract-$(1): $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib \
	$(BUILD)/$(1)/$(1)_typical.lib
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))

# views from the floorplan, for a partition that CI does not place: the top is synthesized and checked
# against its pins and arcs. Its chains are not stitched yet, so its scan ports have no arcs.
floorplan_view_env = ABSTRACT_DB=$(BUILD)/$(1)/2_4_pdn.odb VIEW_DIR=$(BUILD)/$(1)/floorplan_views

define floorplan_view_rules
$(BUILD)/$(1)/floorplan_views/abstract.inputs: FORCE $(BUILD)/$(1)/2_4_pdn.odb flow/scripts/abstract.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/floorplan_views/$(1).lef: $(BUILD)/$(1)/floorplan_views/abstract.inputs
	$(call openroad_stage,$(1),abstract,$(call floorplan_view_env,$(1)) CORNER=slow VIEW=lef,_floorplan_lef)
$(BUILD)/$(1)/floorplan_views/$(1)_slow.lib: $(BUILD)/$(1)/floorplan_views/abstract.inputs
	$(call openroad_stage,$(1),abstract,$(call floorplan_view_env,$(1)) CORNER=slow VIEW=lib,_floorplan_slow)
$(BUILD)/$(1)/floorplan_views/$(1)_fast.lib: $(BUILD)/$(1)/floorplan_views/abstract.inputs
	$(call openroad_stage,$(1),abstract,$(call floorplan_view_env,$(1)) CORNER=fast VIEW=lib,_floorplan_fast)
$(BUILD)/$(1)/floorplan_views/$(1)_typical.lib: $(BUILD)/$(1)/floorplan_views/abstract.inputs
	$(call openroad_stage,$(1),abstract,$(call floorplan_view_env,$(1)) CORNER=typical VIEW=lib,_floorplan_typical)

floorplan-views-$(1): $(BUILD)/$(1)/floorplan_views/$(1).lef $(BUILD)/$(1)/floorplan_views/$(1)_slow.lib \
	$(BUILD)/$(1)/floorplan_views/$(1)_fast.lib $(BUILD)/$(1)/floorplan_views/$(1)_typical.lib
endef

.PHONY: $(foreach level,$(PARTITIONS),floorplan-views-$(level))
$(foreach level,$(PARTITIONS),$(eval $(call floorplan_view_rules,$(level))))

# placed levels held to the floorplan and scan targets
FLOORPLAN_LEVELS ?= $(PLACE_LEVELS)
check-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/3_place.odb)
	for level in $(FLOORPLAN_LEVELS); do \
		LEVEL=$$level LEVEL_DIR=$(BUILD)/$$level FLOW_DIR=flow DB=$(BUILD)/$$level/3_place.odb \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || exit 1; \
	done

# the check must reject a damaged context partition, naming every planted fault
check-floorplan-bad: $(BUILD)/frx_context/3_place.odb
	mkdir -p $(BUILD)/check_floorplan_bad
	DB=$< DAMAGED=$(BUILD)/check_floorplan_bad/damaged.odb \
		openroad -no_init -no_splash -exit tests/cases/floorplan_damage.tcl > $(BUILD)/check_floorplan_bad/damage.log 2>&1
	! LEVEL=frx_context DB=$(BUILD)/check_floorplan_bad/damaged.odb SETTINGS=tests/cases/floorplan_bad_settings.tcl \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad/check.log 2>&1
	for name in $$(cat tests/cases/floorplan_damage.expected); do \
		grep -q "^FAIL $$name:" $(BUILD)/check_floorplan_bad/check.log || { echo "not caught: $$name"; exit 1; }; \
	done
	@echo "damaged floorplan rejected: $$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad/check.log) failures"
