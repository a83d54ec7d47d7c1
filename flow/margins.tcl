# Stage repair margins

# Read one stage's setup margin from the set-up generator's table, in ps
proc gokyo_stage_margin {stage} {
  set channel [open $::env(GOKYO_ROOT)/flow/tech/generated/setup_margins.tsv]
  set margin ""
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $stage} { set margin [lindex $fields 1] }
  }
  close $channel
  if {![string is double -strict $margin]} { error "no setup margin for stage $stage" }
  return $margin
}
