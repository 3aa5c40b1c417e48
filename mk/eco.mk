# functional eco of the context partition, made on its routed base database
# this file is read before the stage files whose variables it names, so its prerequisites are expanded
# a second time, once every file is read
.SECONDEXPANSION:
ECO_LEVEL := frx_context
ECO_DIR := $(BUILD)/frx_context_eco
ECO_SRC := $(BUILD)/eco/src
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
# the routed base revision; another folder can be named to start from a copy of it
ECO_BASE ?= $(BUILD)/$(ECO_LEVEL)
ECO_SOURCES := $(shell find rtl tb tests macros -type f | LC_ALL=C sort)
ECO_CONFIG := flow/$(ECO_LEVEL)/config_eco.mk

.PHONY: eco-src synth-frx_context_eco

# sources with both patches applied to a copy; a patch that does not apply exactly stops the build
$(ECO_SRC).inputs: FORCE $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(ECO_SOURCES)
	$(checksum)
$(ECO_SRC)/patched: $(ECO_SRC).inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests macros $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_RTL_PATCH))
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_TB_PATCH))
	touch $@

eco-src: $(ECO_SRC)/patched

# synthesis of the patched partition with the base's settings
$(ECO_DIR)/synth.inputs: FORCE $(ECO_SRC)/patched $(ECO_SRC).inputs $(ECO_CONFIG) flow/$(ECO_LEVEL)/config.mk \
	constraints/$(ECO_LEVEL)_func.sdc $$(RAM_VIEW_FILES)
	$(checksum)
$(ECO_DIR)/results/asap7/$(ECO_LEVEL)/base/1_2_yosys.v: $(ECO_DIR)/synth.inputs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_DIR) clean_synth
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(ECO_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_DIR) \
		NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

synth-frx_context_eco: $(ECO_DIR)/results/asap7/$(ECO_LEVEL)/base/1_2_yosys.v
	cp $< $(ECO_DIR)/synth.v
	cp $(ECO_DIR)/results/asap7/$(ECO_LEVEL)/base/1_synth.odb $(ECO_DIR)/synth.odb

$(ECO_DIR)/synth.v: FORCE
	$(MAKE) synth-frx_context_eco

# one openroad session on the eco revision: script, extra variables, log suffix
define eco_stage
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen LEVEL=$(ECO_LEVEL) LEVEL_DIR=$(ECO_DIR) BASE_DIR=$(ECO_BASE) FLOW_DIR=flow \
		THREADS=$(THREADS) VT_LIST="$(call vt_config,$(ECO_LEVEL))" MACRO_LEFS="$(call macro_lefs,$(ECO_LEVEL))" \
		MACRO_LIBS="$(call macro_libs,$(ECO_LEVEL))" NETLIST=$(ECO_DIR)/synth.v SDC=$(SDC_DIR)/$(ECO_LEVEL)_func.sdc $(2) \
		openroad -no_init -no_splash -exit flow/scripts/$(1).tcl > $(ECO_DIR)/$(1)$(3).log 2>&1 \
		|| { tail -20 $(ECO_DIR)/$(1)$(3).log; exit 1; }
endef

.PHONY: eco-frx_context final-frx_context_eco gds-frx_context_eco views-frx_context_eco eco scan-shift-eco

# the patch: new gates on the base's nets at the points of eco/points.py, proved against the new netlist.
# the generator reads the slow libraries of the base's flavours, unpacked beside it.
ECO_PATCH := $(ECO_DIR)/patch
ECO_PATCH_SCRIPTS := flow/scripts/eco_patch.py flow/scripts/eco_netlist.py flow/scripts/eco_signals.py eco/points.py
ECO_PATCH_LIBS = $(foreach vt,$(call vt_config,$(ECO_LEVEL)),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

$(ECO_PATCH).inputs: FORCE $(ECO_BASE)/final.v $(ECO_BASE)/synth.v $(ECO_DIR)/synth.v $(ECO_PATCH_SCRIPTS) $(RAM_VIEW_FILES)
	$(checksum)
$(ECO_PATCH)/eco_edits.tcl: $(ECO_PATCH).inputs
	rm -rf $(ECO_PATCH)
	mkdir -p $(ECO_PATCH)/lib
	for lib in $(ECO_PATCH_LIBS); do case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac \
		> $(ECO_PATCH)/lib/$$(basename $$lib .gz); done
	python3 flow/scripts/eco_patch.py --base $(ECO_BASE)/final.v --base-synth $(ECO_BASE)/synth.v \
		--new $(ECO_DIR)/synth.v --points eco/points.py --out $(ECO_PATCH) \
		--liberty $(ECO_PATCH)/lib/*.lib $(BUILD)/views/ram_1r1w_128x64.lib > $(ECO_PATCH)/generator.log 2>&1 \
		|| { tail -20 $(ECO_PATCH)/generator.log; exit 1; }

# the edits on the routed base database, placed beside their fan-in with every other cell held,
# repaired on the touched cells and routed incrementally
$(ECO_DIR)/6_1_patch.inputs: FORCE $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/scan_chains.txt \
	$(ECO_PATCH)/eco_edits.tcl flow/scripts/eco_patch.tcl $$(call route_inputs,$(ECO_LEVEL))
	$(checksum)
$(ECO_DIR)/6_1_patch.odb $(ECO_DIR)/scan_chains.txt &: $(ECO_DIR)/6_1_patch.inputs
	$(call eco_stage,eco_patch,CORNERS="$(ROUTE_CORNERS)" ECO_EDITS=$(ECO_PATCH)/eco_edits.tcl)

$(ECO_DIR)/6_final.inputs: FORCE $(ECO_DIR)/6_1_patch.odb flow/scripts/final.tcl $$(call route_inputs,$(ECO_LEVEL))
	$(checksum)
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/6_final.inputs
	$(call eco_stage,final,CORNERS="$(ROUTE_CORNERS)" FINAL_SOURCE=6_1_patch)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $$(call cell_gds,$(ECO_LEVEL))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(ECO_DIR)/final.lyt --reference-dir $(ECO_DIR) \
		--lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(ECO_LEVEL)) $(call macro_lefs,$(ECO_LEVEL))
	GDS_ALLOW_EMPTY="$(GDS_BLACK_BOXES)" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(ECO_LEVEL) \
		-rd in_def=$(ECO_DIR)/final.def -rd in_files="$(call cell_gds,$(ECO_LEVEL))" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(ECO_DIR)/final.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# partition views of the eco revision for the top, one session a corner as for the base
$(ECO_DIR)/views/$(ECO_LEVEL).sdc: $$(SDC_DIR)/$(ECO_LEVEL)_func.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

eco_view_env = ABSTRACT_DB=$(ECO_DIR)/final.odb ABSTRACT_SPEF=$(ECO_DIR)/final.spef VIEW_DIR=$(ECO_DIR)/views

$(ECO_DIR)/views.inputs: FORCE $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(ECO_DIR)/views/$(ECO_LEVEL).sdc \
	flow/scripts/abstract.tcl $$(call level_inputs,$(ECO_LEVEL))
	$(checksum)
$(ECO_DIR)/views/$(ECO_LEVEL).lef: $(ECO_DIR)/views.inputs
	$(call eco_stage,abstract,$(eco_view_env) CORNER=slow VIEW=lef,_routed_lef)

define eco_view_lib
$(ECO_DIR)/views/$(ECO_LEVEL)_$(1).lib: $(ECO_DIR)/views.inputs
	$$(call eco_stage,abstract,$$(eco_view_env) SDC=$(ECO_DIR)/views/$(ECO_LEVEL).sdc CORNER=$(1) VIEW=lib,_routed_$(1))
endef
# the base's view corners
ECO_VIEW_CORNERS := slow fast typical
$(foreach corner,$(ECO_VIEW_CORNERS),$(eval $(call eco_view_lib,$(corner))))

eco-frx_context: $(ECO_DIR)/6_1_patch.odb
final-frx_context_eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
gds-frx_context_eco: $(ECO_DIR)/final.gds
views-frx_context_eco: $(ECO_DIR)/views/$(ECO_LEVEL).lef $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_DIR)/views/$(ECO_LEVEL)_$(corner).lib)

# scan shift through the eco revision's chains, on its routed database (or another stage's) and its own listing
ECO_SCAN_STAGE ?= final
scan-shift-eco: $$(SCAN_DIR)/cells.v
	test -s $(ECO_DIR)/$(ECO_SCAN_STAGE).odb -a -s $(ECO_DIR)/scan_chains.txt
	$(call scan_shift,$(ECO_LEVEL),$(ECO_DIR)/$(ECO_SCAN_STAGE).odb,$(ECO_DIR)/scan_chains.txt,$(SCAN_DIR)/frx_context_eco)
	grep -Eqx "$(SCAN_PASSED)" $(SCAN_DIR)/frx_context_eco/simulation.log

# the top on the ECO revision's context. The context keeps its pins and outline, so the top's placement
# and routing stay; its stream takes the ECO revision's context and the sign-off its views.
ECO_TOP_DIR := $(BUILD)/frx_top_eco
ECO_TOP_BASE ?= $(BUILD)/frx_top
ECO_GATHER ?= $(BUILD)/frx_gather
eco_top_lefs = $(RAM_VIEW_LEF) $(ECO_DIR)/views/$(ECO_LEVEL).lef $(ECO_GATHER)/views/frx_gather.lef

.PHONY: gds-frx_top_eco check-eco-views

# the ECO revision's abstract must match the one that the top was routed on, pin for pin
check-eco-views: $(ECO_DIR)/views/$(ECO_LEVEL).lef
	diff $(ECO_BASE)/views/$(ECO_LEVEL).lef $(ECO_DIR)/views/$(ECO_LEVEL).lef

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_BASE)/final.def $(ECO_DIR)/final.gds $(ECO_GATHER)/final.gds \
	$(ECO_DIR)/views/$(ECO_LEVEL).lef $$(call cell_gds,frx_top) | check-eco-views
	mkdir -p $(ECO_TOP_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
		--output $(ECO_TOP_DIR)/final.lyt --reference-dir $(ECO_TOP_BASE) \
		--lef-files $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,frx_top) $(eco_top_lefs)
	GDS_ALLOW_EMPTY="$(GDS_BLACK_BOXES)" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=frx_top \
		-rd in_def=$(ECO_TOP_BASE)/final.def -rd in_files="$(call cell_gds,frx_top) $(ECO_DIR)/final.gds $(ECO_GATHER)/final.gds" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(ECO_TOP_DIR)/final.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP_DIR)/gds.log 2>&1 || { tail -20 $(ECO_TOP_DIR)/gds.log; exit 1; }

gds-frx_top_eco: $(ECO_TOP_DIR)/final.gds

# the whole ECO revision: the context to its views, then the top's stream on it
eco: final-frx_context_eco views-frx_context_eco gds-frx_top_eco

# four-state run of the ECO revision's context netlist with the base's top and gather, and the testbench from
# the patched copy
.PHONY: fourstate-eco
fourstate-eco: $$(FOURSTATE_DIR)/cells_lvt.v $(ECO_SRC)/patched
	$(call fourstate,$(ECO_TOP_BASE)/synth.v $(ECO_DIR)/synth.v $(ECO_GATHER)/synth.v,$(ECO_SRC),$(FOURSTATE_DIR)/eco)

# sign-off of the ECO revision, the context before the top that holds it
.PHONY: signoff-frx_context-eco signoff-frx_top-eco
signoff-frx_context-eco:
	signoff run signoff/frx_context.toml -D variant=eco

signoff-frx_top-eco:
	signoff run signoff/frx_top.toml -D variant=eco
