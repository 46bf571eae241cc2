# Tool command lines of the flow, for the top-level Makefile

# Synthesis: gatesyn, with the signoff folder readable by the SDC
run_synthesis = SYNTH_OUT=$(BUILD) SDC=$(FUNC_SDC) SDC_DIR=/opt/signoff \
  gatesyn tools/synth.tcl

# Floorplan, placement and the later layout stages: laypnr, one script a stage with its log beside
# the stage's database
run_layout = laypnr -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$(1).log -exit flow/$(1).tcl

# Hand-off views from the final database: laypnr, a session for the abstract and one a corner for
# the timing model and parasitics, each with its log beside the stage logs
run_views = laypnr -no_init -no_splash -threads $(THREADS) -log $(BUILD)/views_$(1).log -exit flow/$(2).tcl

# GDS merge and the layout picture: KLayout
run_gds = python3 flow/gds.py
run_picture = python3 flow/picture.py

# Floorplan check: OpenROAD, which laypnr's .odb doesn't suit, so it reads DEF
run_check = openroad -no_init -no_splash -exit

# Lint: gatesyn's chip rules, then Verilator as the signoff bench builds it
# MULTIDRIVEN is off because each clock-gated group of a pipeline register writes its own
# slice of one vector from its own gated clock.
lint_models = tb/cells/ICGx2_ASAP7_75t_L.sv $(wildcard tb/macros/*.sv)
run_lint = gatesyn lint --rules chip --top $(TOP) $(RTL_FILES) $(lint_models) && \
  verilator --lint-only -Wall -Wno-MULTIDRIVEN --top-module $(TOP) $(lint_models) $(RTL_FILES)

# Testbench: Poppy, with the bench's files from design.json
run_sim = poppy sim --top $(BENCH_TOP) --seed $(SEED) $(lint_models) $(RTL_FILES) $(BENCH_FILES) +test=$(TEST) +seed=$(SEED)

# Sign-off
run_signoff = signoff run signoff/alf.toml
run_early = signoff run signoff/alf.toml --early
run_signoff_timing = signoff run signoff/alf.toml --only slack,electrical,clocks --out build/signoff/timing

# Equivalence of a netlist against the RTL: eqcheck, from tools/equiv.sh
run_equiv = tools/equiv.sh

# Four-state simulations of the project's own checks: Poppy, given the file list last
fourstate_sim = poppy sim -nospecify -f
