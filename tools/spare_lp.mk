# Release 2.3 (the grade laid out again for power): the sign-off command on its configuration
run_signoff_lp = signoff run $(LP_CONFIG)
