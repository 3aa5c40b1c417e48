# four-state simulation of the synthesized netlists in Icarus, from unknown registers through both resets
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_NETLISTS := $(BUILD)/frx_top/synth.v $(BUILD)/frx_context/synth.v $(BUILD)/frx_gather/synth.v

.PHONY: fourstate

# the kit models its cells in RVT only; the LVT cells behave alike, so their models are made from those
$(FOURSTATE_DIR)/cells_lvt.v: $(wildcard $(FOURSTATE_CELLS)/asap7sc7p5t_*_RVT_*.v)
	mkdir -p $(FOURSTATE_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# netlists, source folder, work folder
define fourstate
	mkdir -p $(3)
	for netlist in $(1); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done
	iverilog -g2012 -s frx_fourstate_tb -o $(3)/frx_fourstate_tb.vvp $(2)/rtl/common/frx_pkg.sv \
		$(1) $(wildcard $(FOURSTATE_CELLS)/asap7sc7p5t_*_RVT_*.v) $(FOURSTATE_DIR)/cells_lvt.v \
		$(2)/macros/ram_1r1w_128x64/ram_1r1w_128x64.sv $(2)/tests/fourstate/frx_fourstate_tb.sv \
		> $(3)/compile.log 2>&1 || { grep -v ifnone $(3)/compile.log | tail -20; exit 1; }
	vvp -n $(3)/frx_fourstate_tb.vvp > $(3)/simulation.log 2>&1 || { tail -25 $(3)/simulation.log; exit 1; }
	tail -n 25 $(3)/simulation.log
	tail -n 1 $(3)/simulation.log | grep -Eqx "fourstate: [1-9][0-9]* passed, 0 failed"
endef

fourstate: $(FOURSTATE_DIR)/cells_lvt.v
	$(call fourstate,$(FOURSTATE_NETLISTS),.,$(FOURSTATE_DIR))
