# Release 3.0: the 4K derivative, one lane at 1.125 GHz in its own outline (level alf_4k)
# The sources are release 2.3's copy (make lp-src: 2.1's copy with 2.2's patches and 2.3's power
# measures) with LANES = 1 as the default of alf_top, release 1.0's functional constraints at
# 888.9 ps, and 3.0's own files from alf_4k/ (flow files laid over, patches applied after), in
# $(K4)/src. 3.0 is synthesized there and laid out by 1.0's rules, spare clusters included, into
# $(K4). Releases 1.0 to 2.3 are not touched.

K4 ?= build/alf_4k
K4_SRC := $(K4)/src
K4_DIR := alf_4k
K4_CONFIG := signoff/alf_4k.toml
K4_PERIOD_NS := 0.8889
# 3.0's patches in name order (lanes.patch sets the default to one lane); planted faults come last
K4_OWN_PATCHES := $(sort $(wildcard $(K4_DIR)/patches/*.patch))
K4_PATCHES ?=
K4_CHECKS := 4k-check 4k-check-final 4k-check-unknown 4k-check-scan 4k-equiv-final 4k-stall 4k-meet-netlist \
  4k-check-coef 4k-check-spares 4k-check-macro-gates
# Spare clusters of 3.0's layout (alf_4k/flow/settings_spare.tcl)
K4_SPARE_CLUSTERS := 36
K4_OWN := $(sort $(shell find $(K4_DIR) -type f 2>/dev/null))
# The runs of the final netlist: the grade's G1 runs and the packets run
K4_NETLIST_RUNS = $(GRADE_MEET_RUNS),+test=packets +seed=1

k4_make = $(MAKE) --no-print-directory -C $(K4_SRC) BUILD=$(abspath $(K4)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt flow/settings_spare.tcl flow/spares.tcl \
  flow/scan_restitch.tcl"
k4_spare_files = --def $(K4)/final.def --netlist $(K4)/final.v --floorplan $(K4)/floorplan.def \
  --chains $(K4)/scan_chains.txt --clusters $(K4_SPARE_CLUSTERS)

.PHONY: 4k 4k-src 4k-function 4k-synth 4k-floorplan 4k-place 4k-cts 4k-groute 4k-route 4k-final 4k-handoff \
  4k-picture 4k-layout-early 4k-check-cts 4k-early 4k-equiv-cts 4k-check-scan-cts $(K4_CHECKS) 4k-signoff

ifneq ($(abspath $(BUILD)),$(abspath $(K4)))

# Sources
4k-src: $(K4)/design.json

$(K4)/src.sha: $(LP)/design.json FORCE
	@$(stamp) $@ $(LP)/src.sha constraints/alf_func.sdc $(K4_OWN) $(K4_PATCHES) make/variant_4k.mk

$(K4)/design.json: $(K4)/src.sha
	rm -rf $(K4_SRC)
	cp -r $(LP_SRC) $(K4_SRC)
	find $(K4_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cp constraints/alf_func.sdc $(K4_SRC)/constraints/alf_func.sdc
	if [ -d $(K4_DIR)/flow ]; then cp -r $(K4_DIR)/flow $(K4_SRC)/; fi
	for patch in $(K4_OWN_PATCHES) $(K4_PATCHES); do \
	  patch -d $(K4_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	python3 scripts/grade_design.py $(K4_SRC) $(K4_PERIOD_NS) > $(K4_SRC)/design.k4.json
	mv $(K4_SRC)/design.k4.json $(K4_SRC)/design.json
	python3 scripts/grade_design.py $(K4_SRC) $(K4_PERIOD_NS) --root --sdc constraints/alf_func.sdc > $@

# Function checks of 3.0 (2.2's model tests, and 3.0's RTL in 2.2's bench, with coverage and mutants),
# as CI runs them
4k-function: $(K4)/design.json
	cd $(K4_SRC) && python3 model/test_model.py
	$(run_signoff_4k) --only lock,design,bench,coverage,mutants --out build/signoff/4k_function -j $(THREADS)

# Synthesis and layout to GDS, by the make inside the copy
4k-synth: 4k-src
	$(k4_make) synth

4k-floorplan: 4k-src
	$(k4_make) floorplan

4k-place: 4k-src
	$(k4_make) place

4k-cts: 4k-src
	$(k4_make) cts

4k-groute: 4k-src
	$(k4_make) groute

4k-route: 4k-src
	$(k4_make) route

4k-final: 4k-src
	$(k4_make) final

4k: 4k-final

4k-picture: 4k-src
	$(k4_make) picture

4k-handoff: 4k-src
	$(k4_make) final handoff

# Own checks of 3.0
4k-check: 4k-src
	$(k4_make) check

4k-check-final: 4k-src
	$(k4_make) check-final

4k-check-unknown: 4k-final
	$(k4_make) check-unknown
	FOURSTATE_SIM="$(fourstate_sim)" python3 scripts/check_unknown.py --design $(K4)/design.json \
	  --work $(K4)/verif/unknown_final --netlist $(K4)/final.v

4k-check-scan: 4k-src
	$(k4_make) check-scan

4k-equiv-final: 4k-src
	$(k4_make) equiv-final

4k-stall: 4k-src
	$(k4_make) stall

4k-meet-netlist: 4k-final
	cd $(K4_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(K4))/final.v \
	  --runs "$(K4_NETLIST_RUNS)" --work $(abspath $(K4))/meet_netlist

# G2's query at one lane: the coefficient register loads lane L2 alone
4k-check-coef: 4k-final
	python3 scripts/check_coef_loads.py --lanes 1 $(K4)/final.v

4k-check-spares: 4k-final
	python3 scripts/check_spares.py $(k4_spare_files)

# Each macro's clock pin behind a clock gate of its own in the final netlist; the check must fail on
# a copy with one macro clocked from the tree directly
4k-check-macro-gates: 4k-final
	python3 scripts/check_macro_gates.py $(K4)/final.v
	python3 scripts/check_macro_gates_bad.py $(K4)/final.v $(K4)/macro_gates_bad.v
	if python3 scripts/check_macro_gates.py $(K4)/macro_gates_bad.v; then \
	  echo "the macro gate check passes a netlist with a macro clocked from the tree"; exit 1; fi

# Placement checks; the chains are stitched again at the clock tree step, so the floorplan and scan
# targets, the early constraint checks, equivalence with 3.0's RTL and the scan shift also run on
# that step's layout and netlist
4k-layout-early: 4k-place
	$(run_signoff_4k) -D stage=place --only placement,macros,grid --out build/signoff/4k_layout_early -j $(THREADS)

4k-check-cts: 4k-src
	$(k4_make) check-cts

4k-early: 4k-cts
	$(run_signoff_4k) --early $(K4)/cts.def --out build/signoff/4k_early

4k-equiv-cts: 4k-src
	$(k4_make) equiv-cts

4k-check-scan-cts: 4k-src
	$(k4_make) check-scan-cts

# Sign-off of 3.0 and its own checks
4k-signoff: 4k-handoff
	SIGNOFF_RUN="$(run_signoff_4k)" SIGNOFF_LOG=build/signoff_4k SIGNOFF_CHECKS="$(K4_CHECKS)" scripts/signoff.sh

endif
