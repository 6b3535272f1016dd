SHELL := /bin/bash

.DEFAULT_GOAL := place

# the stage whose layout the checks read; the flow's rules take it at parse time
PLACED_STAGE ?= place

include tools/tools.mk
include tools/views.mk
include flow/flow.mk
include verification/checks.mk

.PHONY: lint bench equivalence ci ci_source ci_layout signoff handoff frozen_start clean

lint:
	verilator --lint-only -Wall -Wno-MULTITOP -Wno-TICKCOUNT --top-module $(DESIGN) $(RTL_FILES) rtl/macros/*.sv tb/cells/*.sv

# testbench and mutants, the part of sign-off that needs only the sources
bench: $(MACRO_LIBS)
	signoff lock
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff_bench

# the last netlist of the placement flow, against the RTL
equivalence: build/place/$(DESIGN).odb
	$(call equivalence_check,build/place/$(DESIGN).v)

# the checks of every landing, the source checks beside the layout ones, after the SRAM views that both read
ci:
	$(MAKE) macro_views
	$(MAKE) -j2 ci_source ci_layout

ci_source:
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) directed
	$(MAKE) flip_bound

ci_layout:
	$(MAKE) place
	$(MAKE) check_floorplan vt_share scan_shift xcheck
	$(MAKE) equivalence
	$(MAKE) early

# the project's own checks of the final layout, beside the sign-off command
FINAL_CHECKS := check_floorplan vt_share clock_report scan_shift xcheck

# from a clean checkout: every stage to GDS, the whole sign-off, then the own checks on the final layout
# six jobs keep the whole run within memory at this size
SIGNOFF_JOBS ?= 6

signoff: build/final/$(DESIGN).gds
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --record; verdict=$$?; \
	$(MAKE) $(FINAL_CHECKS) PLACED_STAGE=final || verdict=1; \
	exit $$verdict

# views for chip integration from the final layout, their check and the manifest
handoff: $(HANDOFF_VIEWS)
	$(MAKE) check_views
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK)/check_views_ss.log $(HANDOFF_WORK)/check_views_ff.log

# the outline, pins and SRAMs that the [frozen] check compares with, from the final layout of the
# release built at its tag in a checkout of its own
FROZEN_RELEASE := v1.0

frozen_start:
	rm -rf build/frozen_release
	git worktree prune
	git worktree add --detach build/frozen_release $(FROZEN_RELEASE)
	mkdir -p build/frozen_release/build
	$(MAKE) -C build/frozen_release build/final/$(DESIGN).odb
	python3 scripts/frozen_start.py build/frozen_release/build/final/$(DESIGN).def $(FROZEN_RELEASE) signoff/start_$(FROZEN_RELEASE).def

clean:
	rm -rf build/*
