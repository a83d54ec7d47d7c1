# Global-route estimates for the project's own parasitics

# Write OpenROAD's global-route estimate into a folder four times: with the layer table
# (table.spef), and with resistances coded so that each resistor gives its length (unit.spef, 1
# kohm/um), its layer (index.spef, the layer's number in kohm/um) and its vias (via.spef, 1 kohm a
# via, wires next to nothing). The capacitances stay the table's. The table is read again at the end,
# so the session is left with the stock estimate. With several corners the estimate writes a file
# for each, and they are equal, since the kit has one set of extraction rules; the first is kept.
proc gokyo_write_estimates {folder table} {
  file mkdir $folder
  set capacitance {}
  set channel [open $table]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)} $line -> layer value]} {
      dict set capacitance $layer $value
    }
  }
  close $channel
  if {[dict size $capacitance] < 7} { error "no layer capacitances in $table" }

  foreach code {table unit index via} {
    source $table
    if {$code ne "table"} {
      dict for {layer value} $capacitance {
        switch $code {
          unit { set resistance 1.0 }
          index { set resistance [expr {double([string range $layer 1 end])}] }
          via { set resistance 1e-9 }
        }
        set_layer_rc -layer $layer -resistance $resistance -capacitance $value
      }
      foreach index {1 2 3 4 5 6 7 8} {
        set_layer_rc -via V$index -resistance [expr {$code eq "via" ? 1.0 : 0.0}]
      }
    }
    foreach stale [glob -nocomplain $folder/$code.spef $folder/${code}_*.spef] { file delete $stale }
    estimate_parasitics -global_routing -spef_file $folder/$code.spef
    if {![file exists $folder/$code.spef]} {
      set written [lsort [glob -nocomplain $folder/${code}_*.spef]]
      if {![llength $written]} { error "estimate_parasitics wrote no $folder/$code.spef" }
      file rename [lindex $written 0] $folder/$code.spef
      foreach extra [lrange $written 1 end] { file delete $extra }
    }
  }
  source $table
  estimate_parasitics -global_routing
}

# Replace the session's global-route parasitics by the project's model: the four estimates, the
# database as it stands for the gcell usage and guides, and flow/grt_parasitics.py, whose SPEF is
# read for every corner. Every loaded net must come back annotated.
proc gokyo_grt_parasitics {folder} {
  gokyo_write_estimates $folder $::env(LAYER_PARASITICS_FILE)
  write_db $folder/grt.odb
  set log $folder/grt_parasitics.log
  if {[catch {exec openroad -python -exit -no_init -threads 1 $::env(GOKYO_ROOT)/flow/grt_parasitics.py \
                --db $folder/grt.odb --estimates $folder \
                --coefficients $::env(GOKYO_ROOT)/flow/tech/generated/grt_capacitance.tsv \
                --output $folder/model.spef > $log 2>@1} message]} {
    puts [exec tail -n 5 $log]
    error "grt_parasitics.py failed: $message"
  }
  puts [exec grep {^grt-parasitics:} $log]
  file delete $folder/grt.odb
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $folder/model.spef
    }
  } else {
    read_spef $folder/model.spef
  }
  gokyo_require_annotation
}

# Fail on a loaded net that the parasitics leave out; the tree's dummy loads and other dangling
# drivers are skipped
proc gokyo_require_annotation {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "no annotation report" }
  set unannotated 0
  set first ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set reported $name
    set name [string map {\\ ""} $name]
    set separator [string last / $name]
    if {$separator < 0} {
      set term [$block findBTerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$separator + 1}] end]]}]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    if {$term ne "NULL" && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} continue
    incr unannotated
    if {$first eq ""} { set first $reported }
  }
  if {$unannotated} { error "$unannotated loaded drivers without parasitics, first $first" }
}
