# SRAM clock lead

# Read the final layout at the fast corner
foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
read_db $::env(LEAD_DB)
read_spef $::env(LEAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
# Write the hold paths into each SRAM with their clocks expanded
set out [open $::env(LEAD_REPORT) w]
set macros [get_cells -hierarchical *u_macro]
if {![llength $macros]} { error "sram-lead: no SRAM instance found" }
foreach inst $macros {
  set pins [get_pins -of_objects $inst -filter "direction==input"]
  sta::redirect_string_begin
  report_checks -path_delay min -to $pins -format full_clock_expanded -digits 2 -group_path_count 400 -endpoint_path_count 3
  puts $out "=== [get_full_name $inst]"
  puts $out [sta::redirect_string_end]
}
close $out
puts "sram-lead: [llength $macros] SRAMs reported to $::env(LEAD_REPORT)"
