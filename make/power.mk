# The project's own power run, a netlist simulated over a measured window and then OpenSTA at TT
# power-workload plays the testbench's workload run and power-idle the idle stimulus of power/idle_tb.sv.
# Defaults are release 2.2's final netlist with its typ parasitics, in 2.2's source copy, whose bench
# and cases 2.3 shares.
POWER_NETLIST ?= $(ECO2)/final.v
POWER_SPEF ?= $(ECO2)/handoff/alf_top_typ.spef
POWER_SRC ?= $(ECO2_SRC)
POWER_LIMITS ?= signoff/alf_1g25_lp.limits.toml
POWER_PERIOD_NS ?= 0.8
POWER_IDLE_CYCLES ?= 20000
POWER_OUT ?= build/power/$(POWER_MODE)

power_arguments = --netlist $(POWER_NETLIST) --spef "$(POWER_SPEF)" --bench-dir $(POWER_SRC) \
  --limits $(POWER_LIMITS) --period-ns $(POWER_PERIOD_NS) --out $(POWER_OUT)
power_commands = POWER_BUILD="$(call power_sim_build,$(abspath $(POWER_OUT)))" \
  POWER_RUN="$(call power_sim_run,$(abspath $(POWER_OUT)))"

.PHONY: power-workload power-idle power-units power-gating power-families

power-workload: POWER_MODE = workload
power-workload:
	$(power_commands) python3 scripts/power_run.py --mode workload $(power_arguments)

power-idle: POWER_MODE = idle
power-idle:
	$(power_commands) python3 scripts/power_run.py --mode idle --cycles $(POWER_IDLE_CYCLES) $(power_arguments)

# Tables from a per-instance power table (sign-off's or a power run's) and the SAIF of a power run
# With POWER_REPORT, a sign-off report.json, the table and the stated macro power must give its total.
POWER_TABLE ?= build/power/workload/instances.tsv
POWER_SAIF ?= build/power/workload/workload.saif
POWER_SCOPE ?= alf_tb/dut
POWER_REPORT ?=

power-units:
	python3 scripts/power_units.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	  $(if $(POWER_REPORT),--report $(POWER_REPORT))

power-gating:
	python3 scripts/gating_table.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --saif $(POWER_SAIF) \
	  --scope $(POWER_SCOPE) --period-ns $(POWER_PERIOD_NS)

# Gating tables of several releases side by side, by register family, as LABEL=PATH in column order
POWER_GATING_TABLES ?=

power-families:
	python3 scripts/gating_families.py $(foreach table,$(POWER_GATING_TABLES),--table $(table))
