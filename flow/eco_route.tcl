# ECO route of the touched nets

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

namespace eval eco {}

# Hold a net's wires as special wiring, which the detailed router routes around and keeps
proc eco::hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set width 0
  set last {}
  set last_ext -1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
        set last_ext -1
      } $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        # A segment runs from the last point, each end extended by half the width unless given
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext -1
        }
        if {[llength $last] && $last ne [list $x $y]} {
          lassign $last x0 y0
          set half [expr {$width / 2}]
          set e0 [expr {$last_ext >= 0 ? $last_ext : $half}]
          set e1 [expr {$ext >= 0 ? $ext : $half}]
          if {$y0 == $y} {
            set box [expr {$x0 < $x ? [list [expr {$x0 - $e0}] [expr {$y - $half}] [expr {$x + $e1}] [expr {$y + $half}]]
                                    : [list [expr {$x - $e1}] [expr {$y - $half}] [expr {$x0 + $e0}] [expr {$y + $half}]]}]
          } else {
            set box [expr {$y0 < $y ? [list [expr {$x - $half}] [expr {$y0 - $e0}] [expr {$x + $half}] [expr {$y + $e1}]]
                                    : [list [expr {$x - $half}] [expr {$y - $e1}] [expr {$x + $half}] [expr {$y0 + $e0}]]}]
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
        }
        set last [list $x $y]
        set last_ext $ext
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        odb::dbSBox_create $swire $via {*}$last NONE
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last_ext -1
      } $odb::dbWireDecoder_RECT {
        # A patch's four offsets from the last point follow its opcode in the wire's data
        lassign $last x y
        set index [$decoder getJunctionId]
        lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
      }
  }
  # Keep the wire aside and the pins apart while the net is held
  # The router stops in its last step (setAccessPoint, DRT-0300) on a special net's pins.
  variable held_wires
  variable held_pins
  $wire detach
  set held_wires([$net getId]) $wire
  set held_pins([$net getId]) [$net getITerms]
  foreach iterm $held_pins([$net getId]) { $iterm disconnect }
  $net setSpecial
}

# Give a held net its pins and wire back
proc eco::release_net {net} {
  variable held_wires
  variable held_pins
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach iterm $held_pins([$net getId]) { $iterm connect $net }
  $held_wires([$net getId]) attach $net
}

# Free the nets named by the check of an earlier round (flow/eco_check.tcl)
# Each one's wire goes, and its guides come back from the input database, which keeps the
# global-route stage's guides on every net: the incremental global route gives none to a net
# whose pins did not change (run record "ECO trial 4", chain trial 10).
if {[info exists ::env(ECO_FREE_NETS)] && $::env(ECO_FREE_NETS) ne ""} {
  set stream [open $::env(ECO_FREE_NETS)]
  set names [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
  close $stream
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $::env(ECO_GUIDES_DB)
  set source_block [[$source_db getChip] getBlock]
  set tech [[ord::get_db] getTech]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "eco: net $name to free is not a signal net here" }
    set source [$source_block findNet $name]
    if {$source eq "NULL" && [string match *_net $name]} { set source [$source_block findNet [string range $name 0 end-4]] }
    if {$source eq "NULL" || ![llength [$source getGuides]]} { error "eco: net $name to free has no guides in [file tail $::env(ECO_GUIDES_DB)]" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    foreach guide [$source getGuides] {
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
        [$tech findLayer [[$guide getViaLayer] getName]] [$guide getBox] [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
    }
  }
  odb::dbDatabase_destroy $source_db
  puts "eco: [llength $names] nets freed, their guides copied from [file tail $::env(ECO_GUIDES_DB)]"
}

# Hold every net that has wires; the touched and freed nets alone have guides and no wires
set held {}
set touched_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getGuides]]} { lappend touched_nets $net; continue }
  if {[$net getWire] eq "NULL"} continue
  eco::hold_net $net
  lappend held $net
}
puts "eco: wires of [llength $held] other nets held as special wiring, [llength $touched_nets] nets to route"

# A violation against a held net stays in every later pass, so the passes are capped at 24
# (chain trial 14: 6 passes at most to a clean route, 64 passes stuck on two shorts). The cap
# decides which held nets a round names: after 24 passes the two shorts lie against other held
# nets than after 64 (run record "ECO trial 6"), so changing it changes every later round.
# Keep the touched nets away from the spots of the check's violations in earlier rounds: each
# spot becomes a blockage on its layer, 40 nm wider on every side than the violation's box (the
# M2 corner spacing is 20 nm and its end-of-line keep-out reaches 31 nm), for this route only
set blockages {}
if {[info exists ::env(ECO_SPOTS)] && $::env(ECO_SPOTS) ne ""} {
  set stream [open $::env(ECO_SPOTS)]
  set spots [lsearch -all -inline -not -exact [split [read $stream] \n] ""]
  close $stream
  set bloat [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
  foreach spot $spots {
    lassign $spot name x0 y0 x1 y1
    set layer [[$block getTech] findLayer $name]
    if {$layer eq "NULL"} { error "eco: spot on unknown layer $name" }
    lappend blockages [odb::dbObstruction_create $block $layer [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  }
  puts "eco: [llength $blockages] spots of earlier rounds blocked for the touched nets"
}

detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 -droute_end_iter 24
set violations [detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"

# Give the held nets their pins and wires back
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach net $held { eco::release_net $net }
puts "eco: pins and wires of [llength $held] held nets given back"
if {$violations} {
  # Name the held nets in the violations, which the next round frees: the router cannot move
  # special wiring, so a new pin or wire that only a held wire blocks stays a violation
  set held_names [dict create]
  foreach net $held { dict set held_names [$net getName] 1 }
  set named [dict create]
  set stream [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      if {[dict exists $held_names $name]} { dict set named $name 1 }
    }
  }
  close $stream
  if {[dict size $named]} {
    set stream [open $::env(ECO_NEIGHBOURS) w]
    puts $stream [join [dict keys $named] \n]
    close $stream
  }
  write_db [file rootname $::env(ECO_ROUTE_OUT)]_drc.odb
  error "eco: $violations routing violations left, against [dict size $named] held nets, see $::env(ECO_DRC_REPORT)"
}

# Fill and join the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file [file rootname $::env(ECO_DRC_REPORT)]_antennas.log
if {![design_is_routed]} { error "eco: nets left without wires" }

# Write the result and read it back, which a bad database fails
write_db $::env(ECO_ROUTE_OUT)
set check [odb::dbDatabase_create]
if {[catch {odb::read_db $check $::env(ECO_ROUTE_OUT)} message]} { error "eco: $::env(ECO_ROUTE_OUT) does not read back: $message" }
puts "eco: [file tail $::env(ECO_ROUTE_OUT)] written"
