# Clock tree slew check

fconfigure stdout -buffering line
set out $::env(FLOW_DIR)
set limit $::env(CHECK_CLOCK_SLEW)
set modes {func shift}
set corners {slow fast typical}
set clocks {clk lite_clk}
set start [clock seconds]
file mkdir $out/reports $out/logs

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Name the kind of a clock network pin from its cell
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_property $pin instance]
  if {[[[[ord::get_db_block] findInst [get_full_name $instance]] getMaster] isBlock]} {
    return macro
  }
  set cell [get_property $instance liberty_cell]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[string match -nocase "*MUX*" [get_name $cell]]} {
    return mux
  }
  return logic
}

# Tell whether the timer propagates a clock to a pin
proc carries {pin clock} {
  return [expr {$clock in [lmap found [get_property $pin clocks] {get_name $found}]}]
}

# Read the worst rise or fall slew of a pin at each corner
proc pin_slews {pin} {
  global corners
  set slews {}
  foreach corner $corners {
    set scene [list [sta::find_scene $corner]]
    set worst ""
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 3]
        if {![string is double -strict $slew]} {
          return {}
        }
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
    lappend slews $worst
  }
  return $slews
}

# Measure one mode in a session of its own
proc measure_mode {mode} {
  global out corners clocks

  # Load the final database with its parasitics at every corner
  set_thread_count $::env(FLOW_THREADS)
  read_db $out/final.odb
  define_corners {*}$corners
  foreach lib $::env(LIB_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FF) {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(LIB_TT) {
    read_liberty -corner typical $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $corners {
    read_spef -corner $corner $out/final.spef
  }

  # Read the mode's constraints after the parasitics, with the clocks propagated
  set ::clock_tree_built 1
  read_sdc $::env([string toupper $mode]_SDC)
  puts "clock slew: $mode, read $out/final.odb and final.spef at $corners, [elapsed]"

  # Walk each clock from its port through the tree cells to the register and macro clock pins
  # A load that the clock does not reach in this mode, such as a mux input deselected by case
  # analysis, is counted but not followed.
  set table [open $out/reports/clock_slew_$mode.pins.part w]
  set sinks {}
  foreach clock $clocks {
    set kinds {}
    set unclocked 0
    set unread 0
    set pending [get_property [get_clocks $clock] sources]
    set seen {}
    for {set next 0} {$next < [llength $pending]} {incr next} {
      set pin [lindex $pending $next]
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set kind [pin_kind $pin]
      dict incr kinds $kind
      set instance [get_property $pin instance]
      set cell [expr {$kind eq "port" ? "port" : [get_property $instance ref_name]}]
      set slews [pin_slews $pin]
      if {[llength $slews] == 0} {
        incr unread
      }
      puts $table [list pin $clock $name $cell $kind {*}$slews]

      # Stop at a sink, go on from a tree cell's outputs, and fan out from a driver to its loads
      if {$kind in {register macro}} {
        dict set sinks $name $clock
        continue
      }
      if {$kind ne "port" && [get_property $pin direction] eq "input"} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          if {[carries $output $clock]} {
            lappend pending $output
          }
        }
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[carries $load $clock]} {
          lappend pending $load
        } else {
          incr unclocked
        }
      }
    }
    set counts [join [lmap {kind count} $kinds {list $count $kind}] ", "]
    puts "clock slew: $mode, $clock reaches [dict size $seen] pins ($counts), $unclocked loads unclocked,\
      $unread without a slew, [elapsed]"
    puts $table [list walk $clock [dict size $seen] $unclocked $unread]
  }

  # Check that every register and macro clock pin is a sink of one of the clocks
  set expected 0
  set missing {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property [get_property $pin instance] liberty_cell] is_clock_gate]} {
      continue
    }
    incr expected
    if {![dict exists $sinks [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  set macros 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
      incr macros
    }
  }
  puts "clock slew: $mode, [dict size $sinks] sinks of $expected register and macro clock pins,\
    [llength $missing] missing, $macros macros in the database"
  puts $table [list sinks $expected [dict size $sinks] $macros $missing]

  # Note how many pins the timer's own check finds over their slew limit
  with_output_to_variable text {report_check_types -max_slew -violators}
  set violators [regexp -all -line {\(VIOLATED\)$} $text]
  puts "clock slew: $mode, the timer finds $violators pins over their slew limit"
  puts $table [list timer $violators]
  close $table
  file rename -force $out/reports/clock_slew_$mode.pins.part $out/reports/clock_slew_$mode.pins
}

if {[info exists ::env(CLOCK_SLEW_MODE)]} {
  measure_mode $::env(CLOCK_SLEW_MODE)
  exit 0
}

# Run each mode in a session of its own
# The modes' constraints cannot share one session, because a second read_sdc adds to the
# first rather than replacing it.
set failures {}
foreach mode $modes {
  set data $out/reports/clock_slew_$mode.pins
  file delete $data $data.part
  set log $out/logs/clock_slew_$mode.log
  puts "clock slew: $mode mode, log in $log"
  set ::env(CLOCK_SLEW_MODE) $mode
  set session [open "|[list {*}$::env(CLOCK_SLEW_SESSION) [info script]] 2>@1" r]
  set log_file [open $log w]
  set error ""
  while {[gets $session line] >= 0} {
    puts $log_file $line
    if {[string match "clock slew:*" $line]} {
      puts $line
    } elseif {[string match "*Error*" $line]} {
      set error $line
    }
  }
  close $log_file
  if {[catch {close $session}]} {
    lappend failures "the $mode session failed: $error"
  }
  if {![file exists $data]} {
    lappend failures "the $mode session wrote no pins"
  }
}
unset ::env(CLOCK_SLEW_MODE)

# Gather the slews of every mode
set rows {}
set summary {}
foreach mode $modes {
  set data $out/reports/clock_slew_$mode.pins
  if {![file exists $data]} {
    continue
  }
  set file [open $data]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    switch [lindex $line 0] {
      pin {
        lassign $line - clock pin cell kind
        set slews [lrange $line 5 end]
        if {[llength $slews] != [llength $corners]} {
          lappend failures "$mode, $clock: no slew at $pin"
          continue
        }
        foreach corner $corners slew $slews {
          lappend rows [list $clock $mode $corner $pin $cell $kind $slew]
        }
      }
      walk {
        lassign $line - clock pins unclocked unread
        dict set summary $mode $clock [list $pins $unclocked]
        if {$pins == 0} {
          lappend failures "$mode: no pins found on $clock"
        }
      }
      sinks {
        lassign $line - expected found macros missing
        dict set summary $mode sinks [list $expected $found $macros [llength $missing]]
        if {$expected == 0 || $found < $expected || [llength $missing] > 0} {
          lappend failures "$mode: $found sinks found of $expected register and macro clock pins,\
            [llength $missing] missing, first [lrange $missing 0 4]"
        }
      }
      timer {
        dict set summary $mode timer [lindex $line 1]
      }
    }
  }
  close $file
}

# Tabulate each clock, mode and corner
set table {}
foreach clock $clocks {
  foreach mode $modes {
    foreach corner $corners {
      set group [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 \
        [lsearch -all -inline -index 0 $rows $clock] $mode] $corner]
      if {[llength $group] == 0} {
        lappend failures "$clock, $mode, $corner: no pins measured"
        continue
      }
      set worst [lindex [lsort -real -decreasing -index 6 $group] 0]
      set over [llength [lmap row $group {expr {[lindex $row 6] > $limit ? 1 : [continue]}}]]
      lappend table [list $clock $mode $corner [llength $group] [lindex $worst 6] [lindex $worst 3] $over]
      puts [format "clock slew: %-8s %-5s %-7s %5d pins, worst %6.1f ps at %s, %d over %s ps" \
        $clock $mode $corner [llength $group] [lindex $worst 6] [lindex $worst 3] $over $limit]
    }
  }
}

# Rank the pins by their worst slew over every clock, mode and corner
set worst_of {}
foreach row $rows {
  set pin [lindex $row 3]
  if {![dict exists $worst_of $pin] || [lindex $row 6] > [lindex [dict get $worst_of $pin] 6]} {
    dict set worst_of $pin $row
  }
}
set ranked [lsort -real -decreasing -index 6 [dict values $worst_of]]
set over_pins [lmap row $ranked {expr {[lindex $row 6] > $limit ? $row : [continue]}}]
set over_cells {}
foreach row $over_pins {
  dict incr over_cells "[lindex $row 5] [lindex $row 4]"
}

# Find the worst pin of each kind
set kind_rows {}
foreach kind {port buffer inverter gate mux logic register macro} {
  set group [lsearch -all -inline -index 5 $ranked $kind]
  if {[llength $group] > 0} {
    set over [llength [lmap row $group {expr {[lindex $row 6] > $limit ? 1 : [continue]}}]]
    lappend kind_rows [list $kind [llength $group] [lindex $group 0 6] $over [lindex $group 0 3]]
  }
}

# Write the report
set report [open $out/reports/clock_slew.rpt w]
puts $report "Clock tree slew of sra on the final database, propagated clocks, limit $limit ps"
puts $report ""
puts $report "Every pin of each clock network, from the clock port through the tree cells to the register and"
puts $report "macro clock pins, at its worst rise or fall slew at the max transition. Each mode is read in a"
puts $report "session of its own, and each corner takes the same parasitics."
puts $report ""
puts $report [format "%-8s %-5s %-7s %6s %9s %5s  %s" clock mode corner pins "worst ps" over "worst pin"]
foreach row $table {
  lassign $row clock mode corner pins worst pin over
  puts $report [format "%-8s %-5s %-7s %6d %9.1f %5d  %s" $clock $mode $corner $pins $worst $over $pin]
}
puts $report ""
puts $report "Sinks and the timer"
foreach mode $modes {
  if {![dict exists $summary $mode sinks]} {
    puts $report "  $mode: not measured"
    continue
  }
  lassign [dict get $summary $mode sinks] expected found macros missing
  set timer [expr {[dict exists $summary $mode timer] ? [dict get $summary $mode timer] : "unknown"}]
  puts $report "  $mode: $found sinks of $expected register and macro clock pins, $missing missing;\
    $macros macros; the timer finds $timer pins over their slew limit"
}
puts $report ""
puts $report "Worst pin of each kind over every clock, mode and corner"
puts $report [format "  %-8s %6s %9s %5s  %s" kind pins "worst ps" over "worst pin"]
foreach row $kind_rows {
  puts $report [format "  %-8s %6d %9.1f %5d  %s" {*}$row]
}
puts $report ""
puts $report "20 worst pins, each at its worst clock, mode and corner"
puts $report [format "  %8s  %-8s %-5s %-7s %-8s %-26s %s" "slew ps" clock mode corner kind cell pin]
foreach row [lrange $ranked 0 19] {
  lassign $row clock mode corner pin cell kind slew
  puts $report [format "  %8.1f  %-8s %-5s %-7s %-8s %-26s %s" $slew $clock $mode $corner $kind $cell $pin]
}
puts $report ""
puts $report "Macro clock pins at the slow corner"
puts $report [format "  %8s %8s  %s" "func ps" "shift ps" pin]
set macro_rows [lsearch -all -inline -index 5 [lsearch -all -inline -index 2 $rows slow] macro]
foreach pin [lsort -unique [lmap row $macro_rows {lindex $row 3}]] {
  set figures {}
  foreach mode $modes {
    set row [lsearch -inline -index 1 [lsearch -all -inline -index 3 $macro_rows $pin] $mode]
    lappend figures [expr {$row eq "" ? "-" : [format "%.1f" [lindex $row 6]]}]
  }
  puts $report [format "  %8s %8s  %s" {*}$figures $pin]
}
puts $report ""
puts $report "[llength $over_pins] pins over $limit ps at some mode and corner"
foreach {cell count} [lsort -stride 2 -index 1 -integer -decreasing $over_cells] {
  puts $report [format "  %4d  %s" $count $cell]
}
if {[llength $failures]} {
  puts $report ""
  puts $report "Not measured"
  foreach failure $failures {
    puts $report "  $failure"
  }
}
close $report

# Give the verdict
foreach failure $failures {
  puts "clock slew: not measured, $failure"
}
set verdict [expr {[llength $failures] == 0 && [llength $over_pins] == 0 ? "PASS" : "FAIL"}]
puts "clock slew: $verdict, [llength $over_pins] pins over $limit ps, worst\
  [expr {[llength $ranked] ? [format "%.1f ps at %s" [lindex $ranked 0 6] [lindex $ranked 0 3]] : "none"}],\
  report in $out/reports/clock_slew.rpt, [elapsed]"
if {$verdict ne "PASS"} {
  exit 1
}
