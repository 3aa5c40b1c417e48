# scan shift simulation of each level's own chains in Icarus
SCAN_LEVELS := frx_context frx_gather frx_top
SCAN_BUILD ?= $(BUILD)
SCAN_DIR := $(SCAN_BUILD)/scan_shift
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := ram_1r1w_128x64
SCAN_MODEL_FILES := macros/ram_1r1w_128x64/ram_1r1w_128x64.sv
SCAN_PASSED := scan shift: [1-9][0-9]* chains passed, 0 failed

.PHONY: scan-shift scan-shift-bad $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

# the kit models its cells in RVT only, so the LVT and SLVT models are copies. Flops and latches get
# 50 ps from clock to output, so that a register behind a clock gate, clocked a few delta cycles late,
# cannot take the value that its chain neighbour has only just stored. The gates that only form
# timing-check conditions are dropped, which halves the run time.
$(SCAN_DIR)/cells.v: $(wildcard $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v)
	test -n "$^"
	mkdir -p $(SCAN_DIR)
	sed -e 's/^\tbuf (QN, int_fwire_IQN);/\tbuf #0.05 (QN, int_fwire_IQN);/' \
		-e 's/^\tbuf (Q, int_fwire_IQ);/\tbuf #0.05 (Q, int_fwire_IQ);/' $^ \
		| awk '/\/\/ Additional timing gates/ { skip = 1; next } /^\tspecify/ { skip = 0 } !skip' > $@.rvt
	grep -q 'buf #0.05 (QN' $@.rvt
	{ cat $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt; } > $@
	rm $@.rvt

# level, database, listing, work folder
define scan_shift
	mkdir -p $(4)
	DB=$(2) NETLIST=$(4)/netlist.v STUBS=$(4)/stubs.v MODELS="$(SCAN_MODELS)" \
		openroad -no_init -no_splash -exit tests/scan/scan_netlist.tcl > $(4)/netlist.log 2>&1 \
		|| { tail -20 $(4)/netlist.log; exit 1; }
	flops=$$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' $(4)/netlist.v); listed=$$(wc -l < $(3)); \
		echo "$(1): $$flops scan flops in the netlist, $$listed in the listing"; test $$flops -eq $$listed
	awk '{ name = $$3; gsub(/\\/, "", name); \
		printf "    check_flop(%d, %d, \"%s\", g_$(patsubst frx_%,%,$(1)).dut.\\%s .QN, cycles);\n", $$1, $$2, name, name }' \
		$(3) > $(4)/scan_flops.svh
	iverilog -g2012 -s frx_scan_tb -P'frx_scan_tb.LEVEL="$(1)"' -I$(4) -o $(4)/frx_scan_tb.vvp rtl/common/frx_pkg.sv \
		$(4)/netlist.v $(4)/stubs.v $(SCAN_DIR)/cells.v $(SCAN_MODEL_FILES) tests/scan/frx_scan_tb.sv \
		> $(4)/compile.log 2>&1 || { grep -v ifnone $(4)/compile.log | tail -20; exit 1; }
	vvp -n $(4)/frx_scan_tb.vvp +listing=$(3) > $(4)/simulation.log 2>&1 || { tail -20 $(4)/simulation.log; exit 1; }
	grep -E '^(FAIL|frx_|scan shift)' $(4)/simulation.log
endef

# the top's chains are ordered again along the clock leaves in the tree stage, so it shifts on the routed
# database with that listing
scan_db = $(if $(filter frx_top,$(1)),final.odb,3_place.odb)
scan_listing = $(if $(filter frx_top,$(1)),scan_chains_tree.txt,scan_chains.txt)

define scan_shift_rules
scan-shift-$(1): $(SCAN_DIR)/cells.v
	test -s $(SCAN_BUILD)/$(1)/$(call scan_db,$(1)) -a -s $(SCAN_BUILD)/$(1)/$(call scan_listing,$(1))
	$$(call scan_shift,$(1),$(SCAN_BUILD)/$(1)/$(call scan_db,$(1)),$(SCAN_BUILD)/$(1)/$(call scan_listing,$(1)),$(SCAN_DIR)/$(1))
	grep -Eqx "$(SCAN_PASSED)" $(SCAN_DIR)/$(1)/simulation.log
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_shift_rules,$(level))))

scan-shift: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

# the bench must reject a context partition with one chain shortened and another cut
scan-shift-bad: $(SCAN_DIR)/cells.v
	test -s $(SCAN_BUILD)/frx_context/3_place.odb -a -s $(SCAN_BUILD)/frx_context/scan_chains.txt
	mkdir -p $(SCAN_DIR)/bad
	DB=$(SCAN_BUILD)/frx_context/3_place.odb LISTING=$(SCAN_BUILD)/frx_context/scan_chains.txt \
		DAMAGED=$(SCAN_DIR)/bad/damaged.odb openroad -no_init -no_splash -exit tests/cases/scan_chain_damage.tcl \
		> $(SCAN_DIR)/bad/damage.log 2>&1 || { tail -20 $(SCAN_DIR)/bad/damage.log; exit 1; }
	$(call scan_shift,frx_context,$(SCAN_DIR)/bad/damaged.odb,$(SCAN_BUILD)/frx_context/scan_chains.txt,$(SCAN_DIR)/bad)
	! grep -Eqx "$(SCAN_PASSED)" $(SCAN_DIR)/bad/simulation.log
	while read -r pattern; do \
		grep -Eq "^FAIL $$pattern" $(SCAN_DIR)/bad/simulation.log || { echo "not caught: $$pattern"; exit 1; }; \
	done < tests/cases/scan_chain_damage.expected
	@echo "damaged chains rejected: $$(grep -c '^FAIL' $(SCAN_DIR)/bad/simulation.log) failures"
