# After global routing

# Write the global-route parasitics, for the comparison with the extracted ones
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
