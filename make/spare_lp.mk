# Release 2.3: the 1.25 GHz grade laid out again for power (level alf_1g25_lp)
# The sources are release 2.1's copy with 2.2's patches (RTL, model, case generator, bench), as 2.2
# has them, and 2.3's own power changes from alf_1g25_lp/ (RTL and layout patches, flow files)
# applied after them, in $(LP)/src. 2.3 is synthesized there and laid out afresh by 2.1's rules, spare
# clusters included, into $(LP). Releases 1.0 to 2.2 are not touched.

LP ?= build/alf_1g25_lp
LP_SRC := $(LP)/src
LP_DIR := alf_1g25_lp
LP_CONFIG := signoff/alf_1g25_lp.toml
# 2.2's patches, as 2.2 applies them (its hand-off patch, which compares masks with 2.1, is 2.2's alone)
LP_ECO2_RTL_PATCH ?= $(ECO2_DIR)/patches/rtl.patch
LP_BASE_PATCHES = $(LP_ECO2_RTL_PATCH) $(ECO2_DIR)/patches/model.patch $(ECO2_DIR)/patches/bench.patch
# 2.3's RTL patch can be left out (the baseline build); planted faults come last
LP_RTL_PATCH ?= $(wildcard $(LP_DIR)/patches/rtl.patch)
LP_PATCHES ?=
LP_FIXED_PATCHES := $(filter-out $(LP_DIR)/patches/rtl.patch,$(sort $(wildcard $(LP_DIR)/patches/*.patch)))
LP_CHECKS := lp-check lp-check-final lp-check-unknown lp-check-scan lp-equiv-final lp-stall lp-meet-netlist \
  lp-check-coef lp-check-spares lp-check-macro-gates
LP_OWN := $(sort $(shell find $(LP_DIR) -type f 2>/dev/null))
# The packets run, which plays 2.2's long packets, joins the grade's runs on the final netlist
LP_NETLIST_RUNS = $(GRADE_MEET_RUNS),+test=packets +seed=1

lp_make = $(MAKE) --no-print-directory -C $(LP_SRC) BUILD=$(abspath $(LP)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt flow/settings_spare.tcl flow/spares.tcl"
lp_spare_files = --def $(LP)/final.def --netlist $(LP)/final.v --floorplan $(LP)/floorplan.def \
  --chains $(LP)/scan_chains.txt

.PHONY: lp lp-src lp-function lp-synth lp-place lp-cts lp-groute lp-final lp-handoff lp-picture \
  lp-layout-early lp-check-cts lp-early lp-equiv-cts lp-check-scan-cts $(LP_CHECKS) lp-signoff

ifneq ($(abspath $(BUILD)),$(abspath $(LP)))

# Sources
# The case files are written again by 2.2's generator and must come out as 2.2's.
lp-src: $(LP)/design.json

$(LP)/src.sha: $(SPARE)/design.json $(ECO2)/design.json FORCE
	@$(stamp) $@ $(SPARE)/src.sha $(LP_BASE_PATCHES) $(LP_OWN) $(LP_RTL_PATCH) $(LP_PATCHES) make/spare_lp.mk

$(LP)/design.json: $(LP)/src.sha
	rm -rf $(LP_SRC)
	cp -r $(SPARE_SRC) $(LP_SRC)
	find $(LP_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LP_BASE_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	cd $(LP_SRC) && python3 model/gen_cases.py > gen_cases.log
	for case in $(ECO2_SRC)/tests/cases/*.hex; do \
	  cmp $$case $(LP_SRC)/tests/cases/$$(basename $$case) || { echo "2.3 changes 2.2's case $$(basename $$case)"; exit 1; }; \
	done
	if [ -d $(LP_DIR)/flow ]; then cp -r $(LP_DIR)/flow $(LP_SRC)/; fi
	for patch in $(LP_RTL_PATCH) $(LP_FIXED_PATCHES) $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	python3 scripts/grade_design.py $(LP_SRC) $(GRADE_PERIOD_NS) --root --sdc $(GRADE_DIR)/constraints/alf_func.sdc > $@

# Function checks of 2.3 (2.2's model tests, and 2.3's RTL in 2.2's bench, with coverage and mutants),
# as CI runs them
lp-function: $(LP)/design.json
	cd $(LP_SRC) && python3 model/test_model.py
	$(run_signoff_lp) --only lock,design,bench,coverage,mutants --out build/signoff/lp_function -j $(THREADS)

# Synthesis and layout to GDS, by the make inside the copy
lp-synth: lp-src
	$(lp_make) synth

lp-place: lp-src
	$(lp_make) place

lp-cts: lp-src
	$(lp_make) cts

lp-groute: lp-src
	$(lp_make) groute

lp-final: lp-src
	$(lp_make) final

lp: lp-final

lp-picture: lp-src
	$(lp_make) picture

lp-handoff: lp-src
	$(lp_make) final handoff

# Own checks of the grade on 2.3
lp-check: lp-src
	$(lp_make) check

lp-check-final: lp-src
	$(lp_make) check-final

lp-check-unknown: lp-final
	$(lp_make) check-unknown
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(LP)/design.json \
	  --work $(LP)/verif/unknown_final --netlist $(LP)/final.v

lp-check-scan: lp-src
	$(lp_make) check-scan

lp-equiv-final: lp-src
	$(lp_make) equiv-final

lp-stall: lp-src
	$(lp_make) stall

lp-check-coef: lp-final
	python3 scripts/check_coef_loads.py $(LP)/final.v

lp-meet-netlist: lp-final
	cd $(LP_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(LP))/final.v \
	  --runs "$(LP_NETLIST_RUNS)" --work $(abspath $(LP))/meet_netlist

lp-check-spares: lp-final
	python3 scripts/check_spares.py $(lp_spare_files)

# Each macro's clock pin behind a clock gate of its own in the final netlist; the check must fail on
# a copy with one macro clocked from the tree directly
lp-check-macro-gates: lp-final
	python3 scripts/check_macro_gates.py $(LP)/final.v
	python3 scripts/check_macro_gates_bad.py $(LP)/final.v $(LP)/macro_gates_bad.v
	if python3 scripts/check_macro_gates.py $(LP)/macro_gates_bad.v; then \
	  echo "the macro gate check passes a netlist with a macro clocked from the tree"; exit 1; fi

# Placement checks; 2.3's macro clock taps are placed at the clock tree step, so the floorplan and
# scan targets, the early constraint checks, equivalence with the RTL and the scan shift also run on
# that step's layout and netlist
lp-layout-early: lp-place
	$(run_signoff_lp) -D stage=place --only placement,macros,grid --out build/signoff/lp_layout_early -j $(THREADS)

lp-check-cts: lp-src
	$(lp_make) check-cts

lp-early: lp-cts
	$(run_signoff_lp) --early $(LP)/cts.def --out build/signoff/lp_early

lp-equiv-cts: lp-src
	$(lp_make) equiv-cts

lp-check-scan-cts: lp-src
	$(lp_make) check-scan-cts

# Sign-off of 2.3 and its own checks
lp-signoff: lp-handoff
	SIGNOFF_RUN="$(run_signoff_lp)" SIGNOFF_LOG=build/signoff_lp SIGNOFF_CHECKS="$(LP_CHECKS)" scripts/signoff.sh

endif

# Hold into the macro inputs at FF before (2.2) and after (2.3), with the macro clocks' lead
.PHONY: lp-macro-hold
lp-macro-hold: lp-final
	for level in $(ECO2) $(LP); do \
	  LAYOUT=$$level/final.odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc $(run_macro_hold) > $$level/macro_hold.log; \
	  grep '^MACRO' $$level/macro_hold.log | sed "s|^|$$(basename $$level) |" || exit 1; \
	done | tee $(LP)/macro_hold.txt
