ROUTE_LEVELS := frx_context frx_gather frx_top
ROUTE_CORNERS := slow fast
ROUTE_THREADS ?= $(THREADS)
ROUTE_SCRIPTS := flow/scripts/open.tcl flow/scripts/route_reports.tcl
VIEW_CORNERS := slow fast typical
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# macros with no layout, left as empty cells in the stream
GDS_BLACK_BOXES := ram_1r1w_128x64

.PHONY: $(foreach level,$(ROUTE_LEVELS),cts-$(level) picture-$(level) route-$(level) eco-$(level) fix-$(level) final-$(level) gds-$(level) views-$(level))

vt_tags = $(patsubst %VT,%,$(call vt_list,$(1)))
cell_lefs = $(foreach tag,$(call vt_tags,$(1)),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
cell_gds = $(foreach tag,$(call vt_tags,$(1)),$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
block_gds = $(if $(filter frx_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))
route_inputs = $(ROUTE_SCRIPTS) $(call level_inputs,$(1))
# partitions whose last sign-off misses are mended on the routed database before the final stage
FIX_LEVELS := frx_context frx_gather
# the top is repaired and routed again by stages of its own, since the partitions' ECO stage did not end on it
# (top-eco-1)
ECO_TOP_LEVELS := frx_top
# partitions whose swap stage leaves misses get a repair with margins for the route's detours, and a last
# one on the routed result of that
CLOSE_LEVELS := frx_gather
final_source = $(if $(filter $(1),$(CLOSE_LEVELS)),5_7_last,$(if $(filter $(1),$(FIX_LEVELS)),5_5_swap,$(if $(filter $(1),$(ECO_TOP_LEVELS)),5_4_eco_route,5_3_eco)))

define route_rules
$(BUILD)/$(1)/4_cts.inputs: FORCE $(BUILD)/$(1)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_tree.tcl flow/scripts/clock_builder.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.inputs
	$(call openroad_stage,$(1),cts,CORNERS="$(ROUTE_CORNERS)")

$(BUILD)/$(1)/5_1_grt.inputs: FORCE $(BUILD)/$(1)/4_cts.odb flow/scripts/global_route.tcl $(wildcard flow/$(1)/global_route.tcl) \
		$(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.inputs
	$(call openroad_stage,$(1),global_route,CORNERS="$(ROUTE_CORNERS)")

$(BUILD)/$(1)/5_2_route.inputs: FORCE $(BUILD)/$(1)/5_1_grt.odb flow/scripts/detail_route.tcl $(call route_inputs,$(1))
	$$(checksum)
# the later stages' lists of cells and nets to release name those of the layout routed before
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.inputs
	rm -f $(BUILD)/$(1)/reports/5_*_drc_no_access.txt $(BUILD)/$(1)/reports/5_*_drc_broken_nets.txt
	$(call openroad_stage,$(1),detail_route,CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS))

# last violations: port buffers, setup and hold repair on extracted wires, and the router's markers
$(BUILD)/$(1)/5_3_eco.inputs: FORCE $(BUILD)/$(1)/5_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_route.tcl $(call route_inputs,$(1))
	$$(checksum)
# a stage that stops on a pin without access lists its cell, and runs again with the nets of every listed
# cell released, up to three times more: gather-route-7's route stopped on a second cell once the first was
# released
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.inputs
	rm -f $$@
	-$(call openroad_stage,$(1),eco,CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS))
	for attempt in again again_2 again_3; do \
		test -s $$@ && break; \
		{ test -s $(BUILD)/$(1)/reports/5_3_eco_drc_no_access.txt || test -s $(BUILD)/$(1)/reports/5_3_eco_drc_broken_nets.txt; } || exit 1; \
		( $(call openroad_stage,$(1),eco,CORNERS="$(ROUTE_CORNERS)" THREADS=$(ROUTE_THREADS),_$$$$attempt) ) || true; \
	done; test -s $$@

# clock-pin slew at the typical corner, setup misses behind surplus hold buffers, and the router's markers
# at macro pins
$(BUILD)/$(1)/5_4_fix.inputs: FORCE $(BUILD)/$(1)/5_3_eco.odb flow/scripts/eco_fix.tcl flow/scripts/eco_route.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_4_fix.odb: $(BUILD)/$(1)/5_4_fix.inputs
	rm -f $$@
	-$(call openroad_stage,$(1),eco_fix,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS))
	test -s $$@ || { { test -s $(BUILD)/$(1)/reports/5_4_fix_drc_no_access.txt || test -s $(BUILD)/$(1)/reports/5_4_fix_drc_broken_nets.txt; } && \
		$(call openroad_stage,$(1),eco_fix,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS),_again); }

# hold misses left by the fix stage, by threshold-voltage swaps that keep every wire
$(BUILD)/$(1)/5_5_swap.inputs: FORCE $(BUILD)/$(1)/5_4_fix.odb flow/scripts/eco_swap.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_5_swap.odb: $(BUILD)/$(1)/5_5_swap.inputs
	$(call openroad_stage,$(1),eco_swap,CORNERS="$(ROUTE_CORNERS) typical")

# setup and hold misses after the swap stage, repaired with margins and routed again; retried on DRT-1231 as
# the ECO stage is
$(BUILD)/$(1)/5_6_close.inputs: FORCE $(BUILD)/$(1)/5_5_swap.odb flow/scripts/eco_close.tcl flow/scripts/spef_drop.py flow/scripts/eco_route.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_6_close.odb: $(BUILD)/$(1)/5_6_close.inputs
	rm -f $$@
	-$(call openroad_stage,$(1),eco_close,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS))
	for attempt in again again_2 again_3; do \
		test -s $$@ && break; \
		{ test -s $(BUILD)/$(1)/reports/5_6_close_drc_no_access.txt || test -s $(BUILD)/$(1)/reports/5_6_close_drc_broken_nets.txt; } || exit 1; \
		( $(call openroad_stage,$(1),eco_close,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS),_$$$$attempt) ) || true; \
	done; test -s $$@

# the few misses that the close stage's route leaves, repaired with margins on its routed database
$(BUILD)/$(1)/5_7_last.inputs: FORCE $(BUILD)/$(1)/5_6_close.odb flow/scripts/eco_last.tcl flow/scripts/spef_drop.py flow/scripts/eco_route.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_7_last.odb: $(BUILD)/$(1)/5_7_last.inputs
	rm -f $$@
	-$(call openroad_stage,$(1),eco_last,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS))
	for attempt in again again_2 again_3; do \
		test -s $$@ && break; \
		{ test -s $(BUILD)/$(1)/reports/5_7_last_drc_no_access.txt || test -s $(BUILD)/$(1)/reports/5_7_last_drc_broken_nets.txt; } || exit 1; \
		( $(call openroad_stage,$(1),eco_last,CORNERS="$(ROUTE_CORNERS) typical" THREADS=$(ROUTE_THREADS),_$$$$attempt) ) || true; \
	done; test -s $$@

$(BUILD)/$(1)/6_final.inputs: FORCE $(BUILD)/$(1)/$(call final_source,$(1)).odb flow/scripts/final.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/6_final.inputs
	$(call openroad_stage,$(1),final,CORNERS="$(ROUTE_CORNERS)" FINAL_SOURCE=$(call final_source,$(1)))

# the technology file's lef paths count from the def's folder, or the stream loses its vias
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(call cell_gds,$(1)) $(call block_gds,$(1))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/$(1)/final.lyt --reference-dir $(BUILD)/$(1) \
		--lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(1)) $(call macro_lefs,$(1))
	GDS_ALLOW_EMPTY="$(GDS_BLACK_BOXES)" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
		-rd in_def=$(BUILD)/$(1)/final.def -rd in_files="$(call cell_gds,$(1)) $(call block_gds,$(1))" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(BUILD)/$(1)/final.lyt -rd out_file=$$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

# picture of the routed level, for its run record
$(BUILD)/$(1)/reports/routed.png: $(BUILD)/$(1)/final.odb flow/scripts/route_picture.tcl flow/scripts/picture.tcl
	$(call openroad_stage,$(1),route_picture,CORNERS=slow)

cts-$(1): $(BUILD)/$(1)/4_cts.odb
picture-$(1): $(BUILD)/$(1)/reports/routed.png
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
fix-$(1): $(BUILD)/$(1)/5_5_swap.odb
final-$(1): $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds
gds-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# repair of the top on its extracted wires at every corner, then the route of the repaired design
define eco_top_rules
# the clock trim reads each partition's latency from the report of its final stage
$(BUILD)/$(1)/5_3_eco_top.inputs: FORCE $(BUILD)/$(1)/5_2_route.odb flow/scripts/eco_top.tcl flow/scripts/clock_trim.tcl \
	$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.odb) $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_3_eco_top.odb: $(BUILD)/$(1)/5_3_eco_top.inputs
	$(call openroad_stage,$(1),eco_top,CORNERS="$(ROUTE_CORNERS) typical")

$(BUILD)/$(1)/5_4_eco_route.inputs: FORCE $(BUILD)/$(1)/5_3_eco_top.odb flow/scripts/eco_top_route.tcl flow/scripts/eco_route.tcl $(call route_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/5_4_eco_route.odb: $(BUILD)/$(1)/5_4_eco_route.inputs
	rm -f $$@
	-$(call openroad_stage,$(1),eco_top_route,CORNERS="$(ROUTE_CORNERS) typical" ROUTE_THREADS=$(ROUTE_THREADS))
	test -s $$@ || { { test -s $(BUILD)/$(1)/reports/5_4_eco_route_drc_no_access.txt || test -s $(BUILD)/$(1)/reports/5_4_eco_route_drc_broken_nets.txt; } && \
		$(call openroad_stage,$(1),eco_top_route,CORNERS="$(ROUTE_CORNERS) typical" ROUTE_THREADS=$(ROUTE_THREADS),_again); }

eco-top-$(1): $(BUILD)/$(1)/5_4_eco_route.odb
endef

.PHONY: $(foreach level,$(ECO_TOP_LEVELS),eco-top-$(level))
$(foreach level,$(ECO_TOP_LEVELS),$(eval $(call eco_top_rules,$(level))))

# routed partition views for the top, one openroad session a corner. The driving cell is taken out of the
# constraints because write_timing_model would count it into every arc.
view_env = ABSTRACT_DB=$(BUILD)/$(1)/final.odb ABSTRACT_SPEF=$(BUILD)/$(1)/final.spef VIEW_DIR=$(BUILD)/$(1)/views

define routed_view_rules
$(BUILD)/$(1)/views/$(1).sdc: $(SDC_DIR)/$(1)_func.sdc
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/views.inputs: FORCE $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/views/$(1).sdc \
		flow/scripts/abstract.tcl $(call level_inputs,$(1))
	$$(checksum)
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.inputs
	$(call openroad_stage,$(1),abstract,$(call view_env,$(1)) CORNER=slow VIEW=lef,_routed_lef)

views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
endef

define routed_view_lib
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/views.inputs
	$(call openroad_stage,$(1),abstract,$(call view_env,$(1)) SDC=$(BUILD)/$(1)/views/$(1).sdc CORNER=$(2) VIEW=lib,_routed_$(2))
endef

$(foreach level,$(PARTITIONS),$(eval $(call routed_view_rules,$(level))))
$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call routed_view_lib,$(level),$(corner)))))
