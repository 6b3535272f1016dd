SHELL := /bin/bash

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk

PLACED_STAGE ?= place
.PHONY: lint bench equivalence ci signoff clean

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(DESIGN) $(RTL_FILES) rtl/macros/*.sv tb/cells/*.sv

# testbench, coverage-free part of sign-off
bench:
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_bench

# the last netlist of the placement flow, against the RTL
equivalence: build/place/$(DESIGN).odb
	$(call equivalence_check,build/place/$(DESIGN).v)

# the checks of every landing
ci: bench
	$(MAKE) place check_floorplan vt_share
	$(MAKE) equivalence
	$(MAKE) early

clean:
	rm -rf build/*
