# Procedures of the quality floor ECO

# Clock arrivals
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Skew as the final checks measure it, from the mean of early and late arrival
proc skew_by_corner {} {
  set skew [dict create]
  foreach clock {clk lite_clk} {
    set arrivals {}
    foreach pin [register_clock_pins $clock] {
      with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "qfloor: no arrival of $clock at [get_full_name $pin]"
      }
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    dict set skew $clock [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  return $skew
}

proc format_skew {skew} {
  return [format "clk %.1f ps, lite_clk %.1f ps at SS" [dict get $skew clk] [dict get $skew lite_clk]]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_arrival {net} {
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend values [get_property [pin_of $iterm] arrival_max_rise]
      if {[llength $values] == 4} {
        break
      }
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Leaf nets of a clock, each with the register clock pins on it
proc register_leaves {clock} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [register_clock_pins $clock] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm CLK]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  return $leaves
}

# Return the register leaves below a net, through repeaters and clock gates
proc leaves_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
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
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        set registers 1
      }
    }
    if {$registers} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Return the clock port above a clock net
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc clock_of_gate {gate} {
  return [clock_root [[$gate findITerm CLK] getNet]]
}

# Size a new gate by its register count, as the tree builder sized the base's
proc size_gate {gate} {
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  set master [expr {$count < 8 ? "ICGx4_ASAP7_75t_SL" : ($count < 20 ? "ICGx5p33DC_ASAP7_75t_SL" : "ICGx8DC_ASAP7_75t_SL")}]
  replace_cell [get_cells [$gate getName]] $master
}

proc distance {inst net} {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Return the nets of a clock's tree that no clock gate is above, leaves and branches
proc ungated_tree_nets {clock} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $clock] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getFirstOutput] ne "NULL"} {
      lappend found [$net getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Register clock pins that a new flop or gate clocks
proc clocked_pins {inst} {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    return [list [pin_of [$inst findITerm CLK]]]
  }
  set pins {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend pins [pin_of $iterm]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Hook a clock pin on the candidate net that brings its registers nearest the target
# The nearest candidates by distance are tried in turn, each timed at the
# registers that the pin clocks, gate and wires included.
proc hook_clock {inst candidates target} {
  set block [ord::get_db_block]
  set pin [$inst findITerm CLK]
  set near {}
  foreach name $candidates {
    lappend near [list [distance $inst [$block findNet $name]] $name]
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$::env(QFLOOR_HOOK_TRIALS) - 1}]]
  set clocked [clocked_pins $inst]
  set best ""
  foreach entry $near {
    set name [lindex $entry 1]
    $pin connect [$block findNet $name]
    set offset [expr {abs([mean_arrival $clocked] - $target)}]
    $pin disconnect
    if {$best eq "" || $offset < $best_offset} {
      set best $name
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error "qfloor: no clock net to hook [$inst getName] on"
  }
  $pin connect [$block findNet $best]
  return [list $best $best_offset]
}

# Drive a new gate's registers through one buffer for each group of eight
# Groups split the registers in halves across their longer side.
proc buffer_gated_net {gate} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $::env(QFLOOR_GATE_GROUP)} {
    return 0
  }
  set groups [list $sinks]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] <= $::env(QFLOOR_GATE_GROUP)} {
      lappend done $group
      continue
    }
    set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap iterm $group {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    lappend groups [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  }
  set index 0
  foreach group $done {
    set name "[$gate getName]_buffer$index"
    set buffer [odb::dbInst_create $block [$db findMaster $::env(QFLOOR_GATE_BUFFER)] $name]
    set branch [odb::dbNet_create $block "${name}_clock"]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set xs {}
    set ys {}
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

proc nearest_base_gate {inst} {
  global base_cells
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set best ""
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]] || ![dict exists $base_cells [$gate getName]]} {
      continue
    }
    lassign [$gate getLocation] gx gy
    set length [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $gate
      set best_length $length
    }
  }
  return $best
}

# Scan chains
proc read_chains {path} {
  set block [ord::get_db_block]
  set by_plain [dict create]
  foreach inst [$block getInsts] {
    dict set by_plain [string map {\\ {}} [$inst getName]] $inst
  }
  set file [open $path]
  gets $file
  set chains {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] chain position name
    if {$chain >= [llength $chains]} {
      lappend chains {}
    }
    lset chains $chain [concat [lindex $chains $chain] [list [dict get $by_plain $name]]]
  }
  close $file
  return $chains
}

proc write_chains {path} {
  global chains
  set file [open $path w]
  puts $file "chain,position,instance"
  set index 0
  foreach flops $chains {
    set position 0
    foreach inst $flops {
      puts $file "$index,$position,[string map {\\ {}} [$inst getName]]"
      incr position
    }
    incr index
  }
  close $file
}

# Insert each new flop after the nearest flop of its clock's chains
# The successor's scan input moves to the new flop, so hold buffers on the old
# link stay in front of the new flop.
proc stitch_new_flops {new_insts} {
  global chains
  set domains {}
  foreach flops $chains {
    lappend domains [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  }
  set stitched 0
  foreach inst $new_insts {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      if {[lindex $domains $chain] ne $domain} {
        continue
      }
      set flops [lindex $chains $chain]
      for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        lassign [[lindex $flops $position] getLocation] fx fy
        set length [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $length < $best_length} {
          set best [list $chain $position]
          set best_length $length
        }
      }
    }
    if {$best eq ""} {
      error "qfloor: no scan chain of [$inst getName]'s clock $domain"
    }
    lassign $best chain position
    set flops [lindex $chains $chain]
    set next [lindex $flops [expr {$position + 1}]]
    set next_input [$next findITerm SI]
    set link [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SI] connect $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $output
    }
    $next_input connect $output
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lset chains $chain [linsert $flops [expr {$position + 1}] $inst]
    incr stitched
  }
  return $stitched
}

# Worst paths through the new cells
proc report_new_paths {path new_insts {title ""}} {
  set pins {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [pin_of $iterm]
      }
    }
  }
  set file [open $path a]
  if {$title ne ""} {
    puts $file "\nWorst paths through the new logic, $title"
  }
  close $file
  report_checks -path_delay max -scenes func_slow -through $pins -group_path_count 5 -format end >> $path
  report_checks -path_delay max -scenes func_slow -through $pins -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -through $pins -group_path_count 5 -format end >> $path
}

# Placement room
# Cells one row high are kept by row, taller ones and hard blockages apart.
proc room_index {{everything 0}} {
  global base_cells
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
    set height [$box dy]
  }
  set cells [dict create]
  set tall {}
  foreach inst [$block getInsts] {
    if {!($everything || [dict exists $base_cells [$inst getName]]) || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set entry [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    if {[$box dy] > $height} {
      lappend tall $entry
    } else {
      dict lappend cells [$box yMin] $entry
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend tall [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] blockage]
    }
  }
  return [dict create rows $rows cells $cells tall $tall]
}

proc fits_in_place {index inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [$inst getLocation] x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set inside 0
  foreach row [dict get $index rows] {
    lassign $row row_y row_x0 row_x1
    if {$row_y == $y && $x >= $row_x0 && $x1 <= $row_x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  set near [dict get $index tall]
  if {[dict exists $index cells $y]} {
    set near [concat $near [dict get $index cells $y]]
  }
  foreach entry $near {
    lassign $entry ey0 ey1 ex0 ex1 name
    if {$name eq [$inst getName] || $ey1 <= $y || $ey0 >= $y1 || $ex1 <= $x || $ex0 >= $x1} {
      continue
    }
    return 0
  }
  return 1
}

# Take back every resized base cell that no longer fits where it stands
proc restore_misfits {} {
  global base_cells
  set block [ord::get_db_block]
  set index [room_index]
  set restored 0
  dict for {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $record 0]} {
      continue
    }
    if {![fits_in_place $index $inst [[$inst getMaster] getName]]} {
      replace_cell [get_cells $name] [lindex $record 0]
      incr restored
    }
  }
  return $restored
}

# Clock tree trim
# The routed repair's two passes again: branches whose leaves all arrive late or
# early take the size that lowers the spread most, then the leaf drivers and the
# two buffers above them at either end. A size is tried only where it fits.
proc trim_leaf_arrival {iterms} {
  set values [lmap iterm $iterms {get_property [pin_of $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc trim_output_slew {inst} {
  set output [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [get_property [get_pins [$inst getName]/$output] slew_max_rise]
}

proc trim_spread {leaves} {
  set times {}
  dict for {leaf iterms} $leaves {
    lappend times [list [trim_leaf_arrival [lrange $iterms 0 3]] $leaf]
  }
  return [lsort -real -index 0 $times]
}

proc spread_of {times} {
  return [expr {[lindex $times end 0] - [lindex $times 0 0]}]
}

proc trim_sizes {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG.*_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return [split $::env(ECO_LEAF_SIZES)]
  }
  return [lmap size [split $::env(ECO_GATE_SIZES)] {format "ICG%s_ASAP7_75t_%s" $size $flavour}]
}

proc trim_buffers_above {net} {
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
    } elseif {[regexp {^ICG} $master] && ![$inst isDoNotTouch]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    lappend buffers $inst
  }
  return $buffers
}

proc trim_times {leaves times affected} {
  set known [dict create]
  foreach entry $times {
    dict set known [lindex $entry 1] [lindex $entry 0]
  }
  foreach leaf $affected {
    dict set known $leaf [trim_leaf_arrival [lrange [dict get $leaves $leaf] 0 3]]
  }
  set trial {}
  dict for {leaf arrival} $known {
    lappend trial [list $arrival $leaf]
  }
  return [lsort -real -index 0 $trial]
}

proc trim_clock_tree {} {
  set block [ord::get_db_block]
  set leaves [register_leaves clk]
  set index [room_index 1]
  set resized_cells {}

  # Collect the branch buffers and gates with their leaves
  set branch_buffers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend branch_buffers [list [$driver getInst] [lmap leaf [leaves_below $net] {
        expr {[dict exists $leaves $leaf] ? $leaf : [continue]}
      }]]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      set below [lmap leaf [leaves_below [[$inst findITerm GCLK] getNet]] {
        expr {[dict exists $leaves $leaf] ? $leaf : [continue]}
      }]
      if {[llength $below]} {
        lappend branch_buffers [list $inst $below]
      }
    }
  }

  # Resize branches whose leaves all arrive late or early
  set spread_initial [spread_of [trim_spread $leaves]]
  set branch_done {}
  for {set step 0} {$step < $::env(ECO_BRANCH_STEPS)} {incr step} {
    set times [trim_spread $leaves]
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
    set slew_limit [expr {max([trim_output_slew $buffer], $::env(CTS_MAX_SLEW))}]
    set choice ""
    set choice_score 0.0
    foreach size [trim_sizes $buffer] {
      if {$size eq $master || ![fits_in_place $index $buffer $size]} {
        continue
      }
      replace_cell [get_cells [$buffer getName]] $size
      set trial [trim_spread $leaves]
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
      if {$score > $choice_score && [trim_output_slew $buffer] <= $slew_limit} {
        set choice $size
        set choice_score $score
      }
    }
    replace_cell [get_cells [$buffer getName]] [expr {$choice eq "" ? $master : $choice}]
    if {$choice ne ""} {
      lappend resized_cells [$buffer getName]
      puts [format "qfloor: %s branch %s with %d leaves from %s to %s" $side [$buffer getName] [llength $below] \
        $master $choice]
    }
  }

  # Resize leaf drivers within a band of either end
  set stuck {}
  set times [trim_spread $leaves]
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
        foreach buffer [trim_buffers_above [$block findNet $leaf]] {
          set master [[$buffer getMaster] getName]
          set slew_limit [expr {max([trim_output_slew $buffer], $::env(CTS_MAX_SLEW))}]
          if {![dict exists $affected_of [$buffer getName]]} {
            set input [$buffer findITerm A]
            if {$input eq "NULL"} {
              set input [$buffer findITerm CLK]
            }
            dict set affected_of [$buffer getName] [lmap name [leaves_below [$input getNet]] {
              expr {[dict exists $leaves $name] ? $name : [continue]}
            }]
          }
          set affected [dict get $affected_of [$buffer getName]]
          foreach size [trim_sizes $buffer] {
            if {$size eq $master || ![fits_in_place $index $buffer $size]} {
              continue
            }
            replace_cell [get_cells [$buffer getName]] $size
            set trial [trim_times $leaves $times $affected]
            set gain [expr {$spread - [spread_of $trial]}]
            set moved_to [trim_leaf_arrival [lrange [dict get $leaves $leaf] 0 3]]
            set inward [expr {$end eq "late" ? $arrival - $moved_to : $moved_to - $arrival}]
            set score [expr {$gain > 0.05 ? 1000.0 * $gain : ($gain > -0.05 && $inward >= 0.5 ? $inward : 0.0)}]
            if {$score > $best_score && [trim_output_slew $buffer] <= $slew_limit} {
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
        lappend resized_cells [$buffer getName]
        set times [trim_spread $leaves]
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
  puts [format "qfloor: clk leaves spread over %.1f ps at SS before the trim, %.1f ps after" \
    $spread_initial [spread_of $times]]
  return [llength [lsort -unique $resized_cells]]
}

# Route the changed nets in detail
# The router may stop on an untouched net whose pin found no access point
# (DRT-1231) next to the new cells. That net's wires are removed and the route
# runs again, and the net is counted as rerouted.
proc route_changes {drc_file} {
  set block [ord::get_db_block]
  set rerouted {}
  for {set round 1} {$round <= $::env(QFLOOR_ROUTE_ROUNDS)} {incr round} {
    set failed [catch {detailed_route -output_drc $drc_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]
    if {!$failed} {
      set violations 0
      if {[file exists $drc_file]} {
        set file [open $drc_file]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
      }
      puts "qfloor: $violations DRC violations after detailed route, round $round"
      if {$violations > 0} {
        error "qfloor: $violations DRC violations left, see $drc_file"
      }
      return $rerouted
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach token [regexp -all -inline {[^\s,:'"()]+} $message] {
      set net ""
      if {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      } elseif {[$block findNet $token] ne "NULL"} {
        set net [$block findNet $token]
      }
      if {$net ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "qfloor: the router stopped on a pin without access point and named no net: $message"
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
      puts "qfloor: wires of [$net getName] removed to route it again"
    }
  }
  error "qfloor: detailed route did not finish in $::env(QFLOOR_ROUTE_ROUNDS) rounds"
}

# Report what the change added, removed, resized and moved
proc write_change_report {path rerouted} {
  global base_cells
  set block [ord::get_db_block]
  set added [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $base_cells $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set kind [expr {[regexp {^SDF|^DFF} $master] ? "flop" : ([regexp {^ICG} $master] ? "clock gate" :
      ([regexp {^TIE} $master] ? "tie" : ([regexp {^(BUF|HB)} $master] ? "buffer" : "logic")))}]
    dict lappend added $kind "$name $master"
  }
  set removed {}
  set resized {}
  set moved {}
  dict for {name record} $base_cells {
    if {![dict exists $present $name]} {
      lappend removed "$name [lindex $record 0]"
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne [lindex $record 0]} {
      lappend resized "$name [lindex $record 0] [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne [lrange $record 1 2]} {
      lappend moved "$name from [lrange $record 1 2] to [$inst getLocation]"
    }
  }
  set file [open $path w]
  puts $file "Cells and nets of sra changed by the quality floor ECO"
  puts $file ""
  set total 0
  dict for {kind names} $added {
    incr total [llength $names]
  }
  puts $file "added $total, removed [llength $removed], resized [llength $resized], moved [llength $moved],\
 nets rerouted [llength $rerouted]"
  dict for {kind names} $added {
    puts $file "\nadded, $kind: [llength $names]"
    foreach line [lsort $names] {
      puts $file "  $line"
    }
  }
  foreach {title lines} [list removed $removed resized $resized moved $moved "nets rerouted" $rerouted] {
    puts $file "\n$title: [llength $lines]"
    foreach line [lsort $lines] {
      puts $file "  $line"
    }
  }
  close $file
  puts "qfloor: added $total cells, removed [llength $removed], resized [llength $resized],\
 moved [llength $moved], [llength $rerouted] untouched nets rerouted"
  if {[llength $moved] > 0} {
    error "qfloor: [llength $moved] base cells moved, see $path"
  }
}
