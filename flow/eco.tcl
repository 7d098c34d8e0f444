# Timing repair on the routed layout

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/4_route.odb
set stage eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set start [clock seconds]
source [file join [file dirname [info script]] clock_tree.tcl]
set start_count [llength [$block getInsts]]

# Time the routed layout on its extracted wires
# The routed clock trees come out faster than their estimate, and hold on the
# port inputs reads tens of picoseconds worse, so the last repair is made
# against extraction.
read_routed_parasitics $out/4_route.spef
note_timing routed

global_route -start_incremental

# Take delay buffers off lite_clk's tree until it meets clk's mean again
# The buffers keep their delay while the routed trees lose part of theirs,
# so the estimate at the tree overstated how many were needed.
set delay_buffers [get_cells lite_clk_delay*]
set core_mean [mean_clock_arrival clk func_slow]
set lite_mean [mean_clock_arrival lite_clk func_slow]
puts [format "eco: mean insertion delay at SS, clk %.1f ps, lite_clk %.1f ps, %d delay buffers" \
  $core_mean $lite_mean [llength $delay_buffers]]
if {[llength $delay_buffers]} {
  set input [get_pins -of_objects [lindex $delay_buffers 0] -filter "direction == input"]
  set output [get_pins -of_objects [lindex $delay_buffers 0] -filter "direction == output"]
  set step [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set surplus [expr {round(($lite_mean - $core_mean) / $step)}]
  set surplus [expr {min(max($surplus, 0), [llength $delay_buffers])}]
  if {$surplus > 0} {
    set removed [lrange $delay_buffers 0 [expr {$surplus - 1}]]
    unset_dont_touch $removed
    remove_buffers $removed
    puts [format "eco: %d delay buffers of %.1f ps taken off lite_clk" $surplus $step]
  }
}

# Trim the clk tree's skew at its earliest and latest leaves
# The tree builder leaves a tail at either end, light gated leaves early and
# full leaves at far corners late, and the routed wires widen it. The leaf that
# sets either end has its driver or one of the two buffers above it resized,
# whichever size gives the smallest spread over all leaves without raising the
# slew at the loads above or below it past the tree's aim. A late leaf usually shares its lateness with its
# neighbours, so the buffer above them all is the one to size. This costs no cells.
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc leaf_arrival {iterms} {
  set values [lmap iterm $iterms {get_property [pin_of $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc output_slew {inst} {
  set output [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [get_pins [$inst getName]/$output] slew_max_rise]
}

# Return the worst slew at the loads of the nets into and out of a tree cell
# A larger size loads the net above it, and a smaller one slows its own, so both are read.
proc around_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A CLK Y GCLK}} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [tree_pin_slew [$load getInst] [[$load getMTerm] getName]])}]
      }
    }
  }
  return $worst
}

proc leaf_spread {leaves} {
  set times {}
  dict for {leaf iterms} $leaves {
    lappend times [list [leaf_arrival [lrange $iterms 0 3]] $leaf]
  }
  return [lsort -real -index 0 $times]
}

proc spread_of {times} {
  return [expr {[lindex $times end 0] - [lindex $times 0 0]}]
}

# Return the buffers from a leaf's driver up to two levels above it
# A clock gate above a leaf counts as one of its buffers, and is resized among the gates
proc buffers_above {net} {
  set buffers {}
  while {[llength $buffers] < 3} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master] && ![dont_touch $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    lappend buffers $inst
  }
  return $buffers
}

proc dont_touch {inst} {
  return [$inst isDoNotTouch]
}

# Return the sizes to try for a tree buffer or a clock gate of the same flavour
proc sizes_for {inst} {
  global leaf_sizes
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG.*_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $leaf_sizes
  }
  return [lmap size [split $::env(ECO_GATE_SIZES)] {format "ICG%s_ASAP7_75t_%s" $size $flavour}]
}

set leaves [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {![[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
}
set leaf_sizes [split $::env(ECO_LEAF_SIZES)]

# Return the leaf nets below a net, through repeaters and clock gates
proc leaves_below {net} {
  global leaves
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $leaves [$net getName]]} {
      lappend found [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Resize the branches whose leaves all arrive late or all early
# A tenth of the leaves can sit 25 ps behind the median under a few buffers in
# the middle of the tree, and resizing leaf drivers one at a time moves them
# too slowly. The buffer with the most leaves below it, all of them later (or
# earlier) than the median by the set margin, takes the size that lowers the
# spread most, or failing that moves its own leaves toward the median, until
# none is left.
set branch_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    lappend branch_buffers [list [$driver getInst] [leaves_below $net]]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![dont_touch $inst]} {
    set below [leaves_below [[$inst findITerm GCLK] getNet]]
    if {[llength $below]} {
      lappend branch_buffers [list $inst $below]
    }
  }
}
set spread_initial [spread_of [leaf_spread $leaves]]
set branch_done {}
set branch_resized 0
for {set step 0} {$step < $::env(ECO_BRANCH_STEPS)} {incr step} {
  set times [leaf_spread $leaves]
  set arrival_of [dict create]
  foreach entry $times {
    dict set arrival_of [lindex $entry 1] [lindex $entry 0]
  }
  set center [lindex $times [expr {[llength $times] / 2}] 0]
  set best ""
  set best_count 0
  foreach entry $branch_buffers {
    lassign $entry buffer below
    if {[llength $below] <= $best_count || [$buffer getName] in $branch_done} {
      continue
    }
    set below_times [lmap leaf $below {dict get $arrival_of $leaf}]
    if {[tcl::mathfunc::min {*}$below_times] >= $center + $::env(ECO_BRANCH_LATE)} {
      set best [concat $entry late]
      set best_count [llength $below]
    } elseif {[tcl::mathfunc::max {*}$below_times] <= $center - $::env(ECO_BRANCH_LATE)} {
      set best [concat $entry early]
      set best_count [llength $below]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best buffer below side
  lappend branch_done [$buffer getName]
  set master [[$buffer getMaster] getName]
  set spread [spread_of $times]
  set own_mean [expr {[tcl::mathop::+ {*}[lmap leaf $below {dict get $arrival_of $leaf}]] / [llength $below]}]
  set slew_limit [expr {max([around_slew $buffer], $::env(ECO_TREE_SLEW))}]
  set choice ""
  set choice_score 0.0
  foreach size [sizes_for $buffer] {
    if {$size eq $master} {
      continue
    }
    replace_cell [get_cells [$buffer getName]] $size
    set trial [leaf_spread $leaves]
    set trial_of [dict create]
    foreach entry $trial {
      dict set trial_of [lindex $entry 1] [lindex $entry 0]
    }
    set gain [expr {$spread - [spread_of $trial]}]
    set inward [expr {$own_mean - [tcl::mathop::+ {*}[lmap leaf $below {dict get $trial_of $leaf}]] / [llength $below]}]
    if {$side eq "early"} {
      set inward [expr {-$inward}]
    }
    set score [expr {$gain > 0.05 ? 1000.0 * $gain : ($gain > -0.05 && $inward >= 1.0 ? $inward : 0.0)}]
    if {$score > $choice_score && [around_slew $buffer] <= $slew_limit} {
      set choice $size
      set choice_score $score
    }
  }
  replace_cell [get_cells [$buffer getName]] [expr {$choice eq "" ? $master : $choice}]
  if {$choice ne ""} {
    incr branch_resized
    puts [format "eco: %s branch %s with %d leaves from %s to %s" $side [$buffer getName] [llength $below] $master $choice]
  }
}
puts "eco: $branch_resized early or late branches resized"

set stuck {}
set resized 0
set times [leaf_spread $leaves]

# Time a trial from the leaves that a resized buffer can move
# Those are the leaves below the net that drives it, its siblings' included.
proc trial_times {times affected} {
  global leaves
  set known [dict create]
  foreach entry $times {
    dict set known [lindex $entry 1] [lindex $entry 0]
  }
  foreach leaf $affected {
    dict set known $leaf [leaf_arrival [lrange [dict get $leaves $leaf] 0 3]]
  }
  set trial {}
  dict for {leaf arrival} $known {
    lappend trial [list $arrival $leaf]
  }
  return [lsort -real -index 0 $trial]
}

# Resize from both ends, leaf by leaf within a band of the extremes
# Many gated leaves share an extreme within a picosecond, so a change that moves
# one of them inward counts as progress even while the spread stays. A change
# never widens the spread. Each trial times only the leaves that it can move,
# and the whole spread is timed again after each change.
set affected_of [dict create]
for {set step 0} {$step < $::env(ECO_SKEW_STEPS)} {incr step} {
  set spread [spread_of $times]
  set moved 0
  foreach end {late early} {
    set ordered [expr {$end eq "late" ? [lreverse $times] : $times}]
    set edge [lindex $ordered 0 0]
    foreach entry $ordered {
      lassign $entry arrival leaf
      if {abs($arrival - $edge) > $::env(ECO_SKEW_BAND)} {
        break
      }
      if {$leaf in $stuck} {
        continue
      }
      set best ""
      set best_score 0.0
      foreach buffer [buffers_above [$block findNet $leaf]] {
        set master [[$buffer getMaster] getName]
        set slew_limit [expr {max([around_slew $buffer], $::env(ECO_TREE_SLEW))}]
        if {![dict exists $affected_of [$buffer getName]]} {
          set input [$buffer findITerm A]
          if {$input eq "NULL"} {
            set input [$buffer findITerm CLK]
          }
          dict set affected_of [$buffer getName] [leaves_below [$input getNet]]
        }
        set affected [dict get $affected_of [$buffer getName]]
        foreach size [sizes_for $buffer] {
          if {$size eq $master} {
            continue
          }
          replace_cell [get_cells [$buffer getName]] $size
          set trial [trial_times $times $affected]
          set gain [expr {$spread - [spread_of $trial]}]
          set moved_to [leaf_arrival [lrange [dict get $leaves $leaf] 0 3]]
          set inward [expr {$end eq "late" ? $arrival - $moved_to : $moved_to - $arrival}]
          set score [expr {$gain > 0.05 ? 1000.0 * $gain : ($gain > -0.05 && $inward >= 0.5 ? $inward : 0.0)}]
          if {$score > $best_score && [around_slew $buffer] <= $slew_limit} {
            set best [list $buffer $size]
            set best_score $score
          }
        }
        replace_cell [get_cells [$buffer getName]] $master
      }
      if {$best eq ""} {
        lappend stuck $leaf
        continue
      }
      lassign $best buffer size
      replace_cell [get_cells [$buffer getName]] $size
      set times [leaf_spread $leaves]
      incr resized
      set moved 1
      break
    }
    if {$moved} {
      break
    }
  }
  if {!$moved} {
    break
  }
}
puts [format "eco: clk leaves spread over %.1f ps at SS, %.1f ps after sizing %d branches and %d leaf drivers" \
  $spread_initial [spread_of $times] $branch_resized $resized]

# Strengthen the tree's drivers where a pin of either tree is over the slew aim on the extracted wires
lassign [repair_tree_slew $::env(ECO_TREE_SLEW) 10] tree_resized tree_stuck
set over [tree_pins_over $::env(ECO_TREE_SLEW)]
puts "eco: $tree_resized tree drivers strengthened, [llength $over] pins over $::env(ECO_TREE_SLEW) ps left"
foreach entry [lrange $over 0 9] {
  lassign $entry slew inst pin kind net
  puts [format "eco: %.1f ps at %s (%s) on %s" $slew [$inst getName]/$pin $kind [$net getName]]
}

# Repair the slew of the test controls
# Both modes hold test_mode and scan_en constant, and repair passes over a
# constant net, while the sign-off judges its slew all the same. With 174 gates
# and the macro gates moved to their taps, test_mode reached 0.46 ns at some
# gates at SS (limit 0.32 ns), so the repair runs with the constants lifted.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
repair_design
read_modes
note_timing test_controls

# Repair hold and setup in both modes, then legalize the new cells
# Sign-off extracts and times the layout on its own, and on run R6 its worst
# setup slack differed from the flow's by about 5 ps, so setup keeps a margin.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
puts "eco: [expr {[llength [$block getInsts]] - $start_count}] instances added by the repair"

# Route the changed nets in detail
detailed_route -output_drc $out/reports/eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set violations 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set file [open $out/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $violations DRC violations after detailed route"
check_antennas -report_file $out/reports/antenna.rpt

# Write the views before extraction, which drops the router's patches
write_db $out/5_eco.odb
write_def $out/5_eco.def
puts "eco: wrote $out/5_eco.odb"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_eco.spef
read_routed_parasitics $out/5_eco.spef
note_timing repaired

# Report the stage
set report [open $out/reports/eco_timing.rpt w]
puts $report "Timing of sra before and after the routed repair, propagated clocks, extracted parasitics"
puts $report ""
write_timings $report
puts $report ""
puts $report "DRC violations after detailed route: $violations"
puts $report "elapsed [expr {[clock seconds] - $start}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/eco_timing.rpt

if {$violations > 0} {
  error "eco: $violations DRC violations left, see $out/reports/eco_drc.rpt"
}
