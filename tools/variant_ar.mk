# Release 2.4 (area recovery on the 1.25 GHz grade): the sign-off command on its configuration
run_signoff_ar = signoff run $(AREC_CONFIG)
# Hold of each reference input and the reference registers' clock arrival on one layout: laypnr with
# the global-route estimate or its own extraction (LAYOUT, SDC, PARASITICS, MARGIN set)
run_reference_hold = laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/reference_hold.tcl
