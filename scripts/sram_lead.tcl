# SRAM clock lead at the fast corner, as the design review's item R12 defines it
#
# For each SRAM, the hold paths into its input pins (up to three per pin) are written with their
# clocks expanded, on the final layout and its extracted parasitics, functional constraints with
# their derates. scripts/sram_lead.py reads the report: the lead of a path is the launch register's
# early clock arrival less the SRAM clock pin's late arrival, plus the reconvergence credit.

foreach library $::env(FAST_LIB_FILES) { read_liberty $library }
read_db $::env(LEAD_DB)
read_spef $::env(LEAD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAD_SDC)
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
