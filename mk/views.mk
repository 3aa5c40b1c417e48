VIEWS_DIR := build/views
RAM_MODEL := macros/ram_1r1w_128x64/ram_1r1w_128x64.sv
RAM_VIEWS := $(VIEWS_DIR)/ram_1r1w_128x64.lef $(VIEWS_DIR)/ram_1r1w_128x64.lib
KIT_RAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
KIT_RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
DAMAGED_VIEWS := $(VIEWS_DIR)/damaged

.PHONY: views check-views

views: $(RAM_VIEWS)

$(RAM_VIEWS) &: macros/ram_1r1w_128x64/generate.py $(KIT_RAM_LEF) $(KIT_RAM_LIB)
	python3 macros/ram_1r1w_128x64/generate.py $(VIEWS_DIR)

# the damaged copy must be rejected with every planted fault named
check-views: $(RAM_VIEWS)
	python3 tests/check_ram_views.py --lef $(VIEWS_DIR)/ram_1r1w_128x64.lef --lib $(VIEWS_DIR)/ram_1r1w_128x64.lib \
		--model $(RAM_MODEL) --kit-lef $(KIT_RAM_LEF)
	mkdir -p $(DAMAGED_VIEWS)
	sed -f tests/cases/ram_1r1w_128x64_damaged.sed $(VIEWS_DIR)/ram_1r1w_128x64.lef > $(DAMAGED_VIEWS)/ram_1r1w_128x64.lef
	sed -f tests/cases/ram_1r1w_128x64_damaged.sed $(VIEWS_DIR)/ram_1r1w_128x64.lib > $(DAMAGED_VIEWS)/ram_1r1w_128x64.lib
	! python3 tests/check_ram_views.py --lef $(DAMAGED_VIEWS)/ram_1r1w_128x64.lef --lib $(DAMAGED_VIEWS)/ram_1r1w_128x64.lib \
		--model $(RAM_MODEL) --kit-lef $(KIT_RAM_LEF) > $(DAMAGED_VIEWS)/check.log
	! grep -vxF -f $(DAMAGED_VIEWS)/check.log tests/cases/ram_1r1w_128x64_damaged.expected
	@echo "damaged views rejected: $$(grep -c '^FAIL' $(DAMAGED_VIEWS)/check.log) faults"
