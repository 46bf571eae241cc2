# Likasi-ALF: synthesis, layout and sign-off of alf_top
# Stages restart from the first one whose inputs' contents changed; the commands are in tools/.

include tools/flow.mk $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

TOP := alf_top
BUILD ?= build/alf
THREADS ?= 8
LANES ?=
SEED ?= 1
TEST ?= workload
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x32
FUNC_SDC := constraints/alf_func.sdc
SHIFT_SDC := constraints/alf_shift.sdc

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

design = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')
ifneq ($(wildcard design.json),)
RTL_FILES := $(call design," ".join(design["files"]))
BENCH_TOP := $(call design,design["bench"]["top"])
BENCH_FILES := $(call design," ".join(design["bench"]["files"]))
else
RTL_FILES := rtl/alf_pkg.sv $(filter-out rtl/alf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

export TOP BUILD THREADS LANES PLATFORM_DIR MACROS RTL_FILES

stamp := scripts/stamp.sh
kit_scripts := flow/kit.tcl flow/settings.tcl
timing_scripts := flow/constraints.tcl flow/report.tcl $(FUNC_SDC)

.PHONY: check-unknown check-scan check-scan-cts check-cts equiv-cts ci sources model-test function layout-early equiv equiv-synth equiv-final all synth floorplan place repair cts groute route final picture views check check-final signoff signoff-timing early lint sim model clean FORCE

all: place

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.sha: FORCE
	@$(stamp) $@ $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)

$(BUILD)/synth.v: $(BUILD)/synth.sha
	$(run_synthesis) 2>&1 | tee $(BUILD)/synth.log

# Floorplan, scan flops, power grid and pins
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.sha: $(BUILD)/synth.v FORCE
	@$(stamp) $@ $(BUILD)/synth.v $(kit_scripts) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sha
	$(call run_layout,floorplan)

# Placement
place: $(BUILD)/place.odb

$(BUILD)/place.sha: $(BUILD)/floorplan.odb FORCE
	@$(stamp) $@ $(BUILD)/floorplan.odb $(kit_scripts) $(timing_scripts) flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl

$(BUILD)/place.odb: $(BUILD)/place.sha
	SDC=$(FUNC_SDC) $(call run_layout,place)

# Electrical and setup repair of the placement
repair: $(BUILD)/repair.odb

$(BUILD)/repair.sha: $(BUILD)/place.odb FORCE
	@$(stamp) $@ $(BUILD)/place.odb $(kit_scripts) $(timing_scripts) flow/repair.tcl

$(BUILD)/repair.odb: $(BUILD)/repair.sha
	SDC=$(FUNC_SDC) $(call run_layout,repair)

# Clock tree
cts: $(BUILD)/cts.odb

$(BUILD)/cts.sha: $(BUILD)/repair.odb FORCE
	@$(stamp) $@ $(BUILD)/repair.odb $(kit_scripts) $(timing_scripts) flow/settings_cts.tcl flow/cts.tcl flow/macro_clocks.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	SDC=$(FUNC_SDC) $(call run_layout,cts)

# Global route and its repair
groute: $(BUILD)/groute.odb

$(BUILD)/groute.sha: $(BUILD)/cts.odb FORCE
	@$(stamp) $@ $(BUILD)/cts.odb $(kit_scripts) $(timing_scripts) flow/settings_route.tcl flow/groute.tcl

$(BUILD)/groute.odb: $(BUILD)/groute.sha
	SDC=$(FUNC_SDC) $(call run_layout,groute)

# Detailed route
route: $(BUILD)/route.odb

$(BUILD)/route.sha: $(BUILD)/groute.odb FORCE
	@$(stamp) $@ $(BUILD)/groute.odb $(kit_scripts) $(timing_scripts) flow/settings_route.tcl flow/route.tcl

$(BUILD)/route.odb: $(BUILD)/route.sha
	SDC=$(FUNC_SDC) $(call run_layout,route)

# Final database with fill, netlist, GDS and picture
final: $(BUILD)/final.odb $(BUILD)/final.gds $(BUILD)/layout.png

$(BUILD)/final.sha: $(BUILD)/route.odb FORCE
	@$(stamp) $@ $(BUILD)/route.odb $(kit_scripts) $(timing_scripts) flow/settings_route.tcl flow/final.tcl flow/scan_trace.tcl $(BUILD)/scan_chains.txt

$(BUILD)/final.odb: $(BUILD)/final.sha
	SDC=$(FUNC_SDC) $(call run_layout,final)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(run_gds) $(BUILD)/final.def $@

$(BUILD)/layout.png: $(BUILD)/final.odb flow/picture.py
	$(run_picture) $(BUILD)/final.def $@

picture: $(BUILD)/layout.png

# Hand-off views: GDS, abstract, netlist, constraints, and a timing model and parasitics for each corner
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/alf_func.sdc $(VIEWS)/alf_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef)

$(BUILD)/views.sha: $(BUILD)/final.odb FORCE
	@$(stamp) $@ $(BUILD)/final.odb flow/views_abstract.tcl flow/views_timing.tcl $(FUNC_SDC)

$(VIEWS)/$(TOP).lef: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	$(call run_views,abstract,views_abstract)

# The models are written without set_driving_cell, since it would add the buffer's delay to every
# input arc and the top drives the ports with its own cells
$(BUILD)/alf_func_model.sdc: $(BUILD)/views.sha
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $@

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(BUILD)/views.sha $(BUILD)/alf_func_model.sdc
	mkdir -p $(VIEWS)
	CORNER=$* SDC=$(BUILD)/alf_func_model.sdc $(call run_views,$*,views_timing)

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(BUILD)/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# Floorplan and scan targets
check: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(run_check) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place.def CHECK_STAGE=place $(run_check) scripts/check_floorplan.tcl

check-final: $(BUILD)/final.odb
	CHECK_DEF=$(BUILD)/final.def CHECK_STAGE=final $(run_check) scripts/check_floorplan.tcl

check-cts: $(BUILD)/cts.odb
	CHECK_DEF=$(BUILD)/cts.def CHECK_STAGE=cts $(run_check) scripts/check_floorplan.tcl

# Sign-off: every stage to GDS and the views, the sign-off command, then our own checks; then the same
# for the ECO of release 1.1 on that database (make/eco.mk), for the 1.25 GHz grade of release 2.0
# (make/grade.mk), for the grade with spare cells of release 2.1 (make/spare.mk), for the metal-only
# ECO of release 2.2 on 2.1's database (make/spare_eco.mk) and for the grade laid out again for power
# of release 2.3 (make/spare_lp.mk), for the 4K derivative of release 3.0 (make/variant_4k.mk) and for
# 2.3's netlist laid out again with fewer hold cells, release 2.4 (make/variant_ar.mk)
signoff: final handoff eco-handoff eco-synth grade-handoff spare-handoff eco2-handoff lp-handoff 4k-handoff ar-handoff
	status=0; \
	SIGNOFF_RUN="$(run_signoff)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_eco)" SIGNOFF_LOG=build/signoff_eco1 SIGNOFF_CHECKS="$(ECO_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_grade)" SIGNOFF_LOG=build/signoff_grade SIGNOFF_CHECKS="$(GRADE_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_spare)" SIGNOFF_LOG=build/signoff_spare SIGNOFF_CHECKS="$(SPARE_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_eco2)" SIGNOFF_LOG=build/signoff_eco2 SIGNOFF_CHECKS="$(ECO2_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_lp)" SIGNOFF_LOG=build/signoff_lp SIGNOFF_CHECKS="$(LP_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_4k)" SIGNOFF_LOG=build/signoff_4k SIGNOFF_CHECKS="$(K4_CHECKS)" scripts/signoff.sh || status=1; \
	SIGNOFF_RUN="$(run_signoff_ar)" SIGNOFF_LOG=build/signoff_ar SIGNOFF_CHECKS="$(AREC_CHECKS)" scripts/signoff.sh || status=1; \
	exit $$status

# Timing, electrical and clock checks alone, on the final layout
signoff-timing: $(BUILD)/final.odb
	$(run_signoff_timing)

early: $(BUILD)/place.odb
	$(run_early) $(BUILD)/place.def --out build/signoff/early

# Continuous integration: the checks of every landing
ci:
	scripts/ci.sh

# The sources of every level, copied and patched
sources: eco-src grade-src spare-src eco2-src lp-src 4k-src ar-src

model-test:
	python3 model/test_model.py

function:
	$(run_signoff) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

layout-early: $(BUILD)/place.odb
	$(run_signoff) -D stage=place --only placement,macros,grid --out build/signoff/layout_early -j $(THREADS)

# Equivalence of the placed, synthesized and final netlists against the RTL
equiv: $(BUILD)/place.odb
	NETLIST_DEF=$(BUILD)/place.def NETLIST_OUT=$(BUILD)/place.v $(call run_layout,netlist)
	$(run_equiv) $(BUILD)/place.v $(BUILD)/equiv_place

equiv-synth: $(BUILD)/synth.v
	$(run_equiv) $(BUILD)/synth.v $(BUILD)/equiv_synth

equiv-final: $(BUILD)/final.v
	$(run_equiv) $(BUILD)/final.v $(BUILD)/equiv_final

# A level whose clock tree step stitches the chains again is checked on that step's netlist too
$(BUILD)/cts.v: $(BUILD)/cts.odb
	NETLIST_DEF=$(BUILD)/cts.def NETLIST_OUT=$(BUILD)/cts.v $(call run_layout,netlist)

equiv-cts: $(BUILD)/cts.v
	$(run_equiv) $(BUILD)/cts.v $(BUILD)/equiv_cts

check-scan-cts: $(BUILD)/cts.v
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_scan.py --netlist $(BUILD)/cts.v --chains $(BUILD)/scan_chains.txt \
	  --work $(BUILD)/verif/scan_cts

# Own checks: no unknown control output after reset (RTL and synthesized netlist), scan shift
check-unknown: $(BUILD)/synth.v
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --netlist $(BUILD)/synth.v

$(BUILD)/final.v: $(BUILD)/final.odb
	NETLIST_DEF=$(BUILD)/final.def NETLIST_OUT=$(BUILD)/final.v $(call run_layout,netlist)

check-scan: $(BUILD)/final.v
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_scan.py --netlist $(BUILD)/final.v --chains $(BUILD)/scan_chains.txt

# RTL and model
lint:
	$(run_lint)

sim:
	$(run_sim)

model:
	python3 model/gen_cases.py

clean:
	rm -rf $(BUILD)

# Further targets, a file for each group
include $(sort $(wildcard make/*.mk))
