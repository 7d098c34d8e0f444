# Scan flop swap

# Return the scan twin of a flop master, or an empty string for a cell that
# is not a plain rising-edge flop. DFFHQN and SDFH both drive QN, so the
# swap keeps the polarity of every output.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

# Return 1 for a reset synchronizer flop. Only the synchronizers have an
# asynchronous clear, so the master tells them apart whatever their path.
proc is_synchronizer_flop {inst} {
  return [regexp {^DFFASRHQN} [[$inst getMaster] getName]]
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept {}
  set unknown {}

  # Collect the flops first, the swap destroys instances
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $name]} {
      continue
    }
    if {[is_synchronizer_flop $inst]} {
      lappend kept [$inst getName]
    } elseif {[regexp {^SDF} $name]} {
      continue
    } elseif {[scan_twin $name] eq ""} {
      lappend unknown "[$inst getName] ($name)"
    } else {
      lappend flops $inst
    }
  }

  # Stop on a flop without a scan twin, the chains would miss it
  if {[llength $unknown] > 0} {
    error "scan swap: [llength $unknown] flops have no scan twin, first: [lindex $unknown 0]"
  }

  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} {
      error "scan swap: master [scan_twin [[$inst getMaster] getName]] is not loaded"
    }

    # Note the nets on D, CLK and QN
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    # Replace the instance and keep its name
    set scan [odb::dbInst_create $block $twin "${name}_scan_swap"]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$status ne "NONE"} {
      $scan setLocation [lindex $location 0] [lindex $location 1]
      $scan setPlacementStatus $status
    }
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }

  puts "scan swap: $swapped flops swapped to SDFH, [llength $kept] synchronizer flops kept"
  foreach name [lsort $kept] {
    puts "scan swap: kept $name"
  }
  return $swapped
}
