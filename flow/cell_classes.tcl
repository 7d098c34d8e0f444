# Cell count by class

set out $::env(FLOW_DIR)
read_db $::env(CLASS_DB)
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [master_of $inst]]
}

# Return the clock port behind a clock pin, through the tree and its gates
proc clock_port {iterm} {
  global port_of_net
  set net [$iterm getNet]
  set path {}
  set port ""
  while {$net ne "NULL"} {
    if {[info exists port_of_net($net)]} {
      set port $port_of_net($net)
      break
    }
    lappend path $net
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[regexp {^ICG} [master_of $inst]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach net $path {
    set port_of_net($net) $port
  }
  return $port
}

# Read the clones from the clone map
set clones [dict create]
set file [open $out/clone_map.csv]
foreach line [lrange [split [read $file] "\n"] 1 end] {
  if {$line ne ""} {
    dict set clones [lindex [split $line ,] 1] 1
  }
}
close $file

# Follow a hold buffer to its endpoints and back to its startpoints
# The walk stops at registers, macros, clock gates and ports.
proc hold_class {inst} {
  set endpoints {}
  set end_clocks {}
  set seen [dict create $inst 1]
  set front [list $inst]
  while {[llength $front] && [dict size $seen] < 500} {
    set front [lassign $front current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]]} {
        lappend endpoints output_port
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[[$next getMaster] isBlock]} {
          lappend endpoints macro
        } elseif {[is_register $next]} {
          lappend endpoints [expr {[[$load getMTerm] getName] eq "SI" ? "scan" : "data"}]
          lappend end_clocks [clock_port [$next findITerm CLK]]
        } elseif {[regexp {^ICG} [master_of $next]]} {
          lappend endpoints gate
        } elseif {![dict exists $seen $next]} {
          dict set seen $next 1
          lappend front $next
        }
      }
    }
  }

  set start_clocks {}
  set seen [dict create $inst 1]
  set front [list $inst]
  while {[llength $front] && [dict size $seen] < 500} {
    set front [lassign $front current]
    foreach input [$current getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {[llength [$net getBTerms]]} {
        lappend start_clocks input_port
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set previous [$driver getInst]
      if {[[$previous getMaster] isBlock]} {
        lappend start_clocks clk
      } elseif {[is_register $previous]} {
        lappend start_clocks [clock_port [$previous findITerm CLK]]
      } elseif {![dict exists $seen $previous]} {
        dict set seen $previous 1
        lappend front $previous
      }
    }
  }

  set endpoints [lsort -unique $endpoints]
  set start_clocks [lsort -unique $start_clocks]
  set end_clocks [lsort -unique $end_clocks]
  if {"macro" in $endpoints} {
    return "macro inputs, func and shift"
  }
  if {$endpoints eq "scan"} {
    return "scan links (SI), shift"
  }
  if {"input_port" in $start_clocks} {
    return "input ports, func and shift"
  }
  if {"output_port" in $endpoints} {
    return "output ports, func and shift"
  }
  if {[llength [lsort -unique [concat $start_clocks $end_clocks]]] > 1} {
    return "crossings between clk and lite_clk, func"
  }
  if {"scan" in $endpoints} {
    return "register data and scan links, func and shift"
  }
  return "register to register data, func"
}

# Count every instance by class
set counts [dict create]
set hold_counts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [master_of $inst]
  if {[[$inst getMaster] isBlock]} {
    set class "macros"
  } elseif {[regexp {^FILLER} $master]} {
    set class "fill"
  } elseif {[regexp {^PHY} $name]} {
    set class "end caps"
  } elseif {[regexp {^TAP} $master]} {
    set class "well taps"
  } elseif {[dict exists $clones $name]} {
    set class "register clones"
  } elseif {[regexp {_clone[0-9]+_inv$} $name]} {
    set class "clone inverters"
  } elseif {[is_register $inst]} {
    set class "registers"
  } elseif {[regexp {^ICG} $master]} {
    set class "clock gates"
  } elseif {[regexp {^(clkbuf|clkload|macro_clock|lite_clk_delay)} $name]} {
    set class "clock tree buffers"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set class "port buffers"
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    set class "hold buffers"
    dict incr hold_counts [hold_class $inst]
  } elseif {[regexp {^(rebuffer|split|gate_clone)[0-9]+$} $name]} {
    set class "setup repair buffers"
  } elseif {[regexp {^(max_|load_slew|wire)} $name]} {
    set class "slew, load and wire repair"
  } else {
    set class "logic"
  }
  dict incr counts $class
}

# Write the table
set placed 0
dict for {class count} $counts {
  if {$class ni {fill macros {well taps} {end caps}}} {
    incr placed $count
  }
}
set report [open $::env(CLASS_REPORT) w]
puts $report "# generated by flow/cell_classes.tcl from $::env(CLASS_DB)"
puts $report [format "%-48s %7s" class cells]
foreach class [lsort [dict keys $counts]] {
  puts $report [format "%-48s %7d" $class [dict get $counts $class]]
}
puts $report [format "%-48s %7d" "cells, without macros, fill, taps and end caps" $placed]
puts $report ""
puts $report [format "%-48s %7s" "hold buffers by endpoint and mode" cells]
foreach class [lsort [dict keys $hold_counts]] {
  puts $report [format "%-48s %7d" $class [dict get $hold_counts $class]]
}
close $report
puts "cell classes: [dict size $counts] classes, [expr {[dict exists $counts {hold buffers}] ? [dict get $counts {hold buffers}] : 0}]\
  hold buffers, table in $::env(CLASS_REPORT)"
