DESIGN := jacopever_fec

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# slow corner, LVT first
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
export SLOW_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT)
# fast corner, for hold
export FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
# typical corner, for the typical timing view
export TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
# SRAM timing views without power, since the drop analysis gives each SRAM its stated power
SRAMS := fakeram7_64x256 fakeregfile_128x64
export MACRO_LIBS := $(foreach sram,$(SRAMS),build/macros/$(sram).lib)
export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LEF_DIR)/fakeram7_64x256.lef \
  $(LEF_DIR)/fakeregfile_128x64.lef
export RTL_FILES := $(sort $(wildcard rtl/*.sv))

FLOW_SETTINGS := flow/settings.tcl flow/libraries.tcl $(MACRO_LIBS)
CORNER_SETTINGS := flow/settings.tcl flow/route_settings.tcl flow/corners.tcl $(MACRO_LIBS)

build/macros/%.lib: $(LIB_DIR)/%.lib scripts/macro_views.py
	@mkdir -p build/macros
	python3 scripts/macro_views.py $< $@.new
	mv $@.new $@

macro_views: $(MACRO_LIBS)

# run a layout stage: script, log
define layout_stage
	@mkdir -p $(dir $(2))
	$(LAYOUT) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# content stamps: a stage depends on the checksum of its source inputs, and the
# checksum file is rewritten only when the content changes, so a fresh checkout
# with new file dates does not redo a stage that a kept build/ already holds
define content_stamp
build/stamps/$(1).sum: FORCE
	@mkdir -p build/stamps
	@cat $(2) | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk $(MACRO_LIBS)))
$(eval $(call content_stamp,floorplan,flow/floorplan.tcl constraints/func.sdc signoff/start_v1.0.def $(FLOW_SETTINGS)))
$(eval $(call content_stamp,power_grid,flow/power_grid.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,scan_swap,flow/scan_swap.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,global_place,flow/global_place.tcl constraints/func.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,scan_stitch,flow/scan_stitch.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,spares,flow/spares.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,place,flow/place.tcl flow/report_timing.tcl constraints/func.sdc $(FLOW_SETTINGS)))
$(eval $(call content_stamp,repair,flow/repair.tcl flow/report_corners.tcl constraints/func.sdc $(CORNER_SETTINGS)))
$(eval $(call content_stamp,global_route,flow/global_route.tcl flow/report_corners.tcl constraints/func.sdc $(CORNER_SETTINGS)))
$(eval $(call content_stamp,detail_route,flow/detail_route.tcl $(CORNER_SETTINGS)))
$(eval $(call content_stamp,finish,flow/finish.tcl flow/report_corners.tcl constraints/func.sdc $(CORNER_SETTINGS)))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/clock_slew.tcl flow/clock_slew_typical.tcl flow/clock_arrival.tcl flow/report_corners.tcl constraints/func.sdc $(CORNER_SETTINGS)))
$(eval $(call content_stamp,gds,scripts/write_gds.py))
$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_arrival.tcl flow/clock_slew.tcl constraints/func.sdc $(CORNER_SETTINGS)))

# every stamp that covers the SRAM views needs them built first
$(foreach stage,synth floorplan power_grid scan_swap global_place scan_stitch spares place cts repair global_route detail_route finish eco,build/stamps/$(stage).sum): $(MACRO_LIBS)

.PHONY: macro_views drop_maps drop_study clock_report synth floorplan power_grid scan_swap global_place scan_stitch spares place cts repair global_route detail_route finish eco gds check_floorplan vt_share early check_views pin_table FORCE

FORCE:

synth: build/synth/$(DESIGN).v
build/synth/$(DESIGN).v: build/stamps/synth.sum
	@mkdir -p build/synth
	$(SYNTHESIS) $@ > build/synth/synth.log 2>&1 || { tail -n 30 build/synth/synth.log; exit 1; }
	python3 scripts/vt_share.py $@

floorplan: build/floorplan/$(DESIGN).odb
build/floorplan/$(DESIGN).odb: build/synth/$(DESIGN).v build/stamps/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,build/floorplan/floorplan.log)

power_grid: build/power_grid/$(DESIGN).odb
build/power_grid/$(DESIGN).odb: build/floorplan/$(DESIGN).odb build/stamps/power_grid.sum
	$(call layout_stage,flow/power_grid.tcl,build/power_grid/power_grid.log)

scan_swap: build/scan_swap/$(DESIGN).odb
build/scan_swap/$(DESIGN).odb: build/power_grid/$(DESIGN).odb build/stamps/scan_swap.sum
	$(call layout_stage,flow/scan_swap.tcl,build/scan_swap/scan_swap.log)

global_place: build/global_place/$(DESIGN).odb
build/global_place/$(DESIGN).odb: build/scan_swap/$(DESIGN).odb build/stamps/global_place.sum
	$(call layout_stage,flow/global_place.tcl,build/global_place/global_place.log)

scan_stitch: build/scan_stitch/$(DESIGN).odb
build/scan_stitch/$(DESIGN).odb: build/global_place/$(DESIGN).odb build/stamps/scan_stitch.sum
	$(call layout_stage,flow/scan_stitch.tcl,build/scan_stitch/scan_stitch.log)

spares: build/spares/$(DESIGN).odb
build/spares/$(DESIGN).odb: build/scan_stitch/$(DESIGN).odb build/stamps/spares.sum
	$(call layout_stage,flow/spares.tcl,build/spares/spares.log)
	sed -n '/^spare clusters/,$$p' build/spares/spares.log

place: build/place/$(DESIGN).odb
build/place/$(DESIGN).odb: build/spares/$(DESIGN).odb build/stamps/place.sum
	$(call layout_stage,flow/place.tcl,build/place/place.log)
	cat build/place/timing.rpt

cts: build/cts/$(DESIGN).odb
build/cts/$(DESIGN).odb: build/place/$(DESIGN).odb build/stamps/cts.sum
	$(call layout_stage,flow/cts.tcl,build/cts/cts.log)

repair: build/repair/$(DESIGN).odb
build/repair/$(DESIGN).odb: build/cts/$(DESIGN).odb build/stamps/repair.sum
	$(call layout_stage,flow/repair.tcl,build/repair/repair.log)
	cat build/repair/timing.rpt

global_route: build/global_route/$(DESIGN).odb
build/global_route/$(DESIGN).odb: build/repair/$(DESIGN).odb build/stamps/global_route.sum
	$(call layout_stage,flow/global_route.tcl,build/global_route/global_route.log)
	cat build/global_route/timing.rpt

detail_route: build/detail_route/$(DESIGN).odb
build/detail_route/$(DESIGN).odb: build/global_route/$(DESIGN).odb build/stamps/detail_route.sum
	$(call layout_stage,flow/detail_route.tcl,build/detail_route/detail_route.log)

finish: build/finish/$(DESIGN).odb
build/finish/$(DESIGN).odb: build/detail_route/$(DESIGN).odb build/stamps/finish.sum
	$(call layout_stage,flow/finish.tcl,build/finish/finish.log)
	cat build/finish/timing.rpt

# fixes of the last misses on the routed layout, or a copy where none is left; the clock slew at TT
# is read in a session of its own before and after
clock_slew_session = CLOCK_SLEW_DB=$(1).odb CLOCK_SLEW_SPEF=$(1).spef CLOCK_SLEW_REPORT=$(2) \
	$(LAYOUT) flow/clock_slew_typical.tcl > $(2:.rpt=.log) 2>&1 || { tail -n 30 $(2:.rpt=.log); exit 1; }
eco: build/final/$(DESIGN).odb
build/final/$(DESIGN).odb: build/finish/$(DESIGN).odb build/stamps/eco.sum
	@mkdir -p build/final
	$(call clock_slew_session,build/finish/$(DESIGN),build/final/clock_slew_finish.rpt)
	grep "^clock slew at TT" build/final/clock_slew_finish.log
	$(call layout_stage,flow/eco.tcl,build/final/eco.log)
	$(call clock_slew_session,build/final/$(DESIGN),build/final/clock_slew.rpt)
	grep "^clock slew at TT" build/final/clock_slew.log
	cat build/final/timing.rpt

gds: build/final/$(DESIGN).gds
build/final/$(DESIGN).gds: build/final/$(DESIGN).odb build/stamps/gds.sum
	GDS_DEF=build/final/$(DESIGN).def GDS_OUT=$@ $(PYTHON_EXE) scripts/write_gds.py

check_floorplan: build/power_grid/$(DESIGN).odb build/$(PLACED_STAGE)/$(DESIGN).odb
	CHECK_STAGE=floorplan CHECK_DEF=build/power_grid/$(DESIGN).def openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=build/$(PLACED_STAGE)/$(DESIGN).def openroad -exit -no_init scripts/check_floorplan.tcl

vt_share: build/$(PLACED_STAGE)/$(DESIGN).odb
	python3 scripts/vt_share.py build/synth/$(DESIGN).v
	python3 scripts/vt_share.py build/$(PLACED_STAGE)/$(DESIGN).def

early: build/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early build/place/$(DESIGN).def --out build/signoff_early

# layout picture of a stage's DEF
image: build/$(PLACED_STAGE)/$(DESIGN).odb
	IMAGE_DEF=build/$(PLACED_STAGE)/$(DESIGN).def IMAGE_PNG=build/$(PLACED_STAGE)/$(DESIGN).png $(PYTHON_EXE) scripts/layout_image.py

# drop maps of each rail from a sign-off drop run, such as --only power,ir --out build/sb_ir
IR_RUN ?= build/sb_ir
drop_maps:
	python3 scripts/drop_map.py $(IR_RUN)/ir/VDD.voltage.csv VDD 0.7 doc/images/drop_vdd.png signoff/$(DESIGN).toml
	python3 scripts/drop_map.py $(IR_RUN)/ir/VSS.voltage.csv VSS 0.7 doc/images/drop_vss.png signoff/$(DESIGN).toml

# drop of one rail on the same layout and power, with the layers in IDEAL made ideal
NET ?= VDD
drop_study:
	@mkdir -p build/drop_study
	DROP_DEF=$(IR_RUN)/layout/final.def DROP_POWER=$(IR_RUN)/power/instances.tsv DROP_NET=$(NET) DROP_IDEAL="$(IDEAL)" \
	  DROP_VOLTAGES=build/drop_study/$(NET).csv openroad -exit -no_init -threads 2 scripts/drop_by_layer.tcl \
	  > build/drop_study/$(NET).log 2>&1 || { tail -n 20 build/drop_study/$(NET).log; exit 1; }
	@grep -E '^(power|RESULT)' build/drop_study/$(NET).log

# clock tree figures of a stage's DEF, by clock and corner
# with extracted parasitics where the stage has them
clock_report: build/$(PLACED_STAGE)/$(DESIGN).odb
	CLOCK_DEF=build/$(PLACED_STAGE)/$(DESIGN).def $(if $(wildcard build/$(PLACED_STAGE)/$(DESIGN).spef),CLOCK_SPEF=build/$(PLACED_STAGE)/$(DESIGN).spef) CLOCK_REPORT=build/$(PLACED_STAGE)/clock.rpt $(LAYOUT) scripts/clock_report.tcl > build/$(PLACED_STAGE)/clock_report.log 2>&1 || { tail -n 20 build/$(PLACED_STAGE)/clock_report.log; exit 1; }
	cat build/$(PLACED_STAGE)/clock.rpt

# hand-off views of the final layout
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
  $(foreach corner,ss ff tt,$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,func shift,$(HANDOFF)/$(DESIGN)_$(mode).sdc)
# the timing views that the check reads for setup and for hold
CHECK_LIBERTY ?= $(HANDOFF)/$(DESIGN)_ss.lib
HOLD_LIBERTY ?= $(HANDOFF)/$(DESIGN)_ff.lib

$(eval $(call content_stamp,handoff_layout,flow/handoff_layout.tcl $(FLOW_SETTINGS)))
$(eval $(call content_stamp,handoff_sdc,flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc $(CORNER_SETTINGS)))
$(eval $(call content_stamp,handoff_timing,flow/handoff_timing.tcl flow/settings.tcl))

# run a hand-off session: environment, script, log
define view_session
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(1) $(LAYOUT_VIEWS) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# The GDS and the extraction are the final ones, linked. ASAP7 has one set of extraction rules, so the
# three corners' SPEF files are the same nominal extraction.
$(HANDOFF)/$(DESIGN).gds: build/final/$(DESIGN).gds
	@mkdir -p $(HANDOFF)
	ln -f $< $@

$(HANDOFF)/$(DESIGN)_%.spef: build/final/$(DESIGN).odb
	@mkdir -p $(HANDOFF)
	ln -f build/final/$(DESIGN).spef $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v &: build/final/$(DESIGN).odb build/stamps/handoff_layout.sum
	$(call view_session,,flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log)

$(HANDOFF)/$(DESIGN)_%.sdc: build/final/$(DESIGN).odb build/stamps/handoff_sdc.sum
	$(call view_session,HANDOFF_MODE=$*,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# The timing views are written from the functional constraints less their input drivers, which a
# model can count into every arc of the clock and data pins.
$(HANDOFF_WORK)/views.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF_WORK)/views.sdc build/stamps/handoff_timing.sum
	$(call view_session,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_LIBERTY=$@,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$*.log)

# port slack of a timing view against the netlist with its SPEF: corner, view
define check_view
	$(call view_session,CHECK_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc,scripts/port_budgets.tcl,$(HANDOFF_WORK)/port_budgets_$(1).log)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) CHECK_CORNER=$(1) CHECK_LIBERTY=$(2) \
	  $(LAYOUT_VIEWS) scripts/check_views.tcl > $(HANDOFF_WORK)/check_views_$(1).log 2>&1; verdict=$$?; \
	  if grep -q '^VIEWS ' $(HANDOFF_WORK)/check_views_$(1).log; then sed -n '/slack at/,$$p' $(HANDOFF_WORK)/check_views_$(1).log; \
	  else tail -n 30 $(HANDOFF_WORK)/check_views_$(1).log; verdict=1; fi; \
	  exit $$verdict
endef

# setup at SS and hold at FF
check_views: $(HANDOFF_VIEWS)
	$(call check_view,ss,$(CHECK_LIBERTY))
	$(call check_view,ff,$(HOLD_LIBERTY))

# pin order table of the integration notes, from the final DEF
pin_table: build/final/$(DESIGN).odb
	python3 scripts/pin_table.py build/final/$(DESIGN).def doc/integration.rst
