# Ahead of the clock tree: stitch the scan chains, and take the SRAM clock pins off the clock
# net so that the tree builder balances the registers alone. flow/cts_post.tcl hangs the SRAMs
# back on the tree, early enough to give them their lead (review item R12).

source $::env(GOKYO_ROOT)/flow/scan_stitch.tcl

set ::gokyo_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts: SRAM [$inst getName] has no clock pin on a net"
  }
  lappend ::gokyo_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $::gokyo_sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the trunks of both clocks from the strip, then let the tree builder work only below their
# taps: it passes through the trunk nets without buffering them again and still balances the
# latency of every branch, gated or not, from the port
source $::env(GOKYO_ROOT)/flow/clock_trunks.tcl
trunk::size_clock_gates
trunk::build_core
trunk::build_front
set_cts_config -skip_nets [join [lmap net $trunk::nets { $net getName }] " "]
puts "cts: [llength $trunk::nets] trunk nets passed to the builder as built, [llength $trunk::taps] taps"
