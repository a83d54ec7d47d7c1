# Hold buffer census

# Load the database and time it as the clock tree stage does
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_CENSUS_DB) 3_place.sdc
source $::env(GOKYO_ROOT)/flow/cts_clocks.tcl
if {[info exists ::env(HOLD_CENSUS_SPEF_FAST)] && $::env(HOLD_CENSUS_SPEF_FAST) ne ""} {
  # Time on the stage's own SPEF instead of the placement estimate. The port budgets ask for
  # arrivals while the constraints are read, so the parasitics come first.
  read_spef -corner slow $::env(HOLD_CENSUS_SPEF_SLOW)
  read_spef -corner fast $::env(HOLD_CENSUS_SPEF_FAST)
  set ::clock_tree_built 1
  source $::env(GOKYO_FLOW_SDC)
  source $::env(GOKYO_ROOT)/flow/tree.sdc
} else {
  cts_post::read_constraints
}
set block [ord::get_db_block]
puts "hold-census: $::env(HOLD_CENSUS_DB) loaded and timed"

# Stock tree branches are cut at this clkbuf level of the builder's H-tree, counted from the port
# and ahead of any clock gate; a tree with trunks is cut at the trunk net nearest each register.
set depth 3
if {[info exists ::env(HOLD_CENSUS_DEPTH)]} { set depth $::env(HOLD_CENSUS_DEPTH) }

# Read the hold buffers of an earlier stage, if given
set earlier [dict create]
if {[info exists ::env(HOLD_CENSUS_EARLIER)] && $::env(HOLD_CENSUS_EARLIER) ne ""} {
  set channel [open $::env(HOLD_CENSUS_EARLIER)]
  foreach line [split [read $channel] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if {$name ne "" && $name ne "buffer"} { dict set earlier $name 1 }
  }
  close $channel
  if {![dict size $earlier]} { error "hold-census: no buffers in $::env(HOLD_CENSUS_EARLIER)" }
  puts "hold-census: [dict size $earlier] hold buffers of the earlier stage listed"
}

# Clock path of one net: port, nearest clock gate, branch and leaf, worked out once per net
set clock_info [dict create]
proc net_clock {net} {
  global clock_info depth
  if {$net eq "NULL"} { return [list "" "" "" ""] }
  set id [$net getId]
  if {[dict exists $clock_info $id]} { return [dict get $clock_info $id] }
  dict set clock_info $id [list "" "" "" ""]

  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set port [[lindex $bterms 0] getName]
    set result [list $port "" "$port:root" [$net getName]]
    dict set clock_info $id $result
    return $result
  }

  # Step to the driver's input: a clock gate's clock, or a buffer's or an inverter's input
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { return [list "" "" "" ""] }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    set parent [[$driver findITerm CLK] getNet]
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set parent [[$driver findITerm A] getNet]
  } else {
    return [list "" "" "" ""]
  }
  lassign [net_clock $parent] port gate branch
  set name [$net getName]
  set driver_name [$driver getName]

  # Take the nearest gate, and the nearest trunk net or the deepest clkbuf level within reach
  if {[string match ICG* $master]} { set gate $driver_name }
  if {[string match "${port}_trunk_*" $driver_name]} {
    set branch "trunk:$name"
  } elseif {$gate eq "" && ![string match trunk:* $branch]
            && [regexp {^clkbuf_([0-9]+)_([0-9]+)_(?:[0-9]*|_f)_(.*)$} $driver_name -> \
                  level index tree]
            && $level <= $depth} {
    set branch "$tree:${level}_$index"
  }
  set result [list $port $gate $branch $name]
  dict set clock_info $id $result
  return $result
}

# Clock pin of a register or an SRAM
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return "NULL"
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]
}

# The database terminal of a timing pin: an instance pin, or NULL for a port
proc db_iterm {pin} {
  foreach object [sta::sta_to_db_pin $pin] {
    if {[string match *dbITerm* $object]} { return $object }
  }
  return "NULL"
}

# Kind of an endpoint pin
proc endpoint_kind {pin} {
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL"} { return port }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} { return sram }
  if {[string match ICG* $master]} { return gate }
  if {[is_register $master]} {
    switch [[$iterm getMTerm] getName] {
      SI { return shift }
      D { return data }
    }
  }
  return other
}

# Kind of a startpoint pin
proc startpoint_kind {pin} {
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL"} { return port }
  if {[[$iterm getInst] isBlock]} { return sram }
  return register
}

# Follow a net forward through buffers and inverters to its endpoint pins: kind and pin name of
# each, and the count of logic inputs on the way
proc reach {net} {
  set found {}
  set logic 0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        } elseif {[$inst isBlock]} {
          lappend found [list sram $pin]
        } elseif {[string match ICG* $master]} {
          lappend found [list gate $pin]
        } elseif {[is_register $master]} {
          switch [[$iterm getMTerm] getName] {
            SI { lappend found [list shift $pin] }
            D { lappend found [list data $pin] }
            default { lappend found [list other $pin] }
          }
        } else {
          incr logic
        }
      }
    }
    set nets $next
  }
  return [list $found $logic]
}

# Worst hold path to an endpoint: slack, startpoint, endpoint and the pins on the way, kept per
# endpoint, since a chain of hold buffers shares its endpoints
set endpoint_paths [dict create]
proc endpoint_path {kind name} {
  global endpoint_paths
  if {[dict exists $endpoint_paths $name]} { return [dict get $endpoint_paths $name] }
  set object [expr {$kind eq "port" ? [get_ports $name] : [sta::find_pin $name]}]
  set result {}
  set paths [find_timing_paths -to $object -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
    set result [list [get_property $path slack] [get_property $path startpoint] \
      [get_property $path endpoint] $pins]
  }
  dict set endpoint_paths $name $result
  return $result
}

# Clock facts of one end of a path: clock port, gate, branch, leaf and fast-corner arrival
proc end_clock {pin} {
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL"} { return [list port "" "" "" ""] }
  set inst [$iterm getInst]
  set clock [clock_pin $inst]
  if {$clock eq "NULL"} { return [list none "" "" "" ""] }
  lassign [net_clock [$clock getNet]] port gate branch leaf
  set clock_name "[$inst getName]/[[$clock getMTerm] getName]"
  set arrival [get_property [get_pins $clock_name] arrival_min_rise]
  return [list $port $gate $branch $leaf $arrival]
}

# Branch relation of launch and capture
proc relation {launch capture} {
  lassign $launch launch_port launch_gate launch_branch launch_leaf
  lassign $capture capture_port capture_gate capture_branch capture_leaf
  if {$launch_port eq "port" || $capture_port eq "port"} { return port }
  if {$launch_port in {"" none} || $capture_port in {"" none}} { return untraced }
  if {$launch_port ne $capture_port} { return "other clock" }
  if {$launch_leaf eq $capture_leaf} { return "same leaf" }
  if {$launch_gate ne "" && $launch_gate eq $capture_gate} { return "same gate" }
  if {$launch_branch eq $capture_branch} { return "same branch" }
  return "different branch"
}

# Clock gates on the launch and capture sides
proc gate_relation {launch capture} {
  set launch_gate [lindex $launch 1]
  set capture_gate [lindex $capture 1]
  if {$launch_gate eq "" && $capture_gate eq ""} { return "no gate" }
  if {$launch_gate eq $capture_gate} { return "one shared gate" }
  if {$launch_gate eq ""} { return "capture gated" }
  if {$capture_gate eq ""} { return "launch gated" }
  return "two gates"
}

# Buckets of the capture clock's arrival less the launch clock's
set buckets {"below 0 ps" "0 to 20 ps" "20 to 40 ps" "40 to 60 ps" "60 to 100 ps" "100 ps or more"
  "no register"}
proc bucket {difference} {
  global buckets
  if {$difference eq ""} { return [lindex $buckets end] }
  set index 0
  foreach limit {0 20 40 60 100} {
    if {$difference < $limit} { return [lindex $buckets $index] }
    incr index
  }
  return [lindex $buckets $index]
}

# Collect the hold buffers: the resizer names them holdN at the level of the hierarchy where it
# puts them, so a match on the whole name misses those inside a module
proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer [$inst getName]]} { lappend buffers $inst }
}
if {![llength $buffers]} { error "hold-census: no hold buffers in $::env(HOLD_CENSUS_DB)" }
puts "hold-census: [llength $buffers] hold buffers"

# Count the tree's branches
set branches [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master] && ![$inst isBlock]} continue
  set clock [clock_pin $inst]
  if {$clock eq "NULL"} continue
  lassign [net_clock [$clock getNet]] port gate branch
  dict incr branches "$port $branch"
}
dict for {key count} [lsort -stride 2 -index 0 $branches] {
  puts "hold-census: branch $key: $count registers and SRAMs"
}

# Follow a scan input back through buffers alone to a register's output or an input port: kind,
# source pin and the buffers on the way, or nothing where logic drives it
proc scan_link {iterm} {
  set net [$iterm getNet]
  set on_way {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $on_way] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend on_way [$inst getName]
      set net [[$inst findITerm A] getNet]
      continue
    }
    set pin [[$driver getMTerm] getName]
    if {[is_register $master] && $pin in {Q QN}} { return [list register "[$inst getName]/$pin" $on_way] }
    return {}
  }
  return {}
}

# Find every scan link
set links [dict create]
set unlinked 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![is_register [[$inst getMaster] getName]]} continue
  set link [scan_link $iterm]
  if {![llength $link]} {
    incr unlinked
    continue
  }
  dict set links "[$inst getName]/SI" $link
}
puts "hold-census: [dict size $links] scan links, $unlinked scan inputs driven through logic"

# Time every link at the fast corner in one search. The bare slack takes out the cell delay of each
# hold buffer on the worst path (its output arrival less its input arrival); the wire on either
# side stays, since a link without the buffer still needs one wire of about that length.
set link_pins [lmap name [dict keys $links] { sta::find_pin $name }]
set timed [dict create]
foreach end [find_timing_paths -to $link_pins -path_delay min -corner fast -group_path_count 1000000 \
               -endpoint_path_count 1] {
  set name [get_full_name [get_property $end endpoint]]
  set hold_delay 0.0
  set input_arrival ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    if {![regexp {^(.*)/(A|Y)$} $pin -> cell port] || ![is_hold_buffer $cell]} continue
    if {$port eq "A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      set hold_delay [expr {$hold_delay + [get_property $point arrival] - $input_arrival}]
      set input_arrival ""
    }
  }
  dict set timed [string map {\\ ""} $name] [list [get_property $end slack] $hold_delay]
}

# Classify each link by the clocks of its two ends, its hold buffers and its bare slack
set margins {0 2 4 6 8 10 12 14}
set link_rows {}
set untimed 0
dict for {name link} $links {
  lassign $link kind source on_way
  set plain [string map {\\ ""} $name]
  if {![dict exists $timed $plain]} {
    incr untimed
    continue
  }
  lassign [dict get $timed $plain] slack hold_delay
  set capture [end_clock [sta::find_pin $name]]
  set launch [expr {$kind eq "port" ? [list port "" "" "" ""] : [end_clock [sta::find_pin $source]]}]
  set holds [llength [lmap cell $on_way { if {![is_hold_buffer $cell]} continue; set cell }]]
  set stage ""
  foreach cell $on_way {
    if {![is_hold_buffer $cell]} continue
    set stage [expr {[dict exists $earlier $cell] && $stage ne "this" ? "earlier" : "this"}]
  }
  lappend link_rows [list $name $source [relation $launch $capture] [llength $on_way] $holds $stage \
    [format %.2f $slack] [format %.2f $hold_delay] [format %.2f [expr {$slack - $hold_delay}]]]
}
if {$untimed} {
  puts "hold-census: FAIL $untimed scan links without a hold path"
  exit 1
}

# Write one line a link
if {[info exists ::env(HOLD_CENSUS_LINKS)]} {
  set channel [open $::env(HOLD_CENSUS_LINKS) w]
  puts $channel [join {link source relation buffers hold_buffers hold_stage slack_ps hold_delay_ps bare_slack_ps} "\t"]
  foreach row $link_rows { puts $channel [join $row "\t"] }
  close $channel
  puts "hold-census: links written to $::env(HOLD_CENSUS_LINKS)"
}

# Print the link tables: count, links with a hold buffer, hold buffers, and links whose bare slack
# lies between each candidate margin and the flow's 15 ps
foreach name {"same leaf" "same gate" "same branch" "different branch" port "other clock" untraced all} {
  set selected [expr {$name eq "all" ? $link_rows : [lsearch -all -inline -index 2 $link_rows $name]}]
  if {![llength $selected]} continue
  set buffered [llength [lsearch -all -inline -not -index 4 $selected 0]]
  set hold_count 0
  set this_stage 0
  foreach row $selected {
    incr hold_count [lindex $row 4]
    if {[lindex $row 5] eq "this"} { incr this_stage }
  }
  set bands {}
  foreach margin $margins {
    set inside 0
    foreach row $selected {
      set bare [lindex $row 8]
      if {$bare >= $margin && $bare < 15} { incr inside }
    }
    lappend bands "$margin:$inside"
  }
  puts [format "hold-census: links %-16s %6d links, %6d with hold buffers (%d last buffered at this stage), %6d hold buffers, bare slack from margin to 15 ps %s" \
    $name [llength $selected] $buffered $this_stage $hold_count [join $bands " "]]
}

# Classify each buffer by the worst hold path through it
set rows {}
set count 0
set unconstrained 0
set mixed 0
set searched 0
foreach inst $buffers {
  set name [$inst getName]
  set stage [expr {[dict exists $earlier $name] ? "earlier" : "this"}]
  lassign [reach [[$inst findITerm Y] getNet]] endpoints logic
  set kinds [lsort -unique [lmap endpoint $endpoints { lindex $endpoint 0 }]]
  if {[llength $kinds] > 1} { incr mixed }

  # Take the worst of the endpoints' own worst paths that run through the buffer. A buffer that
  # also feeds logic can serve a worse path through it, which only a search of its own finds.
  set best {}
  if {!$logic} { set candidates $endpoints } else { set candidates {} }
  foreach endpoint $candidates {
    set found [endpoint_path {*}$endpoint]
    if {![llength $found] || "$name/Y" ni [lindex $found 3]} continue
    if {![llength $best] || [lindex $found 0] < [lindex $best 0]} { set best $found }
  }

  # Search through the buffer itself: slower, since the timer searches again
  if {![llength $best]} {
    incr searched
    set paths [find_timing_paths -through [sta::find_pin $name/Y] -path_delay min \
      -group_path_count 1]
    if {![llength $paths]} {
      incr unconstrained
      lappend rows [list $name $stage unconstrained "" "" "" "" "" "" "" "" "" "" "" \
        [join $kinds ,] $logic ""]
      continue
    }

    # Read the path at once: the next arrival query deletes this search's paths
    set path [lindex $paths 0]
    set best [list [get_property $path slack] [get_property $path startpoint] \
      [get_property $path endpoint]]
  }
  lassign $best slack start end
  set kind [endpoint_kind $end]
  set launch [end_clock $start]
  set capture [end_clock $end]
  set difference ""
  if {[lindex $launch 4] ne "" && [lindex $capture 4] ne ""} {
    set difference [format %.1f [expr {[lindex $capture 4] - [lindex $launch 4]}]]
  }
  lappend rows [list $name $stage $kind [relation $launch $capture] [gate_relation $launch $capture] \
    $difference [format %.1f $slack] [get_full_name $start] [get_full_name $end] \
    [expr {[lindex $launch 0] eq "port" ? [lindex $capture 0] : [lindex $launch 0]}] \
    [lindex $launch 2] [lindex $capture 2] [lindex $launch 1] [lindex $capture 1] \
    [join $kinds ,] $logic [startpoint_kind $start]]
  incr count
  if {$count % 500 == 0} { puts "hold-census: $count of [llength $buffers] buffers traced" }
}
puts "hold-census: [llength $rows] buffers classified, $searched through a search of their own,\
  $unconstrained with no hold path, $mixed reaching endpoints of more than one kind"

# Write one line a buffer
if {[info exists ::env(HOLD_CENSUS_OUT)]} {
  set channel [open $::env(HOLD_CENSUS_OUT) w]
  puts $channel [join {buffer stage kind relation gates difference_ps slack_ps startpoint endpoint
    clock launch_branch capture_branch launch_gate capture_gate reached logic_loads start_kind} "\t"]
  foreach row $rows { puts $channel [join $row "\t"] }
  close $channel
  puts "hold-census: buffers written to $::env(HOLD_CENSUS_OUT)"
}

# Order table keys field by field, arrival differences by their bucket
proc compare_keys {columns first second} {
  global buckets
  foreach column $columns a $first b $second {
    if {$column == 5} {
      set order [expr {[lsearch -exact $buckets $a] - [lsearch -exact $buckets $b]}]
    } else {
      set order [string compare $a $b]
    }
    if {$order} { return $order }
  }
  return 0
}

# Print the tables for each stage
foreach stage {earlier this} {
  set selected [lsearch -all -inline -index 1 $rows $stage]
  if {![llength $selected]} continue
  puts "hold-census: table $stage stage, [llength $selected] buffers"
  foreach {title columns} {
    "relation and endpoint" {3 2}
    "relation and clock" {3 9}
    "startpoint and endpoint" {16 2}
    "clock gates" {4}
    "arrival difference" {5}
    "relation and arrival difference" {3 5}
  } {
    set counts [dict create]
    foreach row $selected {
      set key {}
      foreach column $columns {
        lappend key [expr {$column == 5 ? [bucket [lindex $row 5]] : [lindex $row $column]}]
      }
      dict incr counts $key
    }
    foreach key [lsort -command [list compare_keys $columns] [dict keys $counts]] {
      puts [format "hold-census: %s stage, %s: %-40s %6d" $stage $title [join $key " / "] \
        [dict get $counts $key]]
    }
  }
}

# Fail where a clock pin led to no clock port
set untraced [llength [lsearch -all -index 3 $rows untraced]]
if {$untraced} {
  puts "hold-census: FAIL $untraced buffers on paths whose clock pins reach no clock port"
  exit 1
}
puts "hold-census: done"
