# Global-route estimates of a stored run

# Read the slow corner's libraries and the run's global-route database
foreach library $::env(ESTIMATE_LIBS) { read_liberty $library }
read_db $::env(ESTIMATE_DB)

# Write the four estimates that the flow's own parasitics start from
source $::env(GOKYO_ROOT)/flow/grt_estimates.tcl
gokyo_write_estimates $::env(ESTIMATE_DIR) $::env(GOKYO_ROOT)/flow/tech/generated/layer_rc.tcl
puts "grt-estimates: wrote [join [lsort [glob $::env(ESTIMATE_DIR)/*.spef]] {, }]"
