# Hand-off read-back: the second tool that reads each view

# Abstract and netlist linked together: OpenROAD
run_handoff_link = openroad -no_init -no_splash -exit scripts/handoff_link.tcl

# Liberty and SPEF of one corner against the netlist: OpenSTA, one session a corner
run_handoff_timing = sta -no_init -no_splash -exit scripts/handoff_timing.tcl

# GDS against the abstract: KLayout's Python module
run_handoff_gds = python3 scripts/handoff_gds.py
