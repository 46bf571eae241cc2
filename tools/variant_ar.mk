# Release 2.4 (area recovery on the 1.25 GHz grade): the sign-off command on its configuration
run_signoff_ar = signoff run $(AREC_CONFIG)
