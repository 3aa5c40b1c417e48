# landing gate on a placed database: the check script's own findings, then what the timer printed. The timer
# writes "There is 1 unconstrained endpoint" for one alone, and "unclocked register/latch pin" for a register.
PLACED_FAULTS := FAIL|not found|no valid objects|unconstrained endpoint|no clock|unclocked|combinational loop|ERROR

define check_placed
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow THREADS=$(THREADS) DB=$(3) \
		VT_LIST="$(call vt_list,$(1))" MACRO_LEFS="$(call macro_lefs,$(1))" MACRO_LIBS="$(call macro_libs,$(1))" \
		NETLIST=$(BUILD)/$(1)/synth.v SDC=$(4) \
		openroad -no_init -no_splash -exit scripts/check_placed.tcl > $(2) 2>&1; echo "exit $$?" >> $(2)
	grep -E "^CHECK|^exit" $(2)
endef

.PHONY: place-check-frx_context check-placed-frx_context check-placed-bad

place-check-frx_context: $(BUILD)/frx_context/3_place.odb check-placed-frx_context

check-placed-frx_context: $(BUILD)/frx_context/3_place.odb
	$(call check_placed,frx_context,$(BUILD)/checks/placed_frx_context.log,$<,constraints/frx_context_func.sdc)
	! grep -E "$(PLACED_FAULTS)" $(BUILD)/checks/placed_frx_context.log
	grep -q "^exit 0" $(BUILD)/checks/placed_frx_context.log

# the gate must reject a database with a moved macro, a cut supply pin and a register cut from its clock, and a
# constraint that names nothing
check-placed-bad: $(BUILD)/frx_context/3_place.odb
	mkdir -p $(BUILD)/checks
	DB=$< DAMAGED=$(BUILD)/checks/placed_damaged.odb \
		openroad -no_init -no_splash -exit tests/cases/placed_damage.tcl > $(BUILD)/checks/placed_damage.log 2>&1
	cat constraints/frx_context_func.sdc tests/cases/placed_unmatched.sdc > $(BUILD)/checks/placed_unmatched.sdc
	$(call check_placed,frx_context,$(BUILD)/checks/placed_bad.log,$(BUILD)/checks/placed_damaged.odb,$(BUILD)/checks/placed_unmatched.sdc)
	grep -q "^exit 1" $(BUILD)/checks/placed_bad.log
	grep -q "overlaps" $(BUILD)/checks/placed_bad.log
	grep -q "supply pins unconnected" $(BUILD)/checks/placed_bad.log
	grep -q "not found" $(BUILD)/checks/placed_bad.log
	grep -q "unconstrained endpoint" $(BUILD)/checks/placed_bad.log
	grep -q "unclocked register" $(BUILD)/checks/placed_bad.log
	@echo "damaged placement rejected"
