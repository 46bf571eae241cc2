# Release 2.4: area recovery on the 1.25 GHz grade, 2.3's netlist laid out again (level alf_1g25_ar)
# The sources are release 2.3's copy (make lp-src) with 2.4's layout files from alf_1g25_ar/ (flow
# files laid over, patches applied after), in $(AREC)/src. Synthesis there must give 2.3's netlist byte
# for byte; only the layout steps differ. Releases 1.0 to 3.0 are not touched.

AREC ?= build/alf_1g25_ar
AREC_SRC := $(AREC)/src
AREC_DIR := alf_1g25_ar
AREC_CONFIG := signoff/alf_1g25_ar.toml
# 2.4's patches in name order; planted faults come last
AREC_OWN_PATCHES := $(sort $(wildcard $(AREC_DIR)/patches/*.patch))
AREC_PATCHES ?=
AREC_CHECKS := ar-check ar-check-final ar-check-unknown ar-check-scan ar-equiv-final ar-stall ar-meet-netlist \
  ar-check-coef ar-check-spares ar-check-macro-gates ar-check-synth ar-macro-hold
AREC_OWN := $(sort $(shell find $(AREC_DIR) -type f 2>/dev/null))
AREC_NETLIST_RUNS = $(GRADE_MEET_RUNS),+test=packets +seed=1
# The plan's window for each macro clock's lead on the routed layout at the slow corner, in ps
AREC_LEAD_WINDOW := 30 50

ar_make = $(MAKE) --no-print-directory -C $(AREC_SRC) BUILD=$(abspath $(AREC)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt flow/settings_spare.tcl flow/spares.tcl"
ar_spare_files = --def $(AREC)/final.def --netlist $(AREC)/final.v --floorplan $(AREC)/floorplan.def \
  --chains $(AREC)/scan_chains.txt

.PHONY: ar ar-src ar-function ar-synth ar-floorplan ar-place ar-cts ar-groute ar-route ar-final ar-handoff \
  ar-picture ar-layout-early ar-check-cts ar-early ar-equiv-cts ar-check-scan-cts $(AREC_CHECKS) ar-signoff

ifneq ($(abspath $(BUILD)),$(abspath $(AREC)))

# Sources
ar-src: $(AREC)/design.json

$(AREC)/src.sha: $(LP)/design.json FORCE
	@$(stamp) $@ $(LP)/src.sha $(AREC_OWN) $(AREC_PATCHES) make/variant_ar.mk

$(AREC)/design.json: $(AREC)/src.sha
	rm -rf $(AREC_SRC)
	cp -r $(LP_SRC) $(AREC_SRC)
	find $(AREC_SRC) -name __pycache__ -prune -exec rm -rf {} +
	if [ -d $(AREC_DIR)/flow ]; then cp -r $(AREC_DIR)/flow $(AREC_SRC)/; fi
	for patch in $(AREC_OWN_PATCHES) $(AREC_PATCHES); do \
	  patch -d $(AREC_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	python3 scripts/grade_design.py $(AREC_SRC) $(GRADE_PERIOD_NS) --root --sdc $(GRADE_DIR)/constraints/alf_func.sdc > $@

# Function checks of 2.4 (2.3's RTL, model and bench), as CI runs them
ar-function: $(AREC)/design.json
	cd $(AREC_SRC) && python3 model/test_model.py
	$(run_signoff_ar) --only lock,design,bench --out build/signoff/ar_function -j $(THREADS)

# Synthesis and layout to GDS, by the make inside the copy
ar-synth: ar-src
	$(ar_make) synth

ar-floorplan: ar-src
	$(ar_make) floorplan

ar-place: ar-src
	$(ar_make) place

ar-cts: ar-src
	$(ar_make) cts

ar-groute: ar-src
	$(ar_make) groute

ar-route: ar-src
	$(ar_make) route

ar-final: ar-src
	$(ar_make) final

ar: ar-final

ar-picture: ar-src
	$(ar_make) picture

ar-handoff: ar-src
	$(ar_make) final handoff

# Own checks of the grade on 2.4
ar-check: ar-src
	$(ar_make) check

ar-check-final: ar-src
	$(ar_make) check-final

ar-check-unknown: ar-final
	$(ar_make) check-unknown
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(AREC)/design.json \
	  --work $(AREC)/verif/unknown_final --netlist $(AREC)/final.v

ar-check-scan: ar-src
	$(ar_make) check-scan

ar-equiv-final: ar-src
	$(ar_make) equiv-final

ar-stall: ar-src
	$(ar_make) stall

ar-check-coef: ar-final
	python3 scripts/check_coef_loads.py $(AREC)/final.v

ar-meet-netlist: ar-final
	cd $(AREC_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(AREC))/final.v \
	  --runs "$(AREC_NETLIST_RUNS)" --work $(abspath $(AREC))/meet_netlist

ar-check-spares: ar-final
	python3 scripts/check_spares.py $(ar_spare_files)

# Each macro's clock pin behind a clock gate of its own in the final netlist; the check must fail on
# a copy with one macro clocked from the tree directly
ar-check-macro-gates: ar-final
	python3 scripts/check_macro_gates.py $(AREC)/final.v
	python3 scripts/check_macro_gates_bad.py $(AREC)/final.v $(AREC)/macro_gates_bad.v
	if python3 scripts/check_macro_gates.py $(AREC)/macro_gates_bad.v; then \
	  echo "the macro gate check passes a netlist with a macro clocked from the tree"; exit 1; fi

# 2.4's synthesized netlist is 2.3's, byte for byte
ar-check-synth: ar-src lp-synth
	$(ar_make) synth
	cmp $(AREC)/synth.v $(LP)/synth.v
	@echo "2.4's synthesized netlist is 2.3's: $$(sha256sum < $(AREC)/synth.v | cut -c1-16)"

# Each macro clock leads the registers' mean by the plan's window at the slow corner on the routed
# layout, with hold into the macro at the fast corner and setup into it and its gate's enable at the
# slow one; the same run must fail on 2.3's layout, whose macro clocks lead by 15 to 33 ps
ar-macro-hold: ar-final lp-final
	LEAD_WINDOW="$(AREC_LEAD_WINDOW)" LAYOUT=$(AREC)/final.odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc \
	  $(run_macro_hold) > $(AREC)/macro_hold.log
	grep -E '^(MACRO|SETUP)' $(AREC)/macro_hold.log
	if LEAD_WINDOW="$(AREC_LEAD_WINDOW)" LAYOUT=$(LP)/final.odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc \
	  $(run_macro_hold) > $(AREC)/macro_hold_bad.log; then \
	  echo "the macro lead window passes 2.3's layout"; exit 1; fi
	grep '^LEAD OUTSIDE' $(AREC)/macro_hold_bad.log

# Placement checks; 2.4's own steps (reference port buffers and clock taps, macro clocks, the chains
# stitched again) are at the clock tree step, so the floorplan and scan targets, the early constraint
# checks, equivalence with the RTL and the scan shift also run on that step's layout and netlist
ar-layout-early: ar-place
	$(run_signoff_ar) -D stage=place --only placement,macros,grid --out build/signoff/ar_layout_early -j $(THREADS)

ar-check-cts: ar-src
	$(ar_make) check-cts

ar-early: ar-cts
	$(run_signoff_ar) --early $(AREC)/cts.def --out build/signoff/ar_early

ar-equiv-cts: ar-src
	$(ar_make) equiv-cts

ar-check-scan-cts: ar-src
	$(ar_make) check-scan-cts

# Sign-off of 2.4 and its own checks
ar-signoff: ar-handoff
	SIGNOFF_RUN="$(run_signoff_ar)" SIGNOFF_LOG=build/signoff_ar SIGNOFF_CHECKS="$(AREC_CHECKS)" scripts/signoff.sh

endif

# Hold of each reference input bit at FF with the global-route estimate (global route database) and
# after extraction (final database), with the registers' clock arrival; the table in runs/ is this
# target's output
.PHONY: ar-reference-hold
AREC_REFERENCE_TABLE := runs/alf_1g25_ar_reference_hold.csv
ar-reference-hold: ar-final
	for parasitics in global extract; do \
	  layout=$$([ $$parasitics = global ] && echo groute || echo final); \
	  MARGIN=12 PARASITICS=$$parasitics LAYOUT=$(AREC)/$$layout.odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc \
	    $(run_reference_hold) > $(AREC)/reference_hold_$$parasitics.log; \
	  grep -E '^(Reference|Stage)' $(AREC)/reference_hold_$$parasitics.log; \
	done
	{ echo "# Each reference input on release 2.4's layout: hold slack at FF (ps) and wire capacitance from the pin"; \
	  echo "# to its port buffer (fF), with the global-route estimate and after extraction"; \
	  echo "# Written by make ar-reference-hold (scripts/reference_hold.tcl); do not edit"; \
	  echo "port,hold_global_route_ps,hold_extracted_ps,wire_global_route_ff,wire_extracted_ff"; \
	  join <(grep '^REF_IN' $(AREC)/reference_hold_global.log | awk '{print $$2, $$3, $$4}' | sort) \
	       <(grep '^REF_IN' $(AREC)/reference_hold_extract.log | awk '{print $$2, $$3, $$4}' | sort) \
	    | awk '{print $$1, $$2, $$4, $$3, $$5}' | sort -V | tr ' ' ','; } > $(AREC_REFERENCE_TABLE)
	test $$(grep -c '^ref_in' $(AREC_REFERENCE_TABLE)) -eq 513
