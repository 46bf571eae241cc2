# Likasi-ALF: synthesis, layout and sign-off of alf_top
# Stages restart from the first one whose inputs' contents changed; the commands are in tools/.

include tools/flow.mk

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

.PHONY: ci model-test function layout-early equiv equiv-synth all synth floorplan place cts route final picture check signoff early lint sim model clean FORCE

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
	@$(stamp) $@ $(BUILD)/floorplan.odb $(kit_scripts) flow/place.tcl $(FUNC_SDC)

$(BUILD)/place.odb: $(BUILD)/place.sha
	SDC=$(FUNC_SDC) $(call run_layout,place)

# Clock tree
cts: $(BUILD)/cts.odb

$(BUILD)/cts.sha: $(BUILD)/place.odb FORCE
	@$(stamp) $@ $(BUILD)/place.odb $(kit_scripts) flow/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/cts.odb: $(BUILD)/cts.sha
	SDC=$(FUNC_SDC) $(call run_layout,cts)

# Routing
route: $(BUILD)/route.odb

$(BUILD)/route.sha: $(BUILD)/cts.odb FORCE
	@$(stamp) $@ $(BUILD)/cts.odb $(kit_scripts) flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(BUILD)/route.odb: $(BUILD)/route.sha
	SDC=$(FUNC_SDC) $(call run_layout,route)

# Final database, GDS and hand-off views
final: $(BUILD)/final.odb

$(BUILD)/final.sha: $(BUILD)/route.odb FORCE
	@$(stamp) $@ $(BUILD)/route.odb $(kit_scripts) flow/final.tcl

$(BUILD)/final.odb: $(BUILD)/final.sha
	$(call run_layout,final)

# Picture of the newest layout
picture: $(BUILD)/place.odb
	PICTURE_DEF=$(BUILD)/place.def PICTURE=$(BUILD)/layout.png PICTURE_WIDTH=800 $(run_picture) flow/picture.tcl

# Floorplan and scan targets
check: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/floorplan.def CHECK_STAGE=floorplan $(run_check) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place.def CHECK_STAGE=place $(run_check) scripts/check_floorplan.tcl

# Sign-off
signoff: final
	$(run_signoff)

early: $(BUILD)/place.odb
	$(run_early) $(BUILD)/place.def --out build/signoff/early

# Continuous integration: the checks of every landing
ci:
	scripts/ci.sh

model-test:
	python3 model/test_model.py

function:
	$(run_signoff) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

layout-early: $(BUILD)/place.odb
	$(run_signoff) -D stage=place --only placement,macros,grid --out build/signoff/layout_early -j $(THREADS)

# Equivalence of the placed netlist, and of the synthesized one, against the RTL
equiv: $(BUILD)/place.odb
	NETLIST_DEF=$(BUILD)/place.def NETLIST_OUT=$(BUILD)/place.v $(call run_layout,netlist)
	$(run_equiv) $(BUILD)/place.v $(BUILD)/equiv_place

equiv-synth: $(BUILD)/synth.v
	$(run_equiv) $(BUILD)/synth.v $(BUILD)/equiv_synth

# RTL and model
lint:
	$(run_lint)

sim:
	$(run_sim)

model:
	python3 model/gen_cases.py

clean:
	rm -rf $(BUILD)
