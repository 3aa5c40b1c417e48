# four-state simulation of the synthesized netlists in Icarus, from unknown registers through both resets
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_NETLISTS := $(BUILD)/frx_top/synth.v $(BUILD)/frx_context/synth.v $(BUILD)/frx_gather/synth.v

.PHONY: fourstate

# the kit models its cells in RVT only; the LVT cells behave alike, so their models are made from those
$(FOURSTATE_DIR)/cells_lvt.v: $(wildcard $(FOURSTATE_CELLS)/asap7sc7p5t_*_RVT_*.v)
	mkdir -p $(FOURSTATE_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

fourstate: $(FOURSTATE_DIR)/cells_lvt.v
	test -s $(BUILD)/frx_top/synth.v -a -s $(BUILD)/frx_context/synth.v -a -s $(BUILD)/frx_gather/synth.v
	iverilog -g2012 -s frx_fourstate_tb -o $(FOURSTATE_DIR)/frx_fourstate_tb.vvp rtl/common/frx_pkg.sv \
		$(FOURSTATE_NETLISTS) $(wildcard $(FOURSTATE_CELLS)/asap7sc7p5t_*_RVT_*.v) $< \
		macros/ram_1r1w_128x64/ram_1r1w_128x64.sv tests/fourstate/frx_fourstate_tb.sv \
		> $(FOURSTATE_DIR)/compile.log 2>&1 || { grep -v ifnone $(FOURSTATE_DIR)/compile.log | tail -20; exit 1; }
	vvp -n $(FOURSTATE_DIR)/frx_fourstate_tb.vvp > $(FOURSTATE_DIR)/simulation.log 2>&1 || { tail -25 $(FOURSTATE_DIR)/simulation.log; exit 1; }
	tail -n 25 $(FOURSTATE_DIR)/simulation.log
	tail -n 1 $(FOURSTATE_DIR)/simulation.log | grep -Eqx "fourstate: [1-9][0-9]* passed, 0 failed"
