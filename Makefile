SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test bench mutants coverage early signoff ci clean

all: final-frx_top

# the ECO revision's rules take lists from the placement and routing rules, so they are read last
include $(filter-out mk/eco.mk,$(wildcard mk/*.mk))
include mk/eco.mk

# testbench and mutants through the sign-off command
test bench:
	signoff run signoff/frx_top.toml --only lock,design,bench

mutants:
	signoff run signoff/frx_top.toml --only lock,design,bench,mutants

coverage:
	signoff run signoff/frx_top.toml --only lock,design,bench,coverage

# constraints and taps before routing, every level
early: place-frx_context place-frx_gather abstract-frx_context abstract-frx_gather synth-frx_top
	signoff run signoff/frx_context.toml --early $(BUILD)/frx_context/3_place.odb
	signoff run signoff/frx_gather.toml --early $(BUILD)/frx_gather/3_place.odb
	signoff run signoff/frx_top.toml --early $(BUILD)/frx_top/synth.v -D context_views=. -D gather_views=.

# every level to gds and its views, then the sign-off command on each level and the project's own checks.
# Each step runs whatever the ones before it gave, and the target fails at the end if any of them failed.
SIGNOFF_STEPS := signoff-frx_context signoff-frx_gather signoff-frx_top scan-shift check-floorplan fourstate clock-report \
	vt-share flat-timing check-clock-waveform signoff-frx_context-eco signoff-frx_top-eco scan-shift-eco fourstate-eco

signoff: final-frx_context final-frx_gather views-frx_context views-frx_gather final-frx_top eco
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-%:
	signoff run signoff/$*.toml

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
