SYNTH_CORES := 4

# the platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is barred
# because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

RAM_VIEW_FILES := build/views/ram_1r1w_128x64.lef build/views/ram_1r1w_128x64.lib
COMMON_RTL := $(wildcard rtl/common/*.sv)
yosys_netlist = build/$(1)/results/asap7/$(1)/base/1_2_yosys.v

# the top is synthesized against the partitions' placed views. A partition named in FLOORPLAN_VIEWS lends
# the views of its floorplan instead, so that CI need not place it.
FLOORPLAN_VIEWS ?=
synth_view_dir = build/$(1)$(if $(filter $(1),$(FLOORPLAN_VIEWS)),/floorplan_views)

# the flow does not see a changed config.mk or sdc, so its synthesis results are cleared first; a level is
# synthesized again only when the content of its inputs changes. The flow's make runs one job: under -j4
# it ran its yosys step once for each of two outputs in one results folder, and the second run read the
# first one's memory listing half written (CI, floorplan-views-frx_gather)
define orfs_synth
$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) clean_synth
$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" FLOORPLAN_VIEWS="$(FLOORPLAN_VIEWS)" synth
endef

.PHONY: synth-frx_context synth-frx_gather synth-frx_top

# an unchanged netlist is not copied again, so that checks running beside this make never read it half written
synth-frx_context: $(call yosys_netlist,frx_context)
	cmp -s $< build/frx_context/synth.v || cp $< build/frx_context/synth.v

synth-frx_gather: $(call yosys_netlist,frx_gather)
	cmp -s $< build/frx_gather/synth.v || cp $< build/frx_gather/synth.v

synth-frx_top: $(call yosys_netlist,frx_top)
	cmp -s $< build/frx_top/synth.v || cp $< build/frx_top/synth.v

build/frx_context/synth.inputs: FORCE flow/frx_context/config.mk constraints/frx_context_func.sdc $(RAM_VIEW_FILES) \
	$(COMMON_RTL) $(wildcard rtl/context/*.sv)
	$(checksum)
$(call yosys_netlist,frx_context): build/frx_context/synth.inputs
	$(call orfs_synth,frx_context)

build/frx_gather/synth.inputs: FORCE flow/frx_gather/config.mk constraints/frx_gather_func.sdc $(RAM_VIEW_FILES) \
	$(COMMON_RTL) $(wildcard rtl/gather/*.sv)
	$(checksum)
$(call yosys_netlist,frx_gather): build/frx_gather/synth.inputs
	$(call orfs_synth,frx_gather)

build/frx_top/synth.inputs: FORCE flow/frx_top/config.mk constraints/frx_top_func.sdc $(RAM_VIEW_FILES) \
	$(COMMON_RTL) $(wildcard rtl/top/*.sv) \
	$(foreach partition,frx_context frx_gather,$(call synth_view_dir,$(partition))/$(partition).lef \
		$(call synth_view_dir,$(partition))/$(partition)_slow.lib)
	$(checksum)
$(call yosys_netlist,frx_top): build/frx_top/synth.inputs
	$(call orfs_synth,frx_top)
