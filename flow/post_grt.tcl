# A later session can't estimate parasitics from the stored routes, so the reports read these (one a corner).
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
