# Spare cells on the final layout: their hookup, the rules of their leaves, and the hand-off list
# Reads the final database (fill included) with its extracted parasitics at SS, FF and TT in both modes.
# Checks that every spare cell is kept from changes, has its inputs on its cluster's tie-low net, and, for a
# flop, hangs on a leaf of its clock's ungated tree and sits in a scan chain between its neighbours; that
# every leaf with a spare flop meets the rules of design review SP-1 and SP-2; and that the clock slew at
# the register and macro clock pins of both trees stays within the design's own limit in every scene (the
# other pins of the trees are reported). Writes the list of spare
# cells (name, master, place, cluster, type, clock, leaf, chain and position) and fails on any miss.

set flow $::env(SPARES_CHECK_FLOW)
set list_path $::env(SPARES_LIST)
set report_path $::env(SPARES_CHECK_REPORT)
set_thread_count $::env(FLOW_THREADS)

read_db $flow/final.odb
set stage spares_check
set ::clock_tree_built 1
set with_typical 1
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_routed_parasitics $flow/final.spef
source eco/qfloor_lib.tcl
source eco/spares_lib.tcl

set block [ord::get_db_block]
set misses {}
set lines {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "spares check: MISS $text"
}

# Chains as the scan view lists them
set chain_of [dict create]
set file [open $flow/scan_chains.csv]
gets $file
set previous ""
while {[gets $file line] >= 0} {
  lassign [split $line ,] chain position name
  dict set chain_of $name [list $chain $position $previous]
  set previous [list $chain $name]
}
close $file

# The flop that drives a scan input, through any buffers and inverter pairs on the link
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [string map {\\ {}} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each spare cell
set ungated [dict create]
foreach clock {clk lite_clk} {
  foreach name [ungated_tree_nets $clock] {
    dict set ungated $name $clock
  }
}
set spares {}
set counts [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster type index]} {
    miss "$name does not read as spare_CLUSTER_TYPE_INDEX"
    continue
  }
  lappend spares $inst
  dict incr counts $type
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch]} {
    miss "$name is not kept from changes (dont_touch)"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIXED FIRM}} {
    miss "$name is not placed"
  }
  set tie "spare_${cluster}_tie"
  set clock ""
  set leaf ""
  set chain ""
  set position ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[regexp {^TIELO} $master]} {
        if {$net eq "NULL" || [$net getName] ne $tie} {
          miss "$name drives no net $tie"
        }
      } elseif {$net ne "NULL" && !([regexp {^SDF} $master] && $pin eq "QN")} {
        miss "$name/$pin drives [$net getName]"
      }
      continue
    }
    if {$pin in {CLK SI SE} && [regexp {^SDF} $master]} {
      continue
    }
    if {$net eq "NULL" || [$net getName] ne $tie} {
      miss "$name/$pin is not on its cluster's tie-low net $tie"
    }
  }
  if {[regexp {^SDF} $master]} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![dict exists $ungated [$clock_net getName]]} {
      miss "$name is not clocked by a leaf of an ungated tree"
    } else {
      set leaf [$clock_net getName]
      set clock [dict get $ungated $leaf]
      set wanted [expr {$type eq "lsdf" ? "lite_clk" : "clk"}]
      if {$clock ne $wanted} {
        miss "$name is clocked by $clock, not $wanted"
      }
      dict lappend leaves $leaf $name
    }
    if {![dict exists $chain_of $name]} {
      miss "$name is in no scan chain"
    } else {
      lassign [dict get $chain_of $name] chain position previous
      if {$previous eq "" || [lindex $previous 0] ne $chain} {
        miss "$name heads chain $chain"
      } elseif {[scan_source [$inst findITerm SI]] ne [lindex $previous 1]} {
        miss "$name/SI is driven by [scan_source [$inst findITerm SI]], not by its chain neighbour [lindex $previous 1]"
      }
      set se [[$inst findITerm SE] getNet]
      if {$se eq "NULL" || [llength [$se getITerms]] < 2} {
        miss "$name/SE shares no net with the base flops"
      }
    }
  }
  set location [$inst getLocation]
  lappend lines [join [list $name $master [format %.3f [dbu_to_um [lindex $location 0]]] \
    [format %.3f [dbu_to_um [lindex $location 1]]] [$inst getOrient] $cluster $type $clock $leaf $chain $position] ,]
}
if {[llength $spares] == 0} {
  miss "the database holds no spare cells"
}

# The rules of every leaf with a spare flop
set leaf_lines {}
dict for {leaf names} $leaves {
  set figures [leaf_figures [$block findNet $leaf]]
  set fault [leaf_faults $figures 0]
  lappend leaf_lines [format "  %-34s %-24s %s%s" $leaf [join $names " "] [format_figures $figures] \
    [expr {$fault eq "" ? "" : "  MISS $fault"}]]
  if {$fault ne ""} {
    miss "leaf $leaf: $fault"
  }
}

# Clock slew at the sinks of both trees in every scene, and at the other tree pins as a figure
# The design's clock slew limit is judged at the register and macro clock pins, as release 1.2 judged it.
set slew_lines {}
foreach clock {clk lite_clk} {
  dict for {scene worst} [tree_slews $clock] {
    set slew [dict get $worst sinks]
    lappend slew_lines [format "  %-9s %-14s sinks %6.1f ps (%s), other tree pins %6.1f ps (%s)" $clock $scene \
      $slew [dict get $worst sinks_pin] [dict get $worst interior] [dict get $worst interior_pin]]
    if {$slew > $::env(CHECK_CLOCK_SLEW)} {
      miss [format "%s clock slew %.1f ps at %s in %s over %s ps" $clock $slew [dict get $worst sinks_pin] $scene \
        $::env(CHECK_CLOCK_SLEW)]
    }
  }
}

# The hand-off list
file mkdir [file dirname $list_path]
set file [open $list_path w]
puts $file "# Spare cells of sra, written by eco/spares_check.tcl from the final database"
puts $file "name,master,x_um,y_um,orient,cluster,type,clock,leaf,chain,position"
puts $file [join [lsort $lines] "\n"]
close $file

set report [open $report_path w]
puts $report "Spare cells of sra on the final layout"
puts $report ""
puts $report "[llength $spares] spare cells by type: $counts"
puts $report "\nLeaves with spare flops, extracted (rules: clock slew at most $::env(SPARES_SLEW_LIMIT) ps at SS,\
 setup of paths launched at least $::env(SPARES_SETUP_MARGIN) ps, hold of paths captured at least\
 $::env(SPARES_HOLD_MARGIN) ps)"
puts $report [join $leaf_lines "\n"]
puts $report "\nWorst clock slew at the sinks of each tree (limit $::env(CHECK_CLOCK_SLEW) ps) and at its other pins"
puts $report [join $slew_lines "\n"]
puts $report "\n[llength $misses] misses"
foreach text $misses {
  puts $report "  MISS $text"
}
close $report
puts "spares check: [llength $spares] spare cells, [dict size $leaves] leaves, [llength $misses] misses,\
 list in $list_path"
if {[llength $misses]} {
  error "spares check: [llength $misses] misses, see $report_path"
}
