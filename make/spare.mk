# Release 2.1: the 1.25 GHz grade with spare cells in its base layers (level alf_1g25_spare)
# The sources are release 2.0's copy (make grade-src) with the layout's own files from
# alf_1g25_spare/ laid over it and its patches applied, in $(SPARE)/src. Synthesis is 2.0's: its
# netlist is copied, and the layout is built by 1.0's rules in a make of its own, run inside the
# copy, into $(SPARE). Releases 1.0, 1.1 and 2.0 are not touched.

SPARE ?= build/alf_1g25_spare
SPARE_SRC := $(SPARE)/src
SPARE_DIR := alf_1g25_spare
SPARE_CONFIG := signoff/alf_1g25_spare.toml
# Planted faults, applied to the copy after the layout's own patches (sign-off's fault builds)
SPARE_PATCHES ?=
SPARE_CHECKS := spare-check spare-check-final spare-check-unknown spare-check-scan spare-equiv-final spare-stall \
  spare-meet-netlist spare-check-coef spare-check-spares
SPARE_OWN := $(sort $(shell find $(SPARE_DIR) -type f 2>/dev/null))

# The spare settings and script join the inputs of every layout stage
spare_make = $(MAKE) --no-print-directory -C $(SPARE_SRC) BUILD=$(abspath $(SPARE)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt flow/settings_spare.tcl flow/spares.tcl"
spare_files = --def $(SPARE)/final.def --netlist $(SPARE)/final.v --floorplan $(SPARE)/floorplan.def \
  --chains $(SPARE)/scan_chains.txt

.PHONY: spare spare-src spare-synth spare-place spare-final spare-handoff spare-picture \
  spare-layout-early spare-early spare-equiv spare-families spare-clock $(SPARE_CHECKS) spare-signoff

ifneq ($(abspath $(BUILD)),$(abspath $(SPARE)))

# Sources
spare-src: $(SPARE)/design.json

$(SPARE)/src.sha: $(GRADE)/design.json FORCE
	@$(stamp) $@ $(GRADE)/src.sha $(SPARE_OWN) $(SPARE_PATCHES) make/spare.mk

$(SPARE)/design.json: $(SPARE)/src.sha
	rm -rf $(SPARE_SRC)
	cp -r $(GRADE_SRC) $(SPARE_SRC)
	find $(SPARE_SRC) -name __pycache__ -prune -exec rm -rf {} +
	cp -r $(SPARE_DIR)/flow $(SPARE_SRC)/
	for patch in $(sort $(wildcard $(SPARE_DIR)/patches/*.patch)) $(SPARE_PATCHES); do \
	  patch -d $(SPARE_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	python3 scripts/grade_design.py $(SPARE_SRC) $(GRADE_PERIOD_NS) --root --sdc $(GRADE_DIR)/constraints/alf_func.sdc > $@

# Synthesis is release 2.0's: its netlist and stamp are copied, so the make in the copy finds the
# netlist up to date
spare-synth: grade-synth spare-src
	cmp -s $(GRADE)/synth.sha $(SPARE)/synth.sha || cp $(GRADE)/synth.sha $(SPARE)/synth.sha
	for file in synth.v synth.log $(notdir $(wildcard $(GRADE)/synth_*.txt)); do \
	  cmp -s $(GRADE)/$$file $(SPARE)/$$file || cp $(GRADE)/$$file $(SPARE)/$$file; \
	done
	[ $(SPARE)/synth.v -nt $(SPARE)/synth.sha ] || touch $(SPARE)/synth.v

# Layout to GDS and the hand-off views, by the make inside the copy
spare-place: spare-synth
	$(spare_make) place

spare-final: spare-synth
	$(spare_make) final

spare: spare-final

spare-handoff: spare-synth
	$(spare_make) final handoff

spare-picture: spare-synth
	$(spare_make) picture

# Own checks of the grade on 2.1
spare-check: spare-synth
	$(spare_make) check

spare-check-final: spare-synth
	$(spare_make) check-final

spare-check-unknown: spare-synth
	$(spare_make) check-unknown

spare-check-scan: spare-synth
	$(spare_make) check-scan

spare-equiv-final: spare-synth
	$(spare_make) equiv-final

spare-equiv: spare-synth
	$(spare_make) equiv

spare-stall: spare-synth
	$(spare_make) stall

spare-check-coef: spare-final
	python3 scripts/check_coef_loads.py $(SPARE)/final.v

spare-meet-netlist: spare-final
	cd $(SPARE_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(SPARE))/final.v \
	  --runs "$(GRADE_MEET_RUNS)" --work $(abspath $(SPARE))/meet_netlist

# Spare clusters on the final layout: count, mix, area, reach, ties, loads and chains
spare-check-spares: spare-final
	python3 scripts/check_spares.py $(spare_files)

# Placement checks, as CI runs them
spare-layout-early: spare-place
	$(run_signoff_spare) -D stage=place --only placement,macros,grid --out build/signoff/spare_layout_early -j $(THREADS)

spare-early: spare-place
	$(run_early_spare) $(SPARE)/place.def --out build/signoff/spare_early

# Path families at a stage (FAMILY_STAGE), with each family's reach to the second nearest cluster
spare-families: spare-final
	ENDPOINTS=$(SPARE)/endpoints_$(FAMILY_STAGE).txt PARASITICS=$(if $(filter place repair,$(FAMILY_STAGE)),placement,extracted) \
	  LAYOUT=$(SPARE)/$(FAMILY_STAGE).odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc $(run_families) > $(SPARE)/families_$(FAMILY_STAGE).log
	grep -E '^(FAMIL|WORST)' $(SPARE)/families_$(FAMILY_STAGE).log | tee $(SPARE)/families_$(FAMILY_STAGE).txt
	python3 scripts/check_spares.py $(spare_files) --endpoints $(SPARE)/endpoints_$(FAMILY_STAGE).txt | tee $(SPARE)/spare_reach.txt

# Clock arrivals at SS by group of sinks, at a stage of 2.1 (FAMILY_STAGE)
spare-clock: spare-final
	PARASITICS=$(if $(filter place repair cts,$(FAMILY_STAGE)),placement,extracted) LAYOUT=$(SPARE)/$(FAMILY_STAGE).odb \
	  SDC=$(GRADE_DIR)/constraints/alf_func.sdc $(run_clock_arrivals) > $(SPARE)/clock_$(FAMILY_STAGE).log
	grep -E '^(GROUP|UNCLOCKED|SKEW|SINK)' $(SPARE)/clock_$(FAMILY_STAGE).log | tee $(SPARE)/clock_$(FAMILY_STAGE).txt

# Sign-off of 2.1 and its own checks
spare-signoff: spare-handoff
	SIGNOFF_RUN="$(run_signoff_spare)" SIGNOFF_LOG=build/signoff_spare SIGNOFF_CHECKS="$(SPARE_CHECKS)" scripts/signoff.sh

endif
