# Release 2.1 (the grade with spare cells): the sign-off command on its configuration
run_signoff_spare = signoff run $(SPARE_CONFIG)
run_early_spare = signoff run $(SPARE_CONFIG) --early
# Clock arrivals by group of sinks on a layout of 2.1: laypnr with its own extraction
run_clock_arrivals = laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/clock_arrivals.tcl
