# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set flavor $::env(PRIMARY_VT_TAG)
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: the scan_en port has no net"
}

set swapped 0
set recolored 0
foreach inst [$block getInsts] {
  set old_name [$inst getName]
  set master_name [[$inst getMaster] getName]

  # Replace each plain flop by the scan flop of its edge and drive
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_} $master_name -> edge drive]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
      error "scan swap: no SDF${edge}x${drive} for $old_name ($master_name)"
    }
    set scan_inst [odb::dbInst_create $block $scan_master ${old_name}__scan]
    set data ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {$pin eq "D"} { set data $net }
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
    if {$data eq ""} {
      error "scan swap: $old_name has no data net"
    }

    # Give the scan input the flop's own data net until the chains are stitched, so that the
    # flop keeps its function whatever scan_en does.
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $data
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
    continue
  }

  # Move clock gates, latches and scan flops of another flavor to the named one
  if {[regexp {^((ICG|DHL|DLL|SDF)[A-Za-z0-9]*)_ASAP7_75t_([A-Z]+)$} $master_name -> base family tag]} {
    if {$tag ne $flavor} {
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$flavor]
      incr recolored
    }
    continue
  }

  if {[regexp {^DFF} $master_name]} {
    error "scan swap: $old_name ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops to scan flops, $recolored sequential cells to flavor $flavor"
