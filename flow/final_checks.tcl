# Final layout checks

fconfigure stdout -buffering line
set out $::env(FLOW_DIR)
file mkdir $out/reports
file delete $out/reports/final_checks.rpt
set_thread_count $::env(FLOW_THREADS)
set corners {slow fast typical}
set start [clock seconds]

# Load the final database with its parasitics at every corner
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

# Read the constraints after the parasitics, because the port budgets follow the built trees
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
puts "final checks: read $out/final.odb and final.spef at $corners in [expr {[clock seconds] - $start}] s"

set rows {}
set failures 0
proc record {check limit measured verdict} {
  global rows failures
  lappend rows [list $check $limit $measured $verdict]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts "final checks: $verdict  $check: $measured (limit $limit)"
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure the clock arrival at every register and macro clock pin
# An arrival is the midpoint of the early and late times, so the symmetric
# OCV derates of the SDC drop out and the figure is the tree's own delay.
set period [get_property [get_clocks clk] period]
set skew_limit [expr {$::env(CHECK_SKEW_SHARE) / 100.0 * $period}]
set typical_scene [list [sta::find_scene typical]]
set clock_pin_of {}
set arrivals {}
set missing 0
foreach clock {clk lite_clk} {
  set slews($clock) {}
  foreach corner $corners {
    set times($clock,register,$corner) {}
    set times($clock,macro,$corner) {}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_full_name [get_property $pin instance]]
    set kind [expr {[[[$block findInst $cell] getMaster] isBlock] ? "macro" : "register"}]
    dict set clock_pin_of $cell $name
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        incr missing
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      dict set arrivals $name $corner $arrival
      lappend times($clock,$kind,$corner) $arrival
    }

    # Read the typical slew from the timing graph, because report_slews takes
    # a minute over all the registers
    if {$kind eq "register"} {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $typical_scene max 0 3]
        if {[string is double -strict $slew]} {
          lappend slews($clock) $slew
        } else {
          incr missing
        }
      }
    }
  }
  puts "final checks: $clock reaches [llength $times($clock,register,slow)] registers and\
    [llength $times($clock,macro,slow)] macros"
}
puts "final checks: clock arrivals read in [expr {[clock seconds] - $start}] s, $missing values missing"

# Check the skew of each tree at each corner
set skew_source [format "%g%% of the clk period, because the specification gives none" $::env(CHECK_SKEW_SHARE)]
set insertion_rows {}
foreach clock {clk lite_clk} {
  foreach corner $corners {
    foreach kind {register macro} {
      set values $times($clock,$kind,$corner)
      if {[llength $values] == 0} {
        continue
      }
      set early [tcl::mathfunc::min {*}$values]
      set late [tcl::mathfunc::max {*}$values]
      lappend insertion_rows [list $clock $corner $kind [llength $values] $early [mean $values] $late \
        [expr {$late - $early}]]
    }
    set values $times($clock,register,$corner)
    set check "clock skew, $clock, $corner"
    set limit [format "%.1f ps" $skew_limit]
    if {[llength $values] == 0 || $missing > 0} {
      record $check $limit "not measured" FAIL
      continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    record $check $limit [format "%.1f ps" $skew] [verdict [expr {$skew <= $skew_limit}]]
  }
}

# Check the skew between the two trees at their crossing registers
# Both clocks come from one source and the paths between them are timed as
# synchronous paths, so a crossing sees the difference of the two trees as a
# path inside clk sees its own tree's skew, and it takes the same limit.
set path_cap 1000
set crossing_rows {}
foreach {launch capture} {clk lite_clk lite_clk clk} {
  set ends [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
    -path_delay min_max -group_path_count 1000000 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
  set pairs {}
  set per_endpoint {}
  foreach end $ends {
    set from [get_full_name [get_property [get_property $end startpoint] instance]]
    set to [get_full_name [get_property [get_property $end endpoint] instance]]
    dict set pairs [list $from $to] 1
    dict incr per_endpoint "[get_full_name [get_property $end endpoint]] [$end min_max]"
  }
  set truncated [expr {[dict size $per_endpoint] > 0 && \
    [tcl::mathfunc::max {*}[dict values $per_endpoint]] >= $path_cap}]
  puts "final checks: $launch to $capture, [llength $ends] paths between [dict size $pairs] register pairs"
  foreach corner $corners {
    set check "crossing skew, $launch to $capture, $corner"
    set limit [format "%.1f ps" $skew_limit]
    set differences {}
    foreach pair [dict keys $pairs] {
      lassign $pair from to
      if {![dict exists $clock_pin_of $from] || ![dict exists $clock_pin_of $to]} {
        continue
      }
      set launch_pin [dict get $clock_pin_of $from]
      set capture_pin [dict get $clock_pin_of $to]
      if {[dict exists $arrivals $launch_pin $corner] && [dict exists $arrivals $capture_pin $corner]} {
        lappend differences [expr {[dict get $arrivals $capture_pin $corner] - [dict get $arrivals $launch_pin $corner]}]
      }
    }
    if {[llength $differences] == 0 || [llength $differences] != [dict size $pairs] || $truncated} {
      record $check $limit "not measured" FAIL
      continue
    }
    set worst 0
    foreach difference $differences {
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
    }
    lappend crossing_rows [list $launch $capture $corner [llength $differences] $worst [mean $differences]]
    record $check $limit [format "%.1f ps" $worst] [verdict [expr {abs($worst) <= $skew_limit}]]
  }
}

# Note the clock slew at the registers at the typical corner
# Sign-off judges slew, so this is a figure and no check.
foreach clock {clk lite_clk} {
  set check "clock slew at registers, $clock, typical"
  set limit "$::env(CHECK_CLOCK_SLEW) ps"
  if {[llength $slews($clock)] == 0} {
    record $check $limit "not measured" FAIL
    continue
  }
  record $check $limit [format "%.1f ps" [tcl::mathfunc::max {*}$slews($clock)]] figure
}

# Check the SLVT share of the standard cells, without fill, taps and macros
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_SL$} [$master getName]]} {
    incr slvt_cells
  }
}
set check "SLVT share of standard cells"
set limit "$::env(CHECK_SLVT_SHARE)%"
if {$cells == 0} {
  record $check $limit "not measured" FAIL
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  record $check $limit [format "%.2f%% (%d of %d)" $share $slvt_cells $cells] \
    [verdict [expr {$share <= $::env(CHECK_SLVT_SHARE)}]]
}

# Count the loads of every register through buffers and inverters
# Scan inputs are left out, since stitching adds one after cloning and they
# carry no data in functional mode. A repeater that drives a clock net counts
# as a load and is not followed into the tree.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set clock_cells 0
proc register_loads {inst} {
  global clock_cells
  set loads 0
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    incr loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {![is_repeater $load]} {
        incr loads
        continue
      }
      set outputs {}
      set clock_cell 0
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
          if {[[$output getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
          }
        }
      }
      if {$clock_cell} {
        incr loads
        incr clock_cells
      } else {
        lappend pending {*}$outputs
      }
    }
  }
  return $loads
}

# The reset synchronizers and their registered unit copies are left out
# The specification has layout buffer these reset nets rather than clone them.
set max_loads $::env(CHECK_MAX_LOADS)
set reset_pattern "^([join $::env(CHECK_RESET_UNITS) |])\\."
set registers 0
set excluded 0
set over {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set loads [register_loads $inst]
  incr registers
  set reset [regexp $reset_pattern $name]
  if {$reset} {
    incr excluded
  }
  if {$loads > $max_loads} {
    lappend over [list $name $loads [expr {$reset ? "excluded, reset" : "counted"}]]
  }
}
set over [lsort -integer -decreasing -index 1 $over]
set counted_over [lsearch -all -inline -index 2 $over counted]
set check "register fanout through repeaters"
set limit "$max_loads loads"
if {$registers == 0} {
  record $check $limit "not measured" FAIL
} else {
  set worst [expr {[llength $counted_over] ? [lindex $counted_over 0 1] : 0}]
  set measured [format "%d of %d registers over" [llength $counted_over] [expr {$registers - $excluded}]]
  if {[llength $counted_over]} {
    append measured ", up to $worst"
  }
  record $check $limit $measured [verdict [expr {[llength $counted_over] == 0}]]
}

# Work out the utilization of the L at the final stage
set core_area ""
set regions [open $out/regions.tsv]
foreach line [split [read $regions] "\n"] {
  regexp {^# L core area ([0-9.]+) um2} $line -> core_area
}
close $regions
set dbu [$block getDbUnitsPerMicron]
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set check "utilization of the L, final"
if {$core_area eq "" || $core_area <= 0} {
  record $check "63% at floorplan" "not measured" FAIL
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
  record $check "63% at floorplan" [format "%.2f%% (%.2f%% with taps)" $utilization $with_taps] figure
}

# Check that every macro is clocked through a gate of its own
# The gate may drive the macro through repeaters, but nothing else, and its
# enable and test enable must be driven, not tied.
proc trace_back {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $driver
}

proc loads_ahead {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set macros 0
set bad_macros {}
set macro_slews {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    lappend bad_macros "[$inst getName] (clock pin unconnected)"
    continue
  }

  # Read the clock slew at the macro pin at each corner
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  foreach corner $corners {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]
      if {[string is double -strict $slew]} {
        dict lappend macro_slews $corner $slew
      } else {
        lappend bad_macros "[$inst getName] (no $edge slew at $corner)"
      }
    }
  }

  set driver [trace_back [$pin getNet]]
  if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    lappend bad_macros "[$inst getName] (not driven through a clock gate)"
    continue
  }
  set gate [$driver getInst]
  set loads [loads_ahead [$driver getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0] ne $pin} {
    lappend bad_macros "[$inst getName] (gate [$gate getName] drives [llength $loads] loads)"
    continue
  }
  set tied 0
  foreach input {ENA SE CLK} {
    set net [[$gate findITerm $input] getNet]
    if {$net eq "NULL"} {
      set tied 1
      continue
    }
    set source [trace_back $net]
    if {$source ne "NULL" && [regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    lappend bad_macros "[$inst getName] (gate [$gate getName] has an input tied or open)"
    continue
  }
}
record "macros clocked through their own gates" "every macro" \
  [format "%d of %d" [expr {$macros - [llength $bad_macros]}] $macros] \
  [verdict [expr {$macros > 0 && [llength $bad_macros] == 0}]]
foreach corner $corners {
  set check "clock slew at macro pins, $corner"
  if {![dict exists $macro_slews $corner]} {
    record $check "$::env(CHECK_CLOCK_SLEW) ps" "not measured" FAIL
    continue
  }
  set values [dict get $macro_slews $corner]
  record $check "$::env(CHECK_CLOCK_SLEW) ps" \
    [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] figure
}

# Check that every clone is a scan flop on a chain
set chained {}
set chain_file [open $out/scan_chains.csv]
foreach line [lrange [split [read $chain_file] "\n"] 1 end] {
  if {$line ne ""} {
    dict set chained [lindex [split $line ,] 2] 1
  }
}
close $chain_file
set clones 0
set bad_clones {}
set map [open $out/clone_map.csv]
foreach line [lrange [split [read $map] "\n"] 1 end] {
  if {$line eq ""} {
    continue
  }
  set clone [lindex [split $line ,] 1]
  incr clones
  set inst [$block findInst $clone]
  if {$inst eq "NULL"} {
    lappend bad_clones "$clone (missing)"
  } elseif {[[$inst getMaster] findMTerm SI] eq "NULL" || [[$inst getMaster] findMTerm SE] eq "NULL"} {
    lappend bad_clones "$clone (no scan flop)"
  } elseif {![dict exists $chained $clone]} {
    lappend bad_clones "$clone (on no chain)"
  }
}
close $map
record "clones are scan flops on chains" "every clone" \
  [format "%d of %d" [expr {$clones - [llength $bad_clones]}] $clones] [verdict [expr {[llength $bad_clones] == 0}]]

# Write the report
set report [open $out/reports/final_checks.rpt w]
puts $report "Layout checks of sra on the final database, func mode, propagated clocks"
puts $report ""
puts $report [format "%-42s %-18s %-40s %s" check limit measured result]
foreach row $rows {
  puts $report [format "%-42s %-18s %-40s %s" {*}$row]
}
puts $report ""
puts $report "The skew limit is $skew_source."
puts $report "Slew and utilization are given as figures, because sign-off judges the slew and the"
puts $report "specification sets utilization only at the floorplan."
puts $report ""
puts $report "Clock arrival at the clock pins, midpoint of early and late, ps"
puts $report [format "%-10s %-8s %-9s %6s %8s %8s %8s %8s" clock corner pins count min mean max spread]
foreach row $insertion_rows {
  puts $report [format "%-10s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
}
puts $report ""
puts $report "Crossings, capture arrival less launch arrival over every timed register pair, ps"
puts $report [format "%-10s %-10s %-8s %6s %8s %8s" launch capture corner pairs worst mean]
foreach row $crossing_rows {
  puts $report [format "%-10s %-10s %-8s %6d %8.1f %8.1f" {*}$row]
}
puts $report ""
puts $report [format "Area: standard cells %.1f um2, taps %.1f um2, macros %.1f um2, L core %s um2" \
  $cell_area $tap_area $macro_area $core_area]
puts $report ""
puts $report "Registers over $max_loads loads, counted through buffers and inverters without scan inputs"
puts $report "($clock_cells clock-tree cells met, counted as loads and not followed). The reset synchronizers"
puts $report "and unit copies ($::env(CHECK_RESET_UNITS)) are excluded, because the specification has"
puts $report "their nets buffered (Clocks, resets and modes)."
foreach row $over {
  puts $report [format "  %6d  %-16s %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
if {[llength $bad_macros]} {
  puts $report ""
  puts $report "Macros that fail:"
  foreach macro $bad_macros {
    puts $report "  $macro"
  }
}
if {[llength $bad_clones]} {
  puts $report ""
  puts $report "Clones that fail:"
  foreach clone $bad_clones {
    puts $report "  $clone"
  }
}
close $report
puts "final checks: [llength $rows] rows in $out/reports/final_checks.rpt, $failures failed,\
  [expr {[clock seconds] - $start}] s"

if {$failures > 0} {
  exit 1
}
