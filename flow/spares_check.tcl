# Spare cells on the final layout

fconfigure stdout -buffering line
set out $::env(FLOW_DIR)
set list_path $out/spares.csv
set report_path $out/reports/spares_check.rpt
file mkdir $out/reports
read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "spares check: MISS $text"
}

# Read the plan that placement wrote
set plan [dict create]
set file [open $out/spares_plan.csv]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#" || [string match name,* $line]} {
    continue
  }
  lassign [split $line ,] name master x y orient cluster
  dict set plan $name [list $master $x $y $orient $cluster]
}
close $file
puts "spares check: [dict size $plan] spare cells in the plan"

# Break the layout on purpose, for the check's own test, whose list and report go elsewhere
if {[info exists ::env(SPARES_CHECK_BREAK)] && $::env(SPARES_CHECK_BREAK)} {
  source [file join [file dirname [info script]] spares_break.tcl]
  set list_path $out/spares_break.csv
  set report_path $out/reports/spares_check_break.rpt
}

# Read the chains as the scan view lists them
set chain_of [dict create]
set file [open $out/scan_chains.csv]
gets $file
set previous ""
while {[gets $file line] >= 0} {
  lassign [split $line ,] chain position name
  dict set chain_of $name [list $chain $position $previous]
  set previous [list $chain $name]
}
close $file

# Follow a net up through buffers and inverters to the first other driver or a port
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list cell [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Check each spare cell against the plan and its hookup
set lines {}
set found [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  dict set found $name 1
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster type index]} {
    miss "$name does not read as spare_CLUSTER_TYPE_INDEX"
    continue
  }
  dict incr counts $type
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set x_um [format %.3f [expr {double($x) / $dbu}]]
  set y_um [format %.3f [expr {double($y) / $dbu}]]
  if {![dict exists $plan $name]} {
    miss "$name is not in the plan"
  } else {
    lassign [dict get $plan $name] plan_master plan_x plan_y plan_orient
    if {$master ne $plan_master} {
      miss "$name is $master, planned as $plan_master"
    }
    if {$x_um != $plan_x || $y_um != $plan_y || [$inst getOrient] ne $plan_orient} {
      miss "$name stands at $x_um $y_um [$inst getOrient], planned at $plan_x $plan_y $plan_orient"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    miss "$name is [$inst getPlacementStatus], not fixed"
  }
  set flop [regexp {^SDF} $master]
  if {!$flop && ![$inst isDoNotTouch]} {
    miss "$name is not kept from changes (dont_touch)"
  }
  set tie spare_${cluster}_tie
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[regexp {^TIELO} $master]} {
        if {$net eq "NULL" || [$net getName] ne $tie} {
          miss "$name drives no net $tie"
        }
      } elseif {$net ne "NULL" && !($flop && $pin eq "QN")} {
        miss "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$flop && $pin in {CLK SI SE}} {
      continue
    }
    if {$net eq "NULL" || [$net getName] ne $tie} {
      miss "$name/$pin is not on its cluster's tie-low net $tie"
    }
  }
  set clock ""
  set chain ""
  set position ""
  if {$flop} {
    set wanted [expr {$type in $::env(SPARES_LITE_TYPES) ? "lite_clk" : "clk"}]
    set clock_source [source_of [[$inst findITerm CLK] getNet]]
    if {$clock_source ne [list port $wanted]} {
      miss "$name/CLK is not on the ungated tree of $wanted: it comes from $clock_source"
    } else {
      set clock $wanted
    }
    set enable_source [source_of [[$inst findITerm SE] getNet]]
    if {$enable_source ne [list port scan_en]} {
      miss "$name/SE does not come from scan_en: it comes from $enable_source"
    }
    if {![dict exists $chain_of $name]} {
      miss "$name is in no scan chain"
    } else {
      lassign [dict get $chain_of $name] chain position previous
      set scan_source [source_of [[$inst findITerm SI] getNet]]
      if {$previous eq "" || [lindex $previous 0] ne $chain} {
        if {$scan_source ne [list port "scan_in\[$chain\]"]} {
          miss "$name heads chain $chain, but its SI comes from $scan_source"
        }
      } elseif {[lindex $scan_source 1] ne [lindex $previous 1]} {
        miss "$name/SI comes from $scan_source, not from its chain neighbour [lindex $previous 1]"
      }
    }
  }
  lappend lines [join [list $name $master $x_um $y_um [$inst getOrient] $cluster $type $clock $chain $position] ,]
}
dict for {name record} $plan {
  if {![dict exists $found $name]} {
    miss "$name of the plan is missing"
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie [$net getName]] && ![$net isDoNotTouch]} {
    miss "[$net getName] is not kept from changes (dont_touch)"
  }
}

# Write the hand-off list
set file [open $list_path w]
puts $file "# Spare cells of sra, written by flow/spares_check.tcl from the final database"
puts $file "name,master,x_um,y_um,orient,cluster,type,clock,chain,position"
puts $file [join [lsort $lines] "\n"]
close $file

set report [open $report_path w]
puts $report "Spare cells of sra on the final layout"
puts $report ""
puts $report "[dict size $found] spare cells, [dict size $plan] planned, by type: $counts"
puts $report "[llength $misses] misses"
foreach text $misses {
  puts $report "  MISS $text"
}
close $report
puts "spares check: [dict size $found] spare cells by type $counts, [llength $misses] misses, list in $list_path"
if {[dict size $found] == 0} {
  error "spares check: the final database holds no spare cells"
}
if {[llength $misses]} {
  error "spares check: [llength $misses] misses, see $report_path"
}
