# Release 3.0 (the 4K derivative): the sign-off command on its configuration
run_signoff_4k = signoff run $(K4_CONFIG)
