# Stall test on the RTL and on the routed netlist
STALL_SEEDS ?= 1 2
STALL_WORK ?= $(BUILD)/stall

.PHONY: stall

stall: $(BUILD)/final.v
	STALL_SIM="$(stall_sim)" python3 scripts/stall_test.py --netlist $(BUILD)/final.v --seeds "$(STALL_SEEDS)" --work $(STALL_WORK)
