# Global-route segment dump

# Read the slow corner's libraries and the global-route database
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_DB)

# Read the layer capacitances of the project's table
set capacitance {}
set channel [open $::env(BREAKDOWN_TABLE)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)} $line -> layer value]} {
    dict set capacitance $layer $value
  }
}
close $channel
if {[dict size $capacitance] < 7} {
  puts "cap-breakdown: FAIL no layer capacitance in $::env(BREAKDOWN_TABLE)"
  exit 1
}

# Write the estimate three times with coded resistances. With 1 kohm/um on every layer, and then
# the layer's index in kohm/um, a segment's resistance gives its length in um and its layer. Vias
# then get none, because a pin stub that ends in a via would lose the stub's digits to the via's.
# The third run gives each via 1 kohm and the wires next to nothing, which counts the vias. The
# capacitances stay those of the table, so the totals are the flow's own estimate.
foreach {code spef} [list unit $::env(BREAKDOWN_UNIT_SPEF) index $::env(BREAKDOWN_INDEX_SPEF) \
                       via $::env(BREAKDOWN_VIA_SPEF)] {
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
  estimate_parasitics -global_routing -spef_file $spef
  puts "cap-breakdown: wrote $spef"
}
