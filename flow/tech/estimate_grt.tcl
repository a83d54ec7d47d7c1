# Global-route parasitics from a layer table

# Read the slow corner's libraries and the global-route database
foreach lib $::env(CALIBRATE_LIBS) { read_liberty $lib }
read_db $::env(CALIBRATE_DB)

# Write the estimate with the given table
source $::env(CALIBRATE_TABLE)
estimate_parasitics -global_routing -spef_file $::env(CALIBRATE_SPEF)
puts "calibrate: wrote $::env(CALIBRATE_SPEF)"
