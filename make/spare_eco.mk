# Release 2.2: a metal-only ECO on the spare base of release 2.1 (level alf_1g25_eco1)
# 2.1's copy of the sources with 2.2's patches (RTL, model, case generator, bench, hand-off) is written
# to $(ECO2)/src and synthesized there as the reference for equivalence. The layout is 2.1's final
# routed database, rewired in metal by the ECO stage: spare cells are joined to the logic and only
# their nets are routed again. Releases 1.0 to 2.1 are not touched.

ECO2 ?= build/alf_1g25_eco1
ECO2_SRC := $(ECO2)/src
ECO2_DIR := alf_1g25_eco1
ECO2_CONFIG := signoff/alf_1g25_eco1.toml
# The RTL patch alone can be left out (sign-off's fault build); planted faults come last
ECO2_RTL_PATCH ?= $(ECO2_DIR)/patches/rtl.patch
ECO2_PATCHES ?=
ECO2_FIXED_PATCHES := $(ECO2_DIR)/patches/model.patch $(ECO2_DIR)/patches/bench.patch \
  $(filter-out $(addprefix $(ECO2_DIR)/patches/,rtl.patch model.patch bench.patch),$(sort $(wildcard $(ECO2_DIR)/patches/*.patch)))
ECO2_CHECKS := eco2-check-final eco2-check-unknown eco2-check-scan eco2-equiv-final eco2-stall eco2-meet-netlist \
  eco2-check-coef eco2-check-spares
ECO2_OWN := $(sort $(shell find $(ECO2_DIR) -type f 2>/dev/null))
# The packets run, which plays 2.2's long packets, joins the grade's runs on the final netlist
ECO2_NETLIST_RUNS = $(GRADE_MEET_RUNS),+test=packets +seed=1

eco2_make = $(MAKE) --no-print-directory -C $(ECO2_SRC) BUILD=$(abspath $(ECO2)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt flow/settings_spare.tcl flow/spares.tcl"
# The layout files of 2.2 are the ECO stage's, so the make in the copy takes them as made
eco2_layout_make = $(eco2_make) -o $(abspath $(ECO2))/final.odb -o $(abspath $(ECO2))/final.gds \
  -o $(abspath $(ECO2))/final.v -o $(abspath $(ECO2))/layout.png
eco2_spare_files = --def $(ECO2)/final.def --netlist $(ECO2)/final.v --floorplan $(SPARE)/floorplan.def \
  --chains $(ECO2)/scan_chains.txt --used $(ECO2)/eco_spares.txt

.PHONY: eco2 eco2-src eco2-synth eco2-early eco2-function eco2-handoff eco2-picture $(ECO2_CHECKS) eco2-signoff

ifneq ($(abspath $(BUILD)),$(abspath $(ECO2)))

# Sources
# The case files are written again by the patched generator; each case of 2.1 must come out the
# same, since 2.2 changes nothing for a stream that 2.1 specifies.
eco2-src: $(ECO2)/design.json

$(ECO2)/src.sha: $(SPARE)/design.json FORCE
	@$(stamp) $@ $(SPARE)/src.sha $(ECO2_OWN) $(ECO2_RTL_PATCH) $(ECO2_PATCHES) make/spare_eco.mk

$(ECO2)/design.json: $(ECO2)/src.sha
	rm -rf $(ECO2_SRC)
	cp -r $(SPARE_SRC) $(ECO2_SRC)
	find $(ECO2_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cp -r $(ECO2_DIR)/flow $(ECO2_SRC)/
	for patch in $(ECO2_RTL_PATCH) $(ECO2_FIXED_PATCHES) $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	cd $(ECO2_SRC) && python3 model/gen_cases.py > gen_cases.log
	for case in $(SPARE_SRC)/tests/cases/*.hex; do \
	  cmp $$case $(ECO2_SRC)/tests/cases/$$(basename $$case) || { echo "2.2 model changes $$(basename $$case)"; exit 1; }; \
	done
	python3 scripts/grade_design.py $(ECO2_SRC) $(GRADE_PERIOD_NS) --root --sdc $(GRADE_DIR)/constraints/alf_func.sdc > $@

# Function checks of 2.2 (model, RTL and bench, with coverage and mutants), as CI runs them
eco2-function: $(ECO2)/design.json
	cd $(ECO2_SRC) && python3 model/test_model.py
	$(run_signoff_eco2) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_function -j $(THREADS)

# Synthesis of the patched RTL in the copy: the reference for equivalence, and the netlist of the early
# checks, since 2.2's layout is made only from 2.1's routed database
eco2-synth: eco2-src
	$(eco2_make) synth

eco2-early: eco2-synth
	$(run_signoff_eco2) --early $(ECO2)/synth.v --out build/signoff/eco2_early

# ECO stage on 2.1's final database: the query, room and plan on the database; the edit and its routing
# in a scratch session from the DEF, with the neighbouring nets held; the routed nets spliced into 2.1's
# DEF; and the final database and reports
$(ECO2)/layout.sha: spare-final eco2-src FORCE
	@$(stamp) $@ $(SPARE)/final.odb $(SPARE)/final.def $(addprefix $(ECO2_SRC)/,flow/kit.tcl flow/settings.tcl \
	  flow/settings_route.tcl flow/report.tcl flow/scan_trace.tcl constraints/alf_func.sdc) \
	  $(sort $(wildcard $(ECO2_DIR)/flow/*))

$(ECO2)/final.odb: $(ECO2)/layout.sha
	mkdir -p $(ECO2)
	cp $(SPARE)/scan_chains.txt $(ECO2)/scan_chains.txt
	cd $(ECO2_SRC) && ECO=$(abspath $(ECO2)) START=$(abspath $(SPARE))/final.odb SDC=constraints/alf_func.sdc \
	  $(call run_eco2,eco_spare)
	cd $(ECO2_SRC) && ECO=$(abspath $(ECO2)) START_DEF=$(abspath $(SPARE))/final.def $(call run_eco2,eco_route)
	python3 $(ECO2_DIR)/flow/splice_nets.py $(SPARE)/final.def $(ECO2)/route.def $(ECO2)/eco_edit.txt $(ECO2)/final.def
	cd $(ECO2_SRC) && BUILD=$(abspath $(ECO2)) ECO=$(abspath $(ECO2)) SDC=constraints/alf_func.sdc \
	  $(call run_eco2,eco_final)

$(ECO2)/final.v: $(ECO2)/final.odb

$(ECO2)/final.gds: $(ECO2)/final.odb flow/gds.py
	$(run_gds) $(ECO2)/final.def $@

# 2.1's picture script, which marks the spare clusters
$(ECO2)/layout.png: $(ECO2)/final.odb $(SPARE_DIR)/patches/picture.patch
	cd $(ECO2_SRC) && $(run_picture) $(abspath $(ECO2))/final.def $(abspath $@)

# Close-up of the used spares and the nets routed again
$(ECO2)/eco_spares.png: $(ECO2)/final.odb $(ECO2_DIR)/picture.py
	sed -n 's/^route //p' $(ECO2)/eco_edit.txt > $(ECO2)/eco_nets.txt
	python3 $(ECO2_DIR)/picture.py $(ECO2)/final.def $(ECO2)/eco_spares.txt $(ECO2)/eco_nets.txt $@

eco2-picture: $(ECO2)/eco_spares.png

eco2: $(ECO2)/final.odb $(ECO2)/final.gds $(ECO2)/layout.png $(ECO2)/eco_spares.png

# Hand-off views of 2.2, made and read back by the rules of 2.1's copy, with the spare list and the
# mask layers that differ from 2.1's GDS
eco2-handoff: eco2 eco2-synth
	$(eco2_layout_make) BASE=$(abspath $(SPARE)) handoff

# Own checks of the grade on 2.2
eco2-check-final: eco2
	$(eco2_layout_make) check-final

eco2-check-unknown: eco2 eco2-synth
	$(eco2_layout_make) check-unknown
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(ECO2)/design.json \
	  --work $(ECO2)/verif/unknown_final --netlist $(ECO2)/final.v

eco2-check-scan: eco2
	$(eco2_layout_make) check-scan

eco2-equiv-final: eco2 eco2-synth
	$(eco2_layout_make) equiv-final

eco2-stall: eco2 eco2-synth
	$(eco2_layout_make) stall

eco2-check-coef: eco2
	python3 scripts/check_coef_loads.py $(ECO2)/final.v

eco2-meet-netlist: eco2 eco2-src
	cd $(ECO2_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(ECO2))/final.v \
	  --runs "$(ECO2_NETLIST_RUNS)" --work $(abspath $(ECO2))/meet_netlist

# Spare clusters on 2.2: used spares connected as the ECO stage lists them, the rest as in 2.1
eco2-check-spares: eco2
	python3 scripts/check_spares.py $(eco2_spare_files)

# Sign-off of 2.2 and its own checks
eco2-signoff: eco2-handoff
	SIGNOFF_RUN="$(run_signoff_eco2)" SIGNOFF_LOG=build/signoff_eco2 SIGNOFF_CHECKS="$(ECO2_CHECKS)" scripts/signoff.sh

endif
