# databases read: routed (final) or placed (place)
STAGE ?= final
CHECK_ROOT ?= $(BUILD)/checks
STAGE_DIR = $(CHECK_ROOT)/$(STAGE)
SIGNOFF_LEVELS := frx_top frx_context frx_gather
PARTITION_COPIES := u_context_0=frx_context u_context_1=frx_context u_context_2=frx_context u_context_3=frx_context \
	u_gather=frx_gather
MEMORY_CELLS := ram_1r1w_128x64

stage_db = $(BUILD)/$(1)/$(if $(filter place,$(2)),3_place,final).odb
stage_netlist = $(if $(filter place,$(2)),$(CHECK_ROOT)/place/$(1).v,$(BUILD)/$(1)/final.v)
stage_spef = $(if $(filter place,$(2)),$(CHECK_ROOT)/place/$(1).spef,$(BUILD)/$(1)/final.spef)
flat_netlists = $(foreach level,$(SIGNOFF_LEVELS),$(call stage_netlist,$(level),$(1)))
flat_parasitics = .=$(call stage_spef,frx_top,$(1)) \
	$(foreach copy,$(PARTITION_COPIES),$(word 1,$(subst =, ,$(copy)))=$(call stage_spef,$(word 2,$(subst =, ,$(copy))),$(1)))
level_libs = $(RAM_VIEW_LIB) $(if $(filter frx_top,$(1)),\
	$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(if $(filter place,$(2)),,views/)$(p)_%CORNER%.lib))

.PHONY: clock-report vt-share flat-timing clock-report-bad vt-share-bad flat-timing-bad

# a routed level brings its own netlist and extracted parasitics. A placed one is written out here whenever its
# database is newer, with its wires estimated. The databases are read as they stand, so nothing here runs the flow.
define export_rules
$(CHECK_ROOT)/place/$(1).v: FORCE
	@test -f $(BUILD)/$(1)/3_place.odb || { echo "MISSING $(BUILD)/$(1)/3_place.odb"; exit 1; }
	@mkdir -p $(CHECK_ROOT)/place
	@if [ $(BUILD)/$(1)/3_place.odb -nt $$@ ]; then \
		echo "netlist of $(BUILD)/$(1)/3_place.odb"; \
		QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=$(CHECK_ROOT)/place/$(1) FLOW_DIR=flow THREADS=$(THREADS) \
		VT_LIST="$$(call vt_list,$(1))" MACRO_LEFS="$$(call macro_lefs,$(1))" MACRO_LIBS="$$(call macro_libs,$(1))" \
		SDC=constraints/$(1)_func.sdc DB=$(BUILD)/$(1)/3_place.odb NETLIST_OUT=$$@ PROPAGATED=0 \
		SPEF_OUT=$(CHECK_ROOT)/place/$(1).spef \
		openroad -no_init -no_splash -exit scripts/export_level.tcl > $(CHECK_ROOT)/place/$(1)_export.log 2>&1 \
		|| { rm -f $$@; tail -20 $(CHECK_ROOT)/place/$(1)_export.log; exit 1; }; \
	fi
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call export_rules,$(level))))
stage_inputs = $(if $(filter place,$(1)),$(call flat_netlists,place))

# one sta session: name, script, corner, top, netlists, parasitics, libraries, sdc, stage, output folder, extra variables
define sta_session
CORNER=$(strip $(3)) THREADS=$(THREADS) TOP=$(strip $(4)) NETLISTS="$(strip $(5))" PARASITICS="$(strip $(6))" \
	LIBS="$(strip $(7))" SDC=$(strip $(8)) PROPAGATED=$(if $(filter place,$(9)),0,1) $(strip $(11)) \
	sta -no_init -no_splash -exit scripts/$(strip $(2)).tcl > $(strip $(10))/$(strip $(1)).log 2>&1
endef

# insertion delay of every level alone, then of the whole die. A session that stops leaves a row that says so.
define clock_scope
	$(call sta_session,clock_$(1),clock_report,slow,$(2),$(3),$(4),$(5),$(6),$(7),$(8),SCOPE=$(9) \
		MEMORIES="$(MEMORY_CELLS)" ROWS=$(8)/clock_$(1).rows) \
		|| test -s $(8)/clock_$(1).rows \
		|| echo "$(9) $(2) session stopped: $$(grep -m1 -E 'MISSING|Error' $(8)/clock_$(1).log)  UNMEASURED" > $(8)/clock_$(1).rows
endef
clock_level = $(call clock_scope,$(1),$(1),$(call stage_netlist,$(1),$(2)),.=$(call stage_spef,$(1),$(2)),$(call level_libs,$(1),$(2)),\
	constraints/$(1)_func.sdc,$(2),$(3),level)

define clock_report
	mkdir -p $(2)
	rm -f $(2)/clock_*.rows
	$(call clock_level,frx_top,$(1),$(2))
	$(call clock_level,frx_context,$(1),$(2))
	$(call clock_level,frx_gather,$(1),$(2))
	$(call clock_scope,flat,frx_top,$(call flat_netlists,$(1)),$(call flat_parasitics,$(1)),$(RAM_VIEW_LIB),\
		constraints/frx_top_func.sdc,$(1),$(2),flat)
	@echo "insertion delay at the slow corner, $(1) databases, in ps"
	@printf "%-6s %-16s %-9s %6s %6s %7s %7s %7s %5s %5s  %s\n" scope part clock flops srams min max skew limit skew result
	@cat $(foreach level,$(SIGNOFF_LEVELS) flat,$(2)/clock_$(level).rows)
	@if grep -qvE ' (PASS|info)$$' $(2)/clock_*.rows; then echo "clock report: FAIL"; exit 1; fi
	@echo "clock report: PASS"
endef

clock-report: $(call stage_inputs,$(STAGE))
	$(call clock_report,$(STAGE),$(STAGE_DIR))

# slvt share at the stage given, utilization as placed
vt_databases = $(foreach level,$(SIGNOFF_LEVELS),$(level) {$(call stage_db,$(level),$(1)) $(call stage_db,$(level),place)})

vt-share:
	FLOW_DIR=flow DATABASES="$(call vt_databases,$(STAGE))" openroad -no_init -no_splash -exit scripts/vt_share.tcl

# worst setup at slow and hold at fast, each corner in a session of its own
define flat_timing
	mkdir -p $(2)
	$(call sta_session,flat_slow,flat_timing,slow,frx_top,$(call flat_netlists,$(1)),$(call flat_parasitics,$(1)),\
		$(RAM_VIEW_LIB),constraints/frx_top_func.sdc,$(1),$(2),REPORT=$(2)/flat_slow.rpt) || true
	$(call sta_session,flat_fast,flat_timing,fast,frx_top,$(call flat_netlists,$(1)),$(call flat_parasitics,$(1)),\
		$(RAM_VIEW_LIB),constraints/frx_top_func.sdc,$(1),$(2),REPORT=$(2)/flat_fast.rpt) || true
	@grep -h -m1 "^flat " $(2)/flat_slow.log $(2)/flat_fast.log || true
	@grep -h -E "^(MISSING|UNMEASURED|RESULT)|^Error" $(2)/flat_slow.log $(2)/flat_fast.log || true
	@grep -qE "^RESULT setup slow worst -?[0-9.]+ ps total -?[0-9.]+ ps endpoints [0-9]+ PASS$$" $(2)/flat_slow.log \
		&& grep -qE "^RESULT hold fast worst -?[0-9.]+ ps total -?[0-9.]+ ps endpoints [0-9]+ PASS$$" $(2)/flat_fast.log \
		|| { echo "flat timing: FAIL"; exit 1; }
	@echo "flat timing: PASS"
endef

flat-timing: $(call stage_inputs,$(STAGE))
	$(call flat_timing,$(STAGE),$(STAGE_DIR))

# bad inputs, on the context partition as placed: each must be turned down for the reason planted
CASE_DIR = $(CHECK_ROOT)/cases
CONTEXT_PLACED := $(BUILD)/frx_context/3_place.odb
context_session = $(call sta_session,$(1),$(2),$(3),frx_context,$(4),.=$(5),$(RAM_VIEW_LIB),constraints/frx_context_func.sdc,\
	$(6),$(CASE_DIR),$(7))

define case_export
	QT_QPA_PLATFORM=offscreen LEVEL=frx_context LEVEL_DIR=$(CASE_DIR)/frx_context FLOW_DIR=flow THREADS=$(THREADS) \
		VT_LIST="$(call vt_list,frx_context)" MACRO_LEFS="$(call macro_lefs,frx_context)" MACRO_LIBS="$(call macro_libs,frx_context)" \
		SDC=constraints/frx_context_func.sdc DB=$(CASE_DIR)/$(1).odb NETLIST_OUT=$(CASE_DIR)/$(1).v \
		SPEF_OUT=$(CASE_DIR)/$(1).spef PROPAGATED=$(2) \
		openroad -no_init -no_splash -exit scripts/export_level.tcl > $(CASE_DIR)/$(1)_export.log 2>&1
endef

clock-report-bad: $(CHECK_ROOT)/place/frx_context.v
	mkdir -p $(CASE_DIR)
	QT_QPA_PLATFORM=offscreen LEVEL=frx_context LEVEL_DIR=$(CASE_DIR)/frx_context FLOW_DIR=flow THREADS=$(THREADS) \
		VT_LIST="$(call vt_list,frx_context)" MACRO_LEFS="$(call macro_lefs,frx_context)" MACRO_LIBS="$(call macro_libs,frx_context)" \
		SDC=constraints/frx_context_func.sdc DB=$(CONTEXT_PLACED) TREE_DB=$(CASE_DIR)/tree.odb DAMAGED_DB=$(CASE_DIR)/tree_slowed.odb \
		openroad -no_init -no_splash -exit tests/cases/clock_tree_damage.tcl > $(CASE_DIR)/clock_tree_damage.log 2>&1
	$(call case_export,tree,1)
	$(call case_export,tree_slowed,1)
	$(call context_session,clock_tree,clock_report,slow,$(CASE_DIR)/tree.v,$(CASE_DIR)/tree.spef,final,\
		SCOPE=case MEMORIES="$(MEMORY_CELLS)")
	$(call context_session,clock_tree_slowed,clock_report,slow,$(CASE_DIR)/tree_slowed.v,$(CASE_DIR)/tree_slowed.spef,final,\
		SCOPE=case MEMORIES="$(MEMORY_CELLS)"); test $$? = 1
	$(call context_session,clock_placed,clock_report,slow,$(CHECK_ROOT)/place/frx_context.v,$(call stage_spef,frx_context,place),\
		final,SCOPE=case MEMORIES="$(MEMORY_CELLS)"); test $$? = 2
	$(call context_session,clock_missing,clock_report,slow,$(CASE_DIR)/tree.v,$(CASE_DIR)/absent.spef,final,\
		SCOPE=case MEMORIES="$(MEMORY_CELLS)"); test $$? = 2
	grep -h "slowed" $(CASE_DIR)/clock_tree_damage.log
	grep -E " (PASS|FAIL)$$" $(CASE_DIR)/clock_tree.log $(CASE_DIR)/clock_tree_slowed.log
	grep -E "UNMEASURED|MISSING" $(CASE_DIR)/clock_placed.log $(CASE_DIR)/clock_missing.log
	grep -qE "frx_context +clk .* PASS$$" $(CASE_DIR)/clock_tree.log
	grep -qE "frx_context +clk .* FAIL$$" $(CASE_DIR)/clock_tree_slowed.log
	grep -q "no clock tree in frx_context" $(CASE_DIR)/clock_placed.log
	grep -q "^MISSING .*absent.spef" $(CASE_DIR)/clock_missing.log
	@echo "clock report: the slowed buffer, the missing tree and the missing file are all turned down"

vt-share-bad:
	test -f $(CONTEXT_PLACED)
	mkdir -p $(CASE_DIR)
	DB=$(CONTEXT_PLACED) DAMAGED_DB=$(CASE_DIR)/slvt.odb openroad -no_init -no_splash -exit tests/cases/vt_damage.tcl \
		> $(CASE_DIR)/vt_damage.log 2>&1
	FLOW_DIR=flow DATABASES="frx_context {$(CASE_DIR)/slvt.odb $(CONTEXT_PLACED)}" \
		openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(CASE_DIR)/vt_slvt.log 2>&1; test $$? = 1
	FLOW_DIR=flow DATABASES="frx_context {$(CASE_DIR)/absent.odb $(CONTEXT_PLACED)}" \
		openroad -no_init -no_splash -exit scripts/vt_share.tcl > $(CASE_DIR)/vt_missing.log 2>&1; test $$? = 2
	grep -h swapped $(CASE_DIR)/vt_damage.log
	grep -h -E "^frx_context .*(PASS|FAIL)$$|^MISSING" $(CASE_DIR)/vt_slvt.log $(CASE_DIR)/vt_missing.log
	grep -q "^frx_context .* FAIL$$" $(CASE_DIR)/vt_slvt.log
	grep -q "^MISSING .*absent.odb" $(CASE_DIR)/vt_missing.log
	@echo "vt share: the slvt-heavy copy and the missing file are both turned down"

# the long wire runs from the crossbar to u_context_0 on the top's placed parasitics
LONG_WIRE_NET := req_data\\[5\\]
flat-timing-bad: $(call flat_netlists,place)
	mkdir -p $(CASE_DIR)
	awk -v net='$(LONG_WIRE_NET)' -v stretch=300 -f tests/cases/long_wire.awk $(CHECK_ROOT)/place/frx_top.spef \
		> $(CASE_DIR)/frx_top_long_wire.spef
	$(call sta_session,flat_long_wire,flat_timing,slow,frx_top,$(call flat_netlists,place),\
		$(subst $(CHECK_ROOT)/place/frx_top.spef,$(CASE_DIR)/frx_top_long_wire.spef,$(call flat_parasitics,place)),\
		$(RAM_VIEW_LIB),constraints/frx_top_func.sdc,place,$(CASE_DIR),REPORT=$(CASE_DIR)/flat_long_wire.rpt); test $$? = 1
	awk '{ print } /^\*END/ && ++nets == 10000 { exit }' $(CHECK_ROOT)/place/frx_context.spef > $(CASE_DIR)/frx_context_cut.spef
	$(call context_session,flat_cut,flat_timing,slow,$(CHECK_ROOT)/place/frx_context.v,$(CASE_DIR)/frx_context_cut.spef,\
		place,REPORT=$(CASE_DIR)/flat_cut.rpt); test $$? = 2
	$(call context_session,flat_missing,flat_timing,slow,$(CHECK_ROOT)/place/frx_context.v,$(CASE_DIR)/absent.spef,\
		place,REPORT=$(CASE_DIR)/flat_missing.rpt); test $$? = 2
	grep -h -E "^(RESULT|UNMEASURED|MISSING)|^Error" $(CASE_DIR)/flat_long_wire.log $(CASE_DIR)/flat_cut.log \
		$(CASE_DIR)/flat_missing.log
	grep -q "^RESULT setup slow .* FAIL$$" $(CASE_DIR)/flat_long_wire.log
	grep -A3 "^Endpoint" $(CASE_DIR)/flat_long_wire.rpt | grep -q "u_context_0/"
	grep -q "^UNMEASURED .* loaded drivers have no parasitics" $(CASE_DIR)/flat_cut.log
	grep -q "^MISSING .*absent.spef" $(CASE_DIR)/flat_missing.log
	@echo "flat timing: the long wire, the cut parasitics and the missing file are all turned down"

# the divider's gate simulated against axil_clk and axil_clk_out as the func constraints declare them on the
# synthesized top, with the partitions' views that it was synthesized on
.PHONY: check-clock-waveform check-clock-waveform-bad
WAVEFORM_DIR = $(CHECK_ROOT)/clock_waveform
WAVEFORM_SIMULATION = $(WAVEFORM_DIR)/frx_clock_waveform_tb.vvp
WAVEFORM_SOURCES := rtl/common/frx_clock_divider.sv rtl/common/frx_clock_gate.sv \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v) \
	tests/clock_waveform/frx_clock_waveform_tb.sv
WAVEFORM_LINES := ^(declared|simulated|axil_clk|MISSING|UNMEASURED|RESULT)|^Error
waveform_libs = $(RAM_VIEW_LIB) $(foreach p,$(PARTITIONS),$(call synth_view_dir,$(p))/$(p)_%CORNER%.lib)
waveform_session = $(call sta_session,$(1),clock_waveform,slow,frx_top,$(2),,$(waveform_libs),$(3),place,$(WAVEFORM_DIR),\
	SIMULATION=$(WAVEFORM_SIMULATION))

$(WAVEFORM_SIMULATION): $(WAVEFORM_SOURCES)
	mkdir -p $(WAVEFORM_DIR)
	iverilog -g2012 -s frx_clock_waveform_tb -o $@ $^ > $(WAVEFORM_DIR)/compile.log 2>&1 \
		|| { grep -v ifnone $(WAVEFORM_DIR)/compile.log; rm -f $@; exit 1; }

check-clock-waveform: $(WAVEFORM_SIMULATION)
	$(call waveform_session,clock_waveform,$(BUILD)/frx_top/synth.v,constraints/frx_top_func.sdc) || true
	@grep -h -E "$(WAVEFORM_LINES)" $(WAVEFORM_DIR)/clock_waveform.log || true
	@grep -qx "RESULT clock waveform PASS" $(WAVEFORM_DIR)/clock_waveform.log || { echo "clock waveform: FAIL"; exit 1; }
	@echo "clock waveform: PASS"

# axil_clk declared high for half its period, and a netlist that is not there
check-clock-waveform-bad: $(WAVEFORM_SIMULATION)
	sed -f tests/cases/axil_clk_divide_by_2.sed constraints/frx_top_func.sdc > $(WAVEFORM_DIR)/frx_top_func_divide_by_2.sdc
	! cmp -s constraints/frx_top_func.sdc $(WAVEFORM_DIR)/frx_top_func_divide_by_2.sdc
	$(call waveform_session,clock_waveform_divide_by_2,$(BUILD)/frx_top/synth.v,$(WAVEFORM_DIR)/frx_top_func_divide_by_2.sdc); \
		test $$? = 1
	$(call waveform_session,clock_waveform_missing,$(WAVEFORM_DIR)/absent.v,constraints/frx_top_func.sdc); test $$? = 2
	grep -h -E "$(WAVEFORM_LINES)" $(WAVEFORM_DIR)/clock_waveform_divide_by_2.log $(WAVEFORM_DIR)/clock_waveform_missing.log
	grep -qE "^declared axil_clk +period +1777\.780 rise +0\.000 fall +888\.890$$" $(WAVEFORM_DIR)/clock_waveform_divide_by_2.log
	test $$(grep -cE "^axil_clk(_out)? +phase [01] .* FAIL$$" $(WAVEFORM_DIR)/clock_waveform_divide_by_2.log) = 4
	grep -qx "RESULT clock waveform FAIL" $(WAVEFORM_DIR)/clock_waveform_divide_by_2.log
	grep -q "^MISSING .*absent.v" $(WAVEFORM_DIR)/clock_waveform_missing.log
	@echo "clock waveform: the even-halved axil_clk and the missing netlist are both turned down"
