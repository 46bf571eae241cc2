# Release 2.3 (the grade laid out again for power): the sign-off command on its configuration
run_signoff_lp = signoff run $(LP_CONFIG)
# Hold into the macro inputs at FF and the macro clocks' lead, on a routed layout: laypnr with its own
# extraction (LAYOUT and SDC set)
run_macro_hold = laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/macro_hold.tcl
