# Global-route annotation check on a cut SPEF

# Read the slow corner's libraries, the global-route database and the cut parasitics
foreach library $::env(CASE_LIBS) { read_liberty $library }
read_db $::env(CASE_DB)
read_sdc $::env(CASE_SDC)
read_spef $::env(CASE_SPEF)

# Run the stage's own check, which must refuse the missing net
source $::env(GOKYO_ROOT)/flow/grt_estimates.tcl
if {[catch {gokyo_require_annotation} message]} {
  puts "grt-annotation: refused: $message"
  exit 0
}
puts "grt-annotation: the cut parasitics passed"
exit 1
