# ECO of release 1.1: the layout stage in laypnr, the close-up picture in KLayout, and the sign-off
# command on the ECO's configuration
run_eco = laypnr -no_init -no_splash -threads $(THREADS) -log $(ECO)/eco.log -exit eco/layout.tcl
run_signoff_eco = signoff run $(ECO_CONFIG)
run_picture_eco = python3 eco/picture.py
