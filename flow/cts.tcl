# Clock tree synthesis

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/2_place.odb
set stage cts
source [file join [file dirname [info script]] scenes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5, where the tree is routed
# The platform's clock value (51 ohm/mm) is that of the lowest layers, and overstates the tree's delay.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set start [clock seconds]
source [file join [file dirname [info script]] clock_tree.tcl]

# Take the macros' clock gates off the clock net
# Each macro is clocked through a gate of its own. The tree builder would balance
# the gates with the registers, which clocks the macros late, so each gate's clock
# pin is taken off the tree here and hung on it again afterwards.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName] is not clocked through a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [[$driver getNet] getITerms]] != 2} {
      error "cts: the clock gate [$gate getName] of [$inst getName] drives other loads"
    }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $iterm $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "cts: [llength $macro_gates] macro clock gates taken off the tree"

# Build the trees for the slow corner
estimate_parasitics -placement
# Long wires between the tree's cells are cut at the buffer distance, so that no trunk net runs far.
clock_tree_synthesis -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)

# Time the trees as built
# Port budgets count from the mean clock arrival, so the SDC is read again now that the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

# Collect the nets that a clock port reaches through buffers and inverters alone
proc ungated_clock_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Hang each macro gate where the macro's clock arrives ahead of the registers by the set offset
# The taps early enough for the offset are high in the tree and up to 80 um from
# the macro. The gate stands at the tap, so that the long wire loads the gate
# and not the tree above the registers, and it drives that wire to one buffer at
# the macro's clock pin, which loads like fifty registers. A buffer at the tap
# instead left up to 90 ps of slew at the pin at SS, and a buffer at each end
# made the path too slow for the offset. The net is chosen by its arrival and
# then corrected once by the delay measured from the tap to the macro.
set register_mean [mean_clock_arrival clk func_slow]
set macro_target [expr {$register_mean - $::env(CTS_MACRO_EARLY)}]
set tree_nets {}
foreach net [ungated_clock_nets clk] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getAvgXY]
    }
  }
  lappend tree_nets [list $net [pin_arrival $driver] $sinks]
}

proc nearest_net {x y arrival} {
  global tree_nets
  set best ""
  set best_cost 1e30
  foreach entry $tree_nets {
    lassign $entry net net_arrival sinks
    set distance 1e30
    foreach sink $sinks {
      lassign $sink found sink_x sink_y
      set sink_distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$sink_distance < $distance} {
        set distance $sink_distance
        set tap [list $sink_x $sink_y]
      }
    }
    # Weigh a picosecond of arrival like four microns of wire
    set cost [expr {abs($net_arrival - $arrival) + 0.25 * $distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$cost < $best_cost} {
      set best [concat $net $tap]
      set best_cost $cost
    }
  }
  return $best
}

# Place the gate at the tree net's nearest sink, and the buffer beside the macro's clock pin
proc place_at_tap {gate x y} {
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

proc place_at_pin {buffer iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set master [$buffer getMaster]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [$master getWidth]}]
  } else {
    set x [$box xMax]
  }
  $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
set macro_taps {}
foreach entry $macro_gates {
  lassign $entry iterm gate old_net
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_net $x $y [expr {$macro_target - $::env(CTS_MACRO_TAP_DELAY)}]] net tap_x tap_y
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $net
  set buffer [insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_name macro_clock -net_name macro_clock]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  place_at_tap $gate $tap_x $tap_y
  place_at_pin $buffer $iterm
  lappend macro_taps [list $iterm $gate $buffer]
}
estimate_parasitics -placement
foreach entry $macro_taps {
  lassign $entry iterm gate buffer
  set gate_clock [$gate findITerm CLK]
  set delay [expr {[pin_arrival $iterm] - [pin_arrival [[$gate_clock getNet] getFirstOutput]]}]
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_net $x $y [expr {$macro_target - $delay}]] net tap_x tap_y
  if {$net ne [$gate_clock getNet]} {
    $gate_clock disconnect
    $gate_clock connect $net
    place_at_tap $gate $tap_x $tap_y
  }
}
estimate_parasitics -placement

# Size each macro's gate for the wire to its buffer, and the buffer for the stub to the macro's pin
# The gate drives tens of microns from its tap to the buffer, and the macro's clock pin loads 25 fF.
foreach entry $macro_taps {
  lassign $entry iterm gate buffer
  foreach {cell load pin} [list $gate $gate GCLK $gate $buffer A $buffer $buffer Y \
                                $buffer [$iterm getInst] [[$iterm getMTerm] getName]] {
    while {[tree_pin_slew $load $pin] > $::env(CTS_TREE_SLEW)} {
      set master [stronger_master $cell]
      if {$master eq ""} {
        break
      }
      replace_cell [get_cells [$cell getName]] $master
      estimate_parasitics -placement
    }
  }
}
foreach entry $macro_taps {
  lassign $entry iterm gate buffer
  set_dont_touch [get_cells [list [$gate getName] [$buffer getName]]]
  puts [format "cts: %s clock at %.1f ps at SS through %s on %s, target %.1f ps" [[$iterm getInst] getName] \
    [pin_arrival $iterm] [$gate getName] [[[$gate findITerm CLK] getNet] getName] $macro_target]
}

# Order the scan chains leaf by leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
read_modes

# Delay lite_clk's tree to clk's mean insertion delay
# The smaller tree comes out about half as deep, and the difference would
# otherwise be paid in hold buffers on every crossing between the clocks.
set delay_count 0
while {1} {
  set core_mean [mean_clock_arrival clk func_slow]
  set lite_mean [mean_clock_arrival lite_clk func_slow]
  puts [format "cts: mean insertion delay at SS, clk %.1f ps, lite_clk %.1f ps" $core_mean $lite_mean]
  if {$lite_mean >= $core_mean - $::env(CTS_MATCH_TOLERANCE) || $delay_count >= 20} {
    break
  }
  set buffer [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net lite_clk \
    -buffer_name lite_clk_delay -net_name lite_clk_delay]
  set_dont_touch $buffer
  incr delay_count
  estimate_parasitics -placement
}
puts "cts: $delay_count delay buffers ahead of the lite_clk tree"
estimate_parasitics -placement
read_modes

# Strengthen the tree's drivers where a pin of either tree is over the tree's slew aim
# The tree builder aims its slew at the register pins, and leaves the trunk, the gates and the macros'
# taps to the sizes that it picked. The aim lies under the design's limit, since the estimate of the
# wires leaves routing some way to go.
set slew_report $out/reports/cts_slew.rpt
set file [open $slew_report w]
puts $file "Clock tree slew of sra after the tree stage, placement parasitics, worst over the scenes"
puts $file "Aim $::env(CTS_TREE_SLEW) ps at every tree pin"
puts $file ""
set over [tree_pins_over $::env(CTS_TREE_SLEW)]
puts $file "[llength $over] pins over the aim as built"
close $file
write_macro_clock_slew $slew_report "Macro clock pins as built"
lassign [repair_tree_slew $::env(CTS_TREE_SLEW) 10 {estimate_parasitics -placement}] resized stuck
set over [tree_pins_over $::env(CTS_TREE_SLEW)]
puts "cts: $resized tree drivers strengthened, [llength $over] pins over $::env(CTS_TREE_SLEW) ps left"
set file [open $slew_report a]
puts $file "$resized tree drivers strengthened, [llength $over] pins over the aim left"
foreach entry [lrange $over 0 19] {
  lassign $entry slew inst pin kind net
  puts $file [format "  %6.1f ps  %-40s %-8s %s" $slew [$inst getName]/$pin $kind [$net getName]]
}
dict for {name record} $stuck {
  puts $file "  no stronger driver: $name $record"
}
puts $file ""
close $file
write_macro_clock_slew $slew_report "Macro clock pins after the tree's drivers were strengthened"
note_timing clock_tree

# Report insertion delay and skew per clock
proc clock_summary {path title} {
  set file [open $path a]
  puts $file $title
  puts $file ""
  foreach clock {clk lite_clk} {
    foreach corner {slow fast} {
      puts $file [format "%-10s %-6s mean insertion delay %7.1f ps" $clock $corner \
        [mean_clock_arrival $clock func_$corner]]
    }
  }
  puts $file ""
  close $file
  report_clock_skew -setup -scenes func_slow -digits 1 >> $path
  report_clock_skew -hold -scenes func_fast -digits 1 >> $path
  report_clock_latency >> $path
}
set clock_report $out/reports/cts_clocks.rpt
close [open $clock_report w]
clock_summary $clock_report "Clock trees of sra as built, placement parasitics"

# Repair setup and hold in both modes at both corners
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -skip_pin_swap
note_timing repair_setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
note_timing repair_hold

# Legalize the tree and the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
note_timing legalize

# Report the stage
set report [open $out/reports/cts_timing.rpt w]
puts $report "Timing of sra after clock tree synthesis and repair, propagated clocks, placement parasitics"
puts $report ""
write_timings $report
puts $report ""
puts $report "elapsed [expr {[clock seconds] - $start}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/cts_timing.rpt
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1 >> $out/reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/cts_timing.rpt

clock_summary $clock_report "After repair and legalization"
puts "cts: reports in $out/reports"

write_db $out/3_cts.odb
write_def $out/3_cts.def
write_sdc $out/3_cts.sdc
