# Hand-off abstract

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set design [$block getName]
set output $::env(HANDOFF_DIR)
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

# Add the M8 straps to the supply pins
# The grid's pins lie on M9 alone, so the M8 straps would otherwise end up as obstructions.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
      incr added
    }
  }
  puts "handoff: lef $name gets $added M8 straps as pins"
}

# Write the abstract with each occupied layer blocked as a whole
set raw $output/run/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# Keep obstructions on M1 to M7 alone
# The tool also blocks the implant layers and M8 and M9, where the top's grid must reach the supply pins.
set source [open $raw]
set lines [split [read $source] \n]
close $source
set kept {}
set section ""
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {$section eq "obs" && [regexp {^\s*END\s*$} $line]} { set section ""; set keep 1 }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set keep [expr {$layer in $blocked_layers}] }
  if {$keep} { lappend kept $line }
}
set lef $output/$design.lef
set target [open $lef w]
puts -nonewline $target [join $kept \n]
close $target

# Read the abstract back
set size ""
set pin ""
set section ""
set shapes {}
set obstructions {}
set source [open $lef]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> size_x size_y]} { set size [list $size_x $size_y] }
  if {[regexp {^  PIN (\S+)$} $line -> pin]} { set section pin; dict set shapes $pin {}; continue }
  if {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} { set section ""; continue }
  if {[regexp {^  OBS\s*$} $line]} { set section obs; continue }
  if {$section eq "obs" && [regexp {^  END\s*$} $line]} { set section ""; continue }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$section eq "obs"} { lappend obstructions $layer }
    continue
  }
  if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $source

# Hold the size to the die
set failures {}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
if {$size eq ""} {
  lappend failures "no SIZE"
} elseif {abs([lindex $size 0] - $width) > 1e-3 || abs([lindex $size 1] - $height) > 1e-3} {
  lappend failures "SIZE [join $size { by }] against the die's $width by $height"
}

# Hold the supply pins to M8 and M9, and each signal pin to a shape on the block's edge
set edges {}
set signal_pins 0
dict for {name rects} $shapes {
  if {$name in {VDD VSS}} {
    foreach layer $supply_layers {
      set count [llength [lsearch -all -index 0 $rects $layer]]
      if {!$count} { lappend failures "$name has no pin shape on $layer" }
      puts "handoff: lef $name has $count shapes on $layer"
    }
    continue
  }
  incr signal_pins
  set side ""
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {$x1 <= 0} { set side west } elseif {$x2 >= $width} { set side east } elseif {$y1 <= 0} { set side south } elseif {$y2 >= $height} { set side north }
    if {$side ne ""} break
  }
  if {$side eq ""} { lappend failures "pin $name has no shape on the block's edge"; continue }
  dict incr edges "$side edge on $layer"
}
set expected [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$signal_pins != $expected} { lappend failures "$signal_pins signal pins against $expected ports in the database" }
foreach name {VDD VSS} { if {![dict exists $shapes $name]} { lappend failures "no pin $name" } }
dict for {key count} $edges { puts "handoff: lef [format %3d $count] pins on the $key" }

# Hold the obstructions to M1 to M7
if {$obstructions ne $blocked_layers} { lappend failures "obstructions on {$obstructions}, not on $blocked_layers" }
puts "handoff: lef obstructions on [join $obstructions {, }]"

foreach failure $failures { puts "handoff: FAIL lef $failure" }
if {[llength $failures]} { exit 1 }
puts "handoff: lef $lef, $signal_pins signal pins and 2 supply pins, [join $size { by }] um"
