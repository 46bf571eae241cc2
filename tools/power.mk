# Power runs, built by Poppy in its Verilator mode with SAIF, two-state from a random start
# The netlist's nets are named _N_, so underscored signals must be traced. An unknown that a macro
# model assigns reads as 0, which keeps a read port from toggling at random between reads.
POWER_THREADS ?= 4
power_sim_build = poppy verilate --binary -Wno-fatal -Wno-MULTITOP --trace-saif --trace-underscore \
  --x-initial unique --x-assign 0 -j $(POWER_THREADS) -Mdir $(1)/obj -o power_sim -f $(1)/sim.f
power_sim_run = $(1)/obj/power_sim +verilator+rand+reset+2 +verilator+seed+1
