# Release 2.2 (the metal-only ECO on 2.1's spare base): the sessions of the ECO stage in laypnr, run
# inside 2.2's copy of the sources, and the sign-off command on its configuration
run_eco2 = laypnr -no_init -no_splash -threads $(THREADS) -log $(abspath $(ECO2))/$(1).log -exit flow/$(1).tcl
run_signoff_eco2 = signoff run $(ECO2_CONFIG)
