# Release 2.1 (the grade with spare cells): the sign-off command on its configuration
run_signoff_spare = signoff run $(SPARE_CONFIG)
run_early_spare = signoff run $(SPARE_CONFIG) --early
