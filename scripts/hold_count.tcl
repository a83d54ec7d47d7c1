# Hold buffer count by stage

# Databases and the stage logs whose RSZ-0032 lines count their hold buffers
set results $::env(HOLD_COUNT_RESULTS)
set logs $::env(HOLD_COUNT_LOGS)
set stages {4_cts cts.log 5_1_grt grt.log 5_4_eco eco.log 6_final finish.log}
if {[info exists ::env(HOLD_COUNT_STAGES)] && $::env(HOLD_COUNT_STAGES) ne ""} {
  set stages $::env(HOLD_COUNT_STAGES)
}

proc fail {message} {
  puts "hold-count: FAIL $message"
  exit 1
}

# Check every input before reading any
foreach {database log} $stages {
  foreach path [list $results/$database.odb $logs/$log] {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
  }
}

# Count what each stage log reports
proc logged {path} {
  set channel [open $path]
  set count 0
  set lines 0
  while {[gets $channel line] >= 0} {
    if {![string match *RSZ-0032* $line]} continue
    if {![regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> number]} {
      close $channel
      fail "unparsed line in $path: $line"
    }
    incr count $number
    incr lines
  }
  close $channel
  return [list $count $lines]
}

# Take the hold buffers of one database: each instance whose last name part is holdN, as the
# resizer names them at any level of the hierarchy
proc hold_buffers {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    odb::dbDatabase_destroy $db
    fail "$path cannot be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    fail "$path holds no design"
  }
  set buffers [dict create]
  set area 0.0
  set block [$chip getBlock]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    dict set buffers [$inst getName] [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set total [llength [$block getInsts]]
  odb::dbDatabase_destroy $db
  return [list $buffers $area $total]
}

# Compare each database with the one before
puts [format "hold-count: %-8s %8s %8s %8s %8s %8s %10s" stage logged present added removed resized area_um2]
set previous [dict create]
set total_logged 0
foreach {database log} $stages {
  lassign [logged $logs/$log] count lines
  incr total_logged $count
  lassign [hold_buffers $results/$database.odb] buffers area cells
  set added 0
  set resized 0
  dict for {name master} $buffers {
    if {![dict exists $previous $name]} {
      incr added
    } elseif {[dict get $previous $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  dict for {name master} $previous {
    if {![dict exists $buffers $name]} { incr removed }
  }
  puts [format "hold-count: %-8s %8d %8d %8d %8d %8d %10.2f" $database $count [dict size $buffers] $added $removed \
    $resized $area]
  if {$added - $removed != $count} {
    puts "hold-count: $database: the log reports $count in $lines lines, the database gained\
      [expr {$added - $removed}] against the one before"
  }
  set previous $buffers
}
puts "hold-count: [dict size $previous] hold buffers in the last database, $total_logged reported by the logs"

# Hold the last database to the limit, where one is given
if {[info exists ::env(HOLD_COUNT_LIMIT)] && $::env(HOLD_COUNT_LIMIT) ne ""} {
  if {[dict size $previous] > $::env(HOLD_COUNT_LIMIT)} {
    fail "[dict size $previous] hold buffers in $database, over the limit of $::env(HOLD_COUNT_LIMIT)"
  }
  puts "hold-count: ok   [dict size $previous] hold buffers in $database, limit $::env(HOLD_COUNT_LIMIT)"
}
puts "hold-count: done"
