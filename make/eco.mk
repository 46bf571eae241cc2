# Release 1.1: the ECO on the routed database of release 1.0
# The patches in eco/ are applied to a copy of the sources in $(ECO)/src, which is synthesized as the
# reference for equivalence; the layout stage edits 1.0's final database into $(ECO)/final.odb.

ECO ?= build/eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CONFIG := signoff/alf_eco1.toml
ECO_CHECKS := eco-check-final eco-check-unknown eco-check-scan eco-equiv-final eco-stall
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv model/*.py tests/cases/*)) design.json

.PHONY: eco eco-src eco-synth eco-early eco-handoff eco-check-final eco-check-unknown eco-check-scan eco-equiv-final \
  eco-stall eco-signoff eco-function eco-picture

# Layout of 1.1 from 1.0's final database, with its GDS, picture and hand-off views
eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/layout.png $(ECO)/eco_cells.png

# Patched sources
# The case files are written again by the patched generator; each case of 1.0 must come out the
# same, since 1.1 changes nothing for a stream that 1.0 specifies.
eco-src: $(ECO)/design.json

$(ECO)/src.sha: FORCE
	@$(stamp) $@ $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO)/design.json: $(ECO)/src.sha scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py > gen_cases.log
	for case in tests/cases/*.hex; do \
	  cmp $$case $(ECO_SRC)/$$case || { echo "1.1 model changes $$case"; exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SRC) > $@

# Function checks of 1.1 (RTL and bench), as CI runs them
eco-function: $(ECO)/design.json
	cd $(ECO_SRC) && python3 model/test_model.py
	$(run_signoff_eco) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function -j $(THREADS)

# The rules below run in the make of 1.0's build; the hand-off views of 1.1 are made by a second make
# with BUILD set to the ECO's folder
ifneq ($(abspath $(BUILD)),$(abspath $(ECO)))

# Synthesis of the patched RTL: the reference for equivalence, and the netlist of the early checks,
# since 1.1's layout is made only from 1.0's routed database
eco-synth: $(ECO)/synth.v

eco-early: $(ECO)/synth.v
	$(run_signoff_eco) --early $(ECO)/synth.v --out build/signoff/eco_early

$(ECO)/synth.sha: $(ECO)/design.json FORCE
	@$(stamp) $@ $(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC)

$(ECO)/synth.v: BUILD := $(ECO)
$(ECO)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/synth.v: $(ECO)/synth.sha
	$(run_synthesis) 2>&1 | tee $(ECO)/synth.log


# ECO layout stage on 1.0's final database
$(ECO)/layout.sha: $(BUILD)/final.odb FORCE
	@$(stamp) $@ $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(kit_scripts) flow/settings_route.tcl flow/report.tcl \
	  flow/scan_trace.tcl $(FUNC_SDC) eco/layout.tcl

$(ECO)/final.odb: $(ECO)/layout.sha
	mkdir -p $(ECO)
	ECO=$(ECO) START=$(BUILD)/final.odb SDC=$(FUNC_SDC) $(run_eco)
	cp $(BUILD)/scan_chains.txt $(ECO)/scan_chains.txt

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.py
	$(run_gds) $(ECO)/final.def $@

$(ECO)/layout.png: $(ECO)/final.odb flow/picture.py
	$(run_picture) $(ECO)/final.def $@

# Close-up of the added cells and the nets routed again
eco-picture: $(ECO)/eco_cells.png

$(ECO)/eco_cells.png: $(ECO)/final.odb eco/picture.py
	$(run_picture_eco) $(ECO)/final.def $(ECO)/eco_changes.txt $@

# Hand-off views of 1.1, made and read back by the 1.0 rules in the ECO's folder
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO) -o $(ECO)/final.odb -o $(ECO)/final.gds -o $(ECO)/final.v

eco-handoff: eco
	$(eco_make) handoff

# Own checks on 1.1
eco-check-final: $(ECO)/final.odb
	CHECK_DEF=$(ECO)/final.def CHECK_STAGE=final $(run_check) scripts/check_floorplan.tcl

# The netlist run takes the ECO's final netlist, which holds the new cells
eco-check-unknown: $(ECO)/final.odb $(ECO)/design.json
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(ECO)/design.json --work $(ECO)/verif/unknown
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(ECO)/design.json --work $(ECO)/verif/unknown \
	  --netlist $(ECO)/final.v

eco-check-scan: $(ECO)/final.odb
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_scan.py --netlist $(ECO)/final.v --chains $(ECO)/scan_chains.txt \
	  --work $(ECO)/verif/scan

eco-equiv-final: $(ECO)/final.odb $(ECO)/design.json
	DESIGN=$(ECO)/design.json $(run_equiv) $(ECO)/final.v $(ECO)/equiv_final

eco-stall: $(ECO)/final.odb $(ECO)/design.json
	STALL_SIM="$(stall_sim)" python3 scripts/stall_test.py --design $(ECO)/design.json --netlist $(ECO)/final.v \
	  --seeds "$(STALL_SEEDS)" --work $(ECO)/stall

# Sign-off of 1.1 and its own checks
eco-signoff: eco-handoff $(ECO)/synth.v
	SIGNOFF_RUN="$(run_signoff_eco)" SIGNOFF_LOG=build/signoff_eco1 SIGNOFF_CHECKS="$(ECO_CHECKS)" scripts/signoff.sh

endif
