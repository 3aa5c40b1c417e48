HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_REVISIONS := base eco
HANDOFF_LEVELS := frx_context frx_gather frx_top
HANDOFF_PARTITIONS := frx_context frx_gather
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
SDC_DIR ?= constraints
HANDOFF_KINDS := gds lef lib netlist spef sdc

# the ECO revision changes the context partition alone. The top keeps its routed database, so only its stream
# and its timing model take the ECO context, and every other view of the revision is the base's.
HANDOFF_ECO_KINDS_frx_context := $(HANDOFF_KINDS)
HANDOFF_ECO_KINDS_frx_gather :=
HANDOFF_ECO_KINDS_frx_top := gds lib

# the routed databases are taken as they stand, and one that is missing is built first. HANDOFF_SOURCES=flow
# brings every one up to date through the flow before it is read.
HANDOFF_SOURCES ?= missing
handoff_need = $(if $(filter flow,$(HANDOFF_SOURCES)),$(1),$(filter-out $(wildcard $(1)),$(1)))

.PHONY: handoff check-handoff-sdc-bad $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) \
	$(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))

handoff_files_gds = $(1).gds
handoff_files_lef = $(1).lef
handoff_files_lib = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_files_netlist = $(1).v
handoff_files_spef = $(1).spef
handoff_files_sdc = $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_level_files = $(foreach kind,$(HANDOFF_KINDS),$(call handoff_files_$(kind),$(1)))

# revision, level: the kinds built from the revision's own database, the database's folder and the stream
handoff_kinds = $(if $(filter base,$(1)),$(HANDOFF_KINDS),$(HANDOFF_ECO_KINDS_$(2)))
handoff_source = $(BUILD)/$(2)$(if $(filter eco-frx_context,$(1)-$(2)),_eco)
handoff_stream = $(BUILD)/$(2)$(if $(filter eco,$(1)),$(if $(filter frx_context frx_top,$(2)),_eco))/final.gds

# the settings and views that every stage of the flow reads; this file comes ahead of the flow's own in the
# Makefile's include, so its rules cannot take the flow's lists
handoff_level_inputs = flow/$(1)/floorplan.tcl flow/$(1)/config.mk flow/scripts/open.tcl \
	$(BUILD)/views/ram_1r1w_128x64.lef $(BUILD)/views/ram_1r1w_128x64.lib

# the top is timed on the hand-off views of its partitions in the same revision
handoff_partition_lefs = $(if $(filter frx_top,$(2)),$(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(1)/$(p)/$(p).lef))
handoff_partition_libs = $(if $(filter frx_top,$(2)),$(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/$(1)/$(p)/$(p)_%CORNER%.lib))
handoff_partition_views = $(call handoff_partition_lefs,$(1),$(2)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(subst %CORNER%,$(corner),$(call handoff_partition_libs,$(1),$(2))))
handoff_vts = $(call vt_config,$(2)) $(filter-out $(call vt_config,$(2)),$(patsubst _ASAP7_75t_%,%VT,\
	$(shell grep -ohE '_ASAP7_75t_(SL|L|R)\b' $(call handoff_source,$(1),$(2))/final.v 2>/dev/null | sort -u)))

handoff_source_env = ABSTRACT_DB=$(1)/final.odb ABSTRACT_SPEF=$(1)/final.spef
handoff_sdc_env = SDC_OUT=$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_$(3).sdc SDC_RESOLVED=$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_$(3)_resolved.sdc \
	SDC_CHECK=$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_$(3)_check.sdc

# the content of the prerequisites and of the source files named, as in the checksum rule of the flow
define handoff_checksum
	@mkdir -p $(dir $@)
	@md5sum $(sort $(filter-out FORCE,$^) $(1)) > $@.new.$$$$ && \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# revision, level: the environment of a session
handoff_env = QT_QPA_PLATFORM=offscreen LEVEL=$(2) LEVEL_DIR=$(HANDOFF_LOGS)/$(1)/$(2) FLOW_DIR=flow THREADS=$(THREADS) \
	VT_LIST="$(call handoff_vts,$(1),$(2))" MACRO_LEFS="$(RAM_VIEW_LEF) $(call handoff_partition_lefs,$(1),$(2))" \
	MACRO_LIBS="$(RAM_VIEW_LIB) $(call handoff_partition_libs,$(1),$(2))"

# one session: revision, level, program, script, variables, log
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_LOGS)/$(1)/$(2)
	cd $(CURDIR) && $(call handoff_env,$(1),$(2)) $(5) \
		$(3) -no_init -no_splash -exit flow/scripts/$(4).tcl > $(HANDOFF_LOGS)/$(1)/$(2)/$(6).log 2>&1 \
		|| { tail -20 $(HANDOFF_LOGS)/$(1)/$(2)/$(6).log; exit 1; }
endef

# revision, level, kind, source file: a copy of a file that the flow wrote
define handoff_copy_rules
$(HANDOFF_LOGS)/$(1)/$(2)/$(3).inputs: FORCE $(call handoff_need,$(4))
	$$(call handoff_checksum,$(4))
$(HANDOFF_DIR)/$(1)/$(2)/$(call handoff_files_$(3),$(2)): $(HANDOFF_LOGS)/$(1)/$(2)/$(3).inputs
	@mkdir -p $$(dir $$@)
	cp $(4) $$@
endef

# revision, level, database folder: the abstract, the timing models and the constraints from one database
define handoff_lef_rules
$(HANDOFF_LOGS)/$(1)/$(2)/lef.inputs: FORCE $(call handoff_need,$(3)/final.odb) flow/scripts/abstract.tcl \
		$(call handoff_level_inputs,$(2)) $(call handoff_partition_views,$(1),$(2))
	$$(call handoff_checksum,$(3)/final.odb)
$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(HANDOFF_LOGS)/$(1)/$(2)/lef.inputs
	$$(call handoff_session,$(1),$(2),openroad,abstract,ABSTRACT_DB=$(3)/final.odb VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) CORNER=slow VIEW=lef,lef)
endef

# the driving cell is taken out of the constraints because write_timing_model would count it into every arc
define handoff_lib_rules
$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_model.sdc: $(SDC_DIR)/$(2)_func.sdc
	@mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

$(HANDOFF_LOGS)/$(1)/$(2)/lib.inputs: FORCE $(call handoff_need,$(3)/final.odb $(3)/final.spef) \
		$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_model.sdc flow/scripts/abstract.tcl $(call handoff_level_inputs,$(2)) \
		$(call handoff_partition_views,$(1),$(2))
	$$(call handoff_checksum,$(3)/final.odb $(3)/final.spef)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib_rule,$(1),$(2),$(3),$(corner))))
endef

# the sign-off procedures are resolved on the routed database and its parasitics at every corner, and the copy is
# read back on the hand-off netlist, where it must give the same constraints
define handoff_sdc_rules
$(HANDOFF_LOGS)/$(1)/$(2)/sdc.inputs: FORCE $(call handoff_need,$(3)/final.odb $(3)/final.spef) \
		$(HANDOFF_DIR)/$(1)/$(2)/$(2).v flow/scripts/handoff_sdc.tcl flow/scripts/handoff_sdc_check.tcl \
		$(call handoff_level_inputs,$(2)) $(call handoff_partition_views,$(1),$(2)) \
		$(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(2)_$(mode).sdc)
	$$(call handoff_checksum,$(3)/final.odb $(3)/final.spef)
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(1),$(2),$(3),$(mode))))
endef

define handoff_lib_rule
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(4).lib: $(HANDOFF_LOGS)/$(1)/$(2)/lib.inputs
	$$(call handoff_session,$(1),$(2),openroad,abstract,$(call handoff_source_env,$(3)) VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) SDC=$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_model.sdc CORNER=$(4) VIEW=lib,lib_$(4))
endef

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(4).sdc: $(HANDOFF_LOGS)/$(1)/$(2)/sdc.inputs
	$$(call handoff_session,$(1),$(2),openroad,handoff_sdc,HANDOFF_DB=$(3)/final.odb HANDOFF_SPEF=$(3)/final.spef CORNERS="$(HANDOFF_CORNERS)" SDC=$(SDC_DIR)/$(2)_$(4).sdc $(call handoff_sdc_env,$(1),$(2),$(4)),sdc_$(4))
	$$(call handoff_session,$(1),$(2),sta,handoff_sdc_check,NETLIST=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v CORNERS="$(HANDOFF_CORNERS)" SDC=$(HANDOFF_LOGS)/$(1)/$(2)/$(2)_$(4).sdc $(call handoff_sdc_env,$(1),$(2),$(4)),sdc_$(4)_check)
	grep -h "^PASS" $(HANDOFF_LOGS)/$(1)/$(2)/sdc_$(4)_check.log
	cp $(HANDOFF_LOGS)/$(1)/$(2)/$(2)_$(4).sdc $$@
endef

# revision, level, file: a view that the ECO revision shares with the base
define handoff_shared_rule
$(HANDOFF_DIR)/$(1)/$(2)/$(3): $(HANDOFF_DIR)/base/$(2)/$(3)
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef

define handoff_level_rules
$(if $(filter gds,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_copy_rules,$(1),$(2),gds,$(call handoff_stream,$(1),$(2)))))
$(if $(filter netlist,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_copy_rules,$(1),$(2),netlist,$(call handoff_source,$(1),$(2))/final.v)))
$(if $(filter spef,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_copy_rules,$(1),$(2),spef,$(call handoff_source,$(1),$(2))/final.spef)))
$(if $(filter lef,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_lef_rules,$(1),$(2),$(call handoff_source,$(1),$(2)))))
$(if $(filter lib,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_lib_rules,$(1),$(2),$(call handoff_source,$(1),$(2)))))
$(if $(filter sdc,$(call handoff_kinds,$(1),$(2))),$(eval $(call handoff_sdc_rules,$(1),$(2),$(call handoff_source,$(1),$(2)))))
$(foreach kind,$(filter-out $(call handoff_kinds,$(1),$(2)),$(HANDOFF_KINDS)),$(foreach file,$(call handoff_files_$(kind),$(2)),\
	$(eval $(call handoff_shared_rule,$(1),$(2),$(file)))))

handoff-$(1)-$(2): $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_level_files,$(2)))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
	$(eval $(call handoff_level_rules,$(revision),$(level)))))

# every file of a revision with its size and checksum
handoff_revision_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call handoff_level_files,$(level))))

define handoff_manifest_rule
$(HANDOFF_DIR)/$(1)/manifest.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(handoff_revision_files)) $(2)
	{ echo "# Visaginas-FRX hand-off views, $(1) revision, written by make handoff-$(1)"; \
	  echo "# each level's SPEF is its one extraction with the kit's only rule set, and serves every corner"; \
	  $(foreach level,$(HANDOFF_LEVELS),echo "# $(level): database $(call handoff_source,$(1),$(level))/final.odb, stream $(call handoff_stream,$(1),$(level))";) \
	  cd $(HANDOFF_DIR)/$(1) && for file in $(handoff_revision_files); do \
		printf '%12d  %s  %s\n' $$$$(stat -c %s $$$$file) $$$$(md5sum < $$$$file | cut -c1-32) $$$$file; \
	  done; } > $$@.new
	mv $$@.new $$@

handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt
	@grep -v '^#' $$<
endef

# the top of both revisions is the database that was routed on the base context's abstract, so the ECO
# context's abstract must be that one byte for byte
HANDOFF_ABSTRACT_MATCH := $(HANDOFF_LOGS)/eco/frx_context/abstract.match
$(HANDOFF_ABSTRACT_MATCH): $(HANDOFF_DIR)/base/frx_context/frx_context.lef $(HANDOFF_DIR)/eco/frx_context/frx_context.lef
	cmp $^
	touch $@

$(eval $(call handoff_manifest_rule,base))
$(eval $(call handoff_manifest_rule,eco,$(HANDOFF_ABSTRACT_MATCH)))

# the generator must refuse a procedure that it cannot write out and a file that it does not carry, and the
# check must refuse a copy that lost its reference pin and one that still loads the procedures
HANDOFF_BAD := $(HANDOFF_LOGS)/bad
HANDOFF_BAD_SOURCE := $(HANDOFF_LOGS)/base/frx_context/frx_context_func.sdc
handoff_bad_generate = $(call handoff_env,base,frx_context) HANDOFF_DB=$(BUILD)/frx_context/final.odb \
	HANDOFF_SPEF=$(BUILD)/frx_context/final.spef CORNERS=slow SDC=tests/cases/handoff_sdc_$(1).sdc \
	SDC_OUT=$(HANDOFF_BAD)/$(1).sdc SDC_RESOLVED=$(HANDOFF_BAD)/$(1)_resolved.sdc \
	openroad -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl > $(HANDOFF_BAD)/$(1).log 2>&1
handoff_bad_check = $(call handoff_env,base,frx_context) NETLIST=$(HANDOFF_DIR)/base/frx_context/frx_context.v \
	CORNERS="$(HANDOFF_CORNERS)" SDC=$(HANDOFF_BAD)/$(1).sdc SDC_RESOLVED=$(HANDOFF_LOGS)/base/frx_context/frx_context_func_resolved.sdc \
	SDC_CHECK=$(HANDOFF_BAD)/$(1)_check.sdc sta -no_init -no_splash -exit flow/scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/$(1).log 2>&1

check-handoff-sdc-bad: $(HANDOFF_DIR)/base/frx_context/frx_context_func.sdc
	mkdir -p $(HANDOFF_BAD)
	! $(call handoff_bad_generate,unresolved)
	grep -q "uses mean_clock_arrival in a form that cannot be resolved" $(HANDOFF_BAD)/unresolved.log
	! $(call handoff_bad_generate,source)
	grep -q "sources constraints/frx_context_func.sdc, which the hand-off does not carry" $(HANDOFF_BAD)/source.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_BAD_SOURCE) > $(HANDOFF_BAD)/unreferenced.sdc
	! cmp -s $(HANDOFF_BAD_SOURCE) $(HANDOFF_BAD)/unreferenced.sdc
	! $(call handoff_bad_check,unreferenced)
	grep -q "^FAIL .* lines differ from the constraints of the session that wrote it" $(HANDOFF_BAD)/unreferenced.log
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_BAD_SOURCE); } > $(HANDOFF_BAD)/procedures.sdc
	! $(call handoff_bad_check,procedures)
	grep -q "^FAIL .* loads the sign-off procedures" $(HANDOFF_BAD)/procedures.log
	@grep -h -E "^FAIL|^Error|cannot be resolved|does not carry" $(HANDOFF_BAD)/*.log
	@echo "hand-off constraints: the unresolved procedure, the extra file, the lost reference and the loaded procedures are all turned down"

handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
