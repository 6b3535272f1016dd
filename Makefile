SHELL := /bin/bash

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk

PLACED_STAGE ?= place
BENCH_FILES := model/jfec_model_pkg.sv tb/jfec_bench_pkg.sv tb/jacopever_fec_tb.sv

.PHONY: lint bench equivalence ci signoff clean

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(DESIGN) $(RTL_FILES) rtl/macros/*.sv tb/cells/*.sv

# testbench, coverage-free part of sign-off
bench:
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_bench

# the netlist that CI places last, against the RTL
equivalence: build/scan_stitch/$(DESIGN).odb
	$(call equivalence_check,build/scan_stitch/$(DESIGN).v)

# the checks of every landing
ci: bench
	$(MAKE) PLACED_STAGE=scan_stitch scan_stitch check_floorplan vt_share
	$(MAKE) equivalence
	$(MAKE) early

clean:
	rm -rf build/*
