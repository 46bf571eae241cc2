# Release 2.0 (the 1.25 GHz grade): the sign-off command on the grade's configuration, and the
# failing-endpoint table by path family in laypnr, with its own extraction (LAYOUT and SDC set)
run_signoff_grade = signoff run $(GRADE_CONFIG)
run_early_grade = signoff run $(GRADE_CONFIG) --early
run_families = laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/timing_families.tcl
