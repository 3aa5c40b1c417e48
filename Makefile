SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all test bench mutants early ci clean

all: place-frx_top

include $(wildcard mk/*.mk)

# testbench and mutants through the sign-off command
test bench:
	signoff run signoff/frx_top.toml --only lock,design,bench

mutants:
	signoff run signoff/frx_top.toml --only lock,design,bench,mutants

# constraints and taps before routing, every level
early: place-frx_context place-frx_gather abstract-frx_context abstract-frx_gather synth-frx_top
	signoff run signoff/frx_context.toml --early $(BUILD)/frx_context/3_place.odb
	signoff run signoff/frx_gather.toml --early $(BUILD)/frx_gather/3_place.odb
	signoff run signoff/frx_top.toml --early $(BUILD)/frx_top/synth.v

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
