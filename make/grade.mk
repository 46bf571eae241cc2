# Release 2.0: the block at 1.25 GHz (level alf_1g25)
# The grade's sources are release 1.1's patched sources (make eco-src) with the grade's own RTL,
# constraints and flow from alf_1g25/ laid over them, in $(GRADE)/src. That copy also holds the
# make files, tools and scripts of the project, so the grade is built by 1.0's rules in a make of
# its own, run inside the copy, into $(GRADE). Releases 1.0 and 1.1 are not touched.

GRADE ?= build/alf_1g25
GRADE_SRC := $(GRADE)/src
GRADE_DIR := alf_1g25
GRADE_PERIOD_NS := 0.800
GRADE_CONFIG := signoff/alf_1g25.toml
# Planted faults, applied to the copy after the overlay (sign-off's fault builds)
GRADE_PATCHES ?=
GRADE_CHECKS := grade-check grade-check-final grade-check-unknown grade-check-scan grade-equiv-final grade-stall \
  grade-meet-netlist grade-check-coef
# Files only: running the scripts leaves bytecode folders beside them
GRADE_COPIED := Makefile make/handoff.mk make/stall.mk \
  $(sort $(shell find tools scripts flow constraints -type f ! -path '*/__pycache__/*'))
GRADE_OWN := $(sort $(shell find $(GRADE_DIR) -type f 2>/dev/null))

# The grade's pin table joins the inputs of every layout stage
grade_make = $(MAKE) --no-print-directory -C $(GRADE_SRC) BUILD=$(abspath $(GRADE)) THREADS=$(THREADS) \
  kit_scripts="flow/kit.tcl flow/settings.tcl flow/release1_pins.txt"

.PHONY: grade grade-src grade-synth grade-place grade-final grade-handoff grade-function grade-layout-early \
  grade-early grade-equiv grade-start grade-families grade-meet-netlist $(GRADE_CHECKS) grade-signoff grade-picture

ifneq ($(abspath $(BUILD)),$(abspath $(GRADE)))

# Sources of the grade
grade-src: $(GRADE)/design.json

$(GRADE)/src.sha: $(ECO)/design.json FORCE
	@$(stamp) $@ $(ECO)/src.sha $(GRADE_COPIED) $(GRADE_OWN) $(GRADE_PATCHES) scripts/grade_design.py make/grade.mk

$(GRADE)/design.json: $(GRADE)/src.sha
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/make
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GRADE_SRC)/
	cp -r tools scripts flow constraints Makefile $(GRADE_SRC)/
	rm -rf $(GRADE_SRC)/scripts/__pycache__
	cp make/handoff.mk make/stall.mk $(GRADE_SRC)/make/
	for part in rtl constraints flow; do \
	  if [ -d $(GRADE_DIR)/$$part ]; then cp -r $(GRADE_DIR)/$$part $(GRADE_SRC)/; fi; \
	done
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward < $$patch; \
	done
	python3 scripts/grade_design.py $(ECO_SRC) $(GRADE_PERIOD_NS) > $(GRADE_SRC)/design.json
	python3 scripts/grade_design.py $(GRADE_SRC) $(GRADE_PERIOD_NS) --root --sdc $(GRADE_DIR)/constraints/alf_func.sdc > $@

# Synthesis, layout to GDS, and the hand-off views, by the make inside the copy
grade-synth: grade-src
	$(grade_make) synth

grade-place: grade-src
	$(grade_make) place

grade-final: grade-src
	$(grade_make) final

grade: grade-final

grade-handoff: grade-src
	$(grade_make) final handoff

grade-picture: grade-src
	$(grade_make) picture

# Own checks of the grade, the same as 1.0's
grade-check: grade-src
	$(grade_make) check

grade-check-final: grade-src
	$(grade_make) check-final

grade-check-unknown: grade-src
	$(grade_make) check-unknown

grade-check-scan: grade-src
	$(grade_make) check-scan

grade-equiv-final: grade-src
	$(grade_make) equiv-final

grade-equiv: grade-src
	$(grade_make) equiv

grade-stall: grade-src
	$(grade_make) stall

# Row G2 of the grade's review: the coefficient register's loads are lane L2 registers alone, where its
# selection meets the lane's data, on the final netlist
grade-check-coef: grade-final
	python3 scripts/check_coef_loads.py $(GRADE)/final.v

# Row G1 of the grade's review: the runs whose blocks meet a coefficient write or a CTU switch, on the
# RTL and on the final netlist
GRADE_MEET_RUNS := +test=meet +seed=1,+test=midwrite +seed=1,+test=ctuwin +seed=1

grade-meet-netlist: grade-src
	cd $(GRADE_SRC) && BENCH_SIM="$(stall_sim)" python3 scripts/bench_netlist.py --netlist $(abspath $(GRADE))/final.v \
	  --runs "$(GRADE_MEET_RUNS)" --work $(abspath $(GRADE))/meet_netlist

# Function checks of the grade (RTL and the locked bench), as CI runs them
grade-function: grade-src
	$(run_signoff_grade) --only lock,design,bench,coverage,mutants --out build/signoff/grade_function -j $(THREADS)

# Placement checks, as for 1.0
grade-layout-early: grade-place
	$(run_signoff_grade) -D stage=place --only placement,macros,grid --out build/signoff/grade_layout_early -j $(THREADS)

grade-early: grade-place
	$(run_early_grade) $(GRADE)/place.def --out build/signoff/grade_early

# Starting point: release 1.1's final layout timed with the grade's constraints, failing endpoints
# by path family (setup at the slow corner, hold at the fast one)
grade-start: $(ECO)/final.odb
	mkdir -p $(GRADE)
	LAYOUT=$(ECO)/final.odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc $(run_families) > $(GRADE)/start_families.log
	grep -E '^(FAMIL|WORST)' $(GRADE)/start_families.log | tee $(GRADE)/start_families.txt

# The same table on the grade's own layout at a stage (FAMILY_STAGE: place ... final)
FAMILY_STAGE ?= final
grade-families:
	PARASITICS=$(if $(filter place repair,$(FAMILY_STAGE)),placement,extracted) LAYOUT=$(GRADE)/$(FAMILY_STAGE).odb SDC=$(GRADE_DIR)/constraints/alf_func.sdc $(run_families) > $(GRADE)/families_$(FAMILY_STAGE).log
	grep -E '^(FAMIL|WORST)' $(GRADE)/families_$(FAMILY_STAGE).log | tee $(GRADE)/families_$(FAMILY_STAGE).txt

# Sign-off of the grade and its own checks
grade-signoff: grade-handoff
	SIGNOFF_RUN="$(run_signoff_grade)" SIGNOFF_LOG=build/signoff_grade SIGNOFF_CHECKS="$(GRADE_CHECKS)" scripts/signoff.sh

endif
