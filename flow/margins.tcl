# Stage repair targets

# Read one stage's repair target for setup or hold from the set-up generator's margin table, in ps
proc gokyo_stage_target {stage check} {
  set channel [open $::env(GOKYO_ROOT)/flow/tech/generated/setup_margins.tsv]
  set target ""
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $stage && [lindex $fields 1] eq $check} { set target [lindex $fields 2] }
  }
  close $channel
  if {![string is double -strict $target]} { error "no $check repair target for stage $stage" }
  return $target
}
