# Procedures of the spare cell stage
# The stage sources release 1.2's procedures (eco/qfloor_lib.tcl) first and uses its clock, chain, routing
# and placement procedures as they are.

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Threshold flavour of most of the design's cells
proc majority_flavour {} {
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr count $flavour
    }
  }
  set best ""
  dict for {flavour number} $count {
    if {$best eq "" || $number > [dict get $count $best]} {
      set best $flavour
    }
  }
  return [list $best $count]
}

# Keep-outs of the floorplan: each macro with its halo, each macro's pin channel, and hard blockages
# A macro in R0 has its pins on the west face and its channel west of it, a mirrored one east of it, as
# the floorplan drew them.
proc keepout_boxes {} {
  set block [ord::get_db_block]
  set halo [um_to_dbu $::env(MACRO_HALO)]
  set channel [um_to_dbu $::env(MACRO_CHANNEL)]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list macro [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getOrient] eq "R0"} {
      lappend boxes [list channel [$inst getName] [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      lappend boxes [list channel [$inst getName] [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list blockage "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Row segments by their lower edge, with the rows' height and lowest edge
proc row_index {} {
  set segments [dict create]
  set low ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    set height [$box dy]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
  }
  return [dict create segments $segments height $height low $low]
}

# Whether a point stands on a row
proc on_row {rows x y} {
  set height [dict get $rows height]
  set low [dict get $rows low]
  set row_y [expr {$low + int(floor(double($y - $low) / $height)) * $height}]
  if {![dict exists $rows segments $row_y]} {
    return 0
  }
  foreach segment [dict get $rows segments $row_y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

# Whether a cluster may stand at a point: the square of the clearance round it stands on rows and meets no
# keep-out. Returns an empty string or the reason.
proc site_fault {rows keepouts x y clear} {
  foreach dx [list -$clear 0 $clear] {
    foreach dy [list -$clear 0 $clear] {
      if {![on_row $rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return "off the rows"
      }
    }
  }
  foreach box $keepouts {
    lassign $box kind name x0 y0 x1 y1
    if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
      return $kind
    }
  }
  return ""
}

# Grid points of the clusters over the standard-cell area
# The grid cuts the rows' bounding box into tiles of about the pitch. A tile of which at least the given
# share is open to a cluster (on the rows, clear of the macros with their halos, their pin channels and the
# notch) takes one cluster, at its open point nearest its centre; the share is sampled on a 1 um lattice.
proc grid_sites {pitch clearance min_share} {
  set block [ord::get_db_block]
  set rows [row_index]
  set x_min ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_min eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
    }
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set step_count_x [expr {max(1, round(($x_max - $x_min) / double([um_to_dbu $pitch])))}]
  set step_count_y [expr {max(1, round(($y_max - $y_min) / double([um_to_dbu $pitch])))}]
  set step_x [expr {($x_max - $x_min) / double($step_count_x)}]
  set step_y [expr {($y_max - $y_min) / double($step_count_y)}]
  set clear [um_to_dbu $clearance]
  set lattice [um_to_dbu 1]
  set keepouts [keepout_boxes]
  set sites {}
  set dropped 0
  set shares {}
  for {set row 0} {$row < $step_count_y} {incr row} {
    for {set column 0} {$column < $step_count_x} {incr column} {
      set x0 [expr {$x_min + $column * $step_x}]
      set y0 [expr {$y_min + $row * $step_y}]
      set centre_x [expr {$x0 + $step_x / 2.0}]
      set centre_y [expr {$y0 + $step_y / 2.0}]
      set total 0
      set open 0
      set best ""
      for {set y [expr {round($y0 + $lattice / 2.0)}]} {$y < $y0 + $step_y} {incr y $lattice} {
        for {set x [expr {round($x0 + $lattice / 2.0)}]} {$x < $x0 + $step_x} {incr x $lattice} {
          incr total
          if {[site_fault $rows $keepouts $x $y $clear] ne ""} {
            continue
          }
          incr open
          set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$best eq "" || $length < $best_length} {
            set best [list $x $y]
            set best_length $length
          }
        }
      }
      set share [expr {double($open) / $total}]
      lappend shares [format "r%dc%d %.2f" $row $column $share]
      if {$share >= $min_share} {
        lappend sites [list [format "r%dc%d" $row $column] {*}$best grid]
      } else {
        incr dropped
      }
    }
  }
  return [list $sites $dropped [dbu_to_um $step_x] [dbu_to_um $step_y] $step_count_x $step_count_y $shares]
}

# Place of a cluster at a group of registers: the register of the group nearest the group's centre
proc group_site {name pattern} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend points [list {*}[$inst getLocation] $inst]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no register matches $pattern for the cluster $name"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set best ""
  foreach point $points {
    set length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $point
      set best_length $length
    }
  }
  return [list $name [lindex $best 0] [lindex $best 1] "registers $pattern ([llength $points])" [llength $points]]
}

# Create one cluster's cells at its site, tie their inputs low and keep them from any later change
# Cells are named spare_CLUSTER_TYPE_INDEX. Flop clocks, scan inputs and scan enables are left to the
# hookup and the stitch.
proc make_cluster {name x y mix flavour} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set tie ""
  set offset 0
  foreach {type master_base count} $mix {
    set master [$db findMaster ${master_base}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master ${master_base}_ASAP7_75t_$flavour"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {($offset + [$master getWidth]) % [um_to_dbu 8]}]
      lappend cells $inst
      if {[regexp {^TIELO} $master_base]} {
        set tie $inst
      }
    }
  }
  if {$tie eq ""} {
    error "spares: the mix of cluster $name has no tie-low cell"
  }
  set net [odb::dbNet_create $block spare_${name}_tie]
  [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
        $iterm connect $net
      }
    }
  }
  $net setDoNotTouch 1
  return $cells
}

# Figures of a leaf: worst clock slew at its sinks, setup of the paths launched from its registers,
# hold of the paths captured at them, and the mean SS arrival at its registers, leaving out the registers
# whose names match the skip pattern (their clock pins still count in the slew)
proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

proc leaf_figures {net {skip ""}} {
  set slew 0.0
  set setup 1e9
  set hold 1e9
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set clock_pin [pin_of $iterm]
    set slew [expr {max($slew, [pin_value $clock_pin slew_max])}]
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock] ||
        ($skip ne "" && [string match $skip [$inst getName]])} {
      continue
    }
    lappend arrivals [get_property $clock_pin arrival_max_rise]
    foreach pin_term [$inst getITerms] {
      set pin_name [[$pin_term getMTerm] getName]
      if {[$pin_term getNet] eq "NULL" || [[$pin_term getMTerm] getSigType] in {POWER GROUND} || $pin_name eq "CLK"} {
        continue
      }
      if {[$pin_term isOutputSignal]} {
        set setup [expr {min($setup, [pin_value [pin_of $pin_term] slack_max])}]
      } elseif {[$pin_term isInputSignal]} {
        set hold [expr {min($hold, [pin_value [pin_of $pin_term] slack_min])}]
      }
    }
  }
  set arrival [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
  return [dict create slew $slew setup $setup hold $hold arrival $arrival sinks [llength $arrivals]]
}

# Broken rules of a leaf's figures, empty when it may be taken
proc leaf_faults {figures guard} {
  set faults {}
  set slew_limit [expr {$::env(SPARES_SLEW_LIMIT) - $guard}]
  set setup_limit [expr {$::env(SPARES_SETUP_MARGIN) + $guard}]
  set hold_limit [expr {$::env(SPARES_HOLD_MARGIN) + $guard}]
  if {[dict get $figures slew] > $slew_limit} {
    lappend faults [format "clock slew %.1f ps over %.1f ps" [dict get $figures slew] $slew_limit]
  }
  if {[dict get $figures setup] < $setup_limit} {
    lappend faults [format "setup %.1f ps under %.1f ps" [dict get $figures setup] $setup_limit]
  }
  if {[dict get $figures hold] < $hold_limit} {
    lappend faults [format "hold %.1f ps under %.1f ps" [dict get $figures hold] $hold_limit]
  }
  return [join $faults "; "]
}

# Length of the wire that a new pin adds to a net: the distance to the nearest pin on it
proc stub_length {inst net} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    set length [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $length < $best} {
      set best $length
    }
  }
  return [dbu_to_um $best]
}

# Distance in dbu from a cell to the nearest register clock pin on a leaf
proc leaf_distance {inst net} {
  return [um_to_dbu [stub_length $inst $net]]
}

# Figures of a leaf with a spare clock pin on it
# The timer sees the pin on the extracted net with an estimate of the wire to it. Each change that the pin
# made is taken larger by the load scale, for the difference between that estimate and the routed wire; the
# extracted layout is checked again after routing.
proc loaded_figures {net base inst} {
  set with_pin [leaf_figures $net]
  set scale $::env(SPARES_LOAD_SCALE)
  set loaded [dict create]
  foreach key {slew setup hold arrival} {
    set before [dict get $base $key]
    set after [dict get $with_pin $key]
    if {$before >= 1e8 || $after >= 1e8} {
      dict set loaded $key $after
    } else {
      dict set loaded $key [expr {$before + ($after - $before) * $scale}]
    }
  }
  dict set loaded sinks [dict get $with_pin sinks]
  dict set loaded wire_cap [expr {$::env(SPARES_WIRE_CAP) * [stub_length $inst $net]}]
  return $loaded
}

proc format_figures {figures} {
  return [format "slew %.1f, setup %s, hold %s, arrival %.1f" [dict get $figures slew] \
    [expr {[dict get $figures setup] >= 1e8 ? "none" : [format %.1f [dict get $figures setup]]}] \
    [expr {[dict get $figures hold] >= 1e8 ? "none" : [format %.1f [dict get $figures hold]]}] \
    [dict get $figures arrival]]
}

# Connectivity of every net, as sorted instance/pin lists, to tell what a change altered
proc net_connections {} {
  set connections [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Nets whose connections differ from a former snapshot, new nets included
proc altered_nets {former} {
  set altered {}
  dict for {name pins} [net_connections] {
    if {![dict exists $former $name] || [dict get $former $name] ne $pins} {
      lappend altered $name
    }
  }
  return $altered
}

# Every cell that a repair added must stand on a net that the change created or altered before the repair
# A repair splits a net with a buffer, or a chain of them. From each added cell the walk goes up through
# the added cells to the driver that the net had before the repair; the net that this driver drove then
# (former connections, as net_connections gives them) must be among the altered nets, or a net that did not
# exist in the start database. Returns the offending cells with their nets.
proc buffers_off_change {known_cells altered former} {
  set allowed [dict create]
  foreach name $altered {
    dict set allowed $name 1
  }
  set net_of_pin [dict create]
  dict for {name pins} $former {
    foreach pin $pins {
      dict set net_of_pin $pin $name
    }
  }
  set offending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known_cells [$inst getName]]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} ? [continue] :
        [[$iterm getNet] getName]}
    }]
    set current $inst
    set origin ""
    for {set step 0} {$step < 100} {incr step} {
      set input [lindex [lmap iterm [$current getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        set bterms [lmap bterm [[$input getNet] getBTerms] {$bterm getName}]
        if {[llength $bterms]} {
          set origin [lindex $bterms 0]
        }
        break
      }
      if {[dict exists $known_cells [[$driver getInst] getName]]} {
        set origin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        break
      }
      set current [$driver getInst]
    }
    set inside 0
    if {$origin ne "" && [dict exists $net_of_pin $origin]} {
      set inside [dict exists $allowed [dict get $net_of_pin $origin]]
    }
    if {!$inside} {
      lappend offending "[$inst getName] [[$inst getMaster] getName] on [join $nets {, }]\
 (driven from [expr {$origin eq "" ? "nothing" : $origin}])"
    }
  }
  return $offending
}

# Clock tree pins of a clock, from its port through buffers, inverters and clock gates
proc tree_input_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins $iterm
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

# Worst clock slew in each scene over a clock's sinks (register and macro clock pins) and over the rest of
# its tree pins (inputs of buffers, inverters and clock gates)
proc tree_slews {clock} {
  set worst [dict create]
  foreach scene $::scenes {
    dict set worst $scene [dict create sinks 0.0 interior 0.0 sink_pin "" interior_pin ""]
  }
  foreach iterm [tree_input_pins $clock] {
    set master [[[$iterm getInst] getMaster] getName]
    set kind [expr {[regexp {^(BUF|INV|HB|ICG)} $master] ? "interior" : "sinks"}]
    set pin [pin_of $iterm]
    set vertex [lindex [$pin vertices] 0]
    foreach scene $::scenes {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 3]
        if {![string is double -strict $slew]} {
          error "spares: no $edge slew at [get_full_name $pin] in $scene"
        }
        if {$slew > [dict get $worst $scene $kind]} {
          dict set worst $scene $kind $slew
          dict set worst $scene ${kind}_pin [get_full_name $pin]
        }
      }
    }
  }
  return $worst
}

# Register skew of a clock at each corner, from the mean of early and late arrival as the final checks take it
proc skew_at_corners {clock} {
  set skew [dict create]
  set pins [register_clock_pins $clock]
  foreach corner {slow fast typical} {
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text [list report_arrival -scene func_$corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "spares: no arrival of $clock at [get_full_name $pin] at $corner"
      }
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    dict set skew $corner [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  return $skew
}

# Setup and hold in every scene, clock slew at the sinks and the other tree pins, and skew at every corner
proc corner_table {title} {
  set lines [list $title]
  lappend lines [format "  %-14s %10s %10s %10s %10s %10s %10s" scene "setup WNS" "hold WNS" "clk sinks" \
    "clk tree" "lite sinks" "lite tree"]
  set clk_slews [tree_slews clk]
  set lite_slews [tree_slews lite_clk]
  foreach scene $::scenes {
    lappend lines [format "  %-14s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $scene [worst_slack -scene $scene -max] \
      [worst_slack -scene $scene -min] [dict get $clk_slews $scene sinks] [dict get $clk_slews $scene interior] \
      [dict get $lite_slews $scene sinks] [dict get $lite_slews $scene interior]]
  }
  lappend lines "  worst clk sink at SS: [dict get $clk_slews func_slow sinks_pin];\
 worst clk tree pin at SS: [dict get $clk_slews func_slow interior_pin]"
  foreach clock {clk lite_clk} {
    set skew [skew_at_corners $clock]
    lappend lines [format "  %s register skew: SS %.1f ps, FF %.1f ps, TT %.1f ps" $clock [dict get $skew slow] \
      [dict get $skew fast] [dict get $skew typical]]
  }
  return [join $lines "\n"]
}

# Worst paths launched from and captured at a set of leaves' registers
proc leaf_paths {path title leaves} {
  set block [ord::get_db_block]
  set clock_pins {}
  set data_pins {}
  foreach name $leaves {
    foreach iterm [[$block findNet $name] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend clock_pins [pin_of $iterm]
      foreach pin_term [[$iterm getInst] getITerms] {
        if {[$pin_term isInputSignal] && [$pin_term getNet] ne "NULL" && [[$pin_term getMTerm] getName] ne "CLK"
            && [[$pin_term getMTerm] getSigType] ni {POWER GROUND}} {
          lappend data_pins [pin_of $pin_term]
        }
      }
    }
  }
  set file [open $path a]
  puts $file "\n$title: [llength $leaves] leaves, [llength $clock_pins] registers"
  close $file
  report_checks -path_delay max -from $clock_pins -group_path_count 5 -format end >> $path
  report_checks -path_delay max -from $clock_pins -scenes func_slow -fields {slew cap} -digits 1 >> $path
  report_checks -path_delay min -to $data_pins -scenes {func_fast shift_fast} -group_path_count 5 -format end >> $path
  report_checks -path_delay min -to $data_pins -scenes {func_fast shift_fast} -digits 1 >> $path
}

# Report what the change added, removed, resized and moved, in release 1.2's format
proc spare_change_report {path title rerouted} {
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
    set kind [expr {[string match spare_* $name] ? "spare" : ([regexp {^(BUF|HB)} $master] ? "buffer" : "other")}]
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
  set total 0
  dict for {kind names} $added {
    incr total [llength $names]
  }
  set file [open $path w]
  puts $file $title
  puts $file ""
  puts $file "added $total, removed [llength $removed], resized [llength $resized], moved [llength $moved],\
 nets rerouted [llength $rerouted]"
  dict for {kind names} $added {
    puts $file "\nadded, $kind: [llength $names]"
    foreach line [lsort $names] {
      puts $file "  $line"
    }
  }
  foreach {heading lines} [list removed $removed resized $resized moved $moved "nets rerouted" $rerouted] {
    puts $file "\n$heading: [llength $lines]"
    foreach line [lsort $lines] {
      puts $file "  $line"
    }
  }
  close $file
  puts "spares: added $total cells, removed [llength $removed], resized [llength $resized],\
 moved [llength $moved], [llength $rerouted] untouched nets rerouted"
  set other [expr {[dict exists $added other] ? [llength [dict get $added other]] : 0}]
  if {[llength $moved] || [llength $removed] || [llength $resized] || $other} {
    error "spares: the change moved, removed or resized base cells or added cells other than spares and buffers,\
 see $path"
  }
}

# Insert each spare flop into a scan chain after a flop near it
# The spare's scan input loads the output of the flop before it, which also drives that flop's functional
# paths, so only a flop whose launched paths keep the setup margin and the guard may take it. Among those,
# the nearest flop on the spare's own leaf within the reach comes first, because the base chains were
# stitched leaf by leaf and such a spare sees no clock skew on either scan link; otherwise the nearest flop
# of its clock, as in release 1.2's stitch. The successor's scan input moves to the spare, so any hold
# buffers on the old link stay in front of the spare, and the spare's scan enable joins the successor's.
proc stitch_spares {spare_flops} {
  global chains
  set block [ord::get_db_block]
  set domains {}
  foreach flops $chains {
    lappend domains [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
  }
  set reach [um_to_dbu $::env(SPARES_STITCH_REACH)]
  set setup_limit [expr {$::env(SPARES_SETUP_MARGIN) + $::env(SPARES_GUARD)}]
  set stitched 0
  set same_leaf 0
  set slack_of [dict create]
  foreach inst $spare_flops {
    set leaf [[$inst findITerm CLK] getNet]
    set domain [clock_root $leaf]
    lassign [$inst getLocation] x y
    set best ""
    set best_same ""
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      if {[lindex $domains $chain] ne $domain} {
        continue
      }
      set flops [lindex $chains $chain]
      for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set flop [lindex $flops $position]
        lassign [$flop getLocation] fx fy
        set length [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $length >= $best_length && $length > $reach} {
          continue
        }
        set name [$flop getName]
        if {![dict exists $slack_of $name]} {
          set output [$flop findITerm QN]
          dict set slack_of $name [expr {$output eq "NULL" ? 1e9 : [pin_value [pin_of $output] slack_max]}]
        }
        if {[dict get $slack_of $name] < $setup_limit} {
          continue
        }
        if {$best eq "" || $length < $best_length} {
          set best [list $chain $position]
          set best_length $length
        }
        if {[[$flop findITerm CLK] getNet] eq $leaf && $length <= $reach &&
            ($best_same eq "" || $length < $best_same_length)} {
          set best_same [list $chain $position]
          set best_same_length $length
        }
      }
    }
    if {$best_same ne ""} {
      set best $best_same
      incr same_leaf
    }
    if {$best eq ""} {
      error "spares: no flop of [$inst getName]'s clock $domain keeps the setup margin to take it in its chain"
    }
    lassign $best chain position
    set flops [lindex $chains $chain]
    set next [lindex $flops [expr {$position + 1}]]
    set next_input [$next findITerm SI]
    set link [$next_input getNet]
    $next_input disconnect
    [$inst findITerm SI] connect $link
    set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $output
    $next_input connect $output
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lset chains $chain [linsert $flops [expr {$position + 1}] $inst]
    dict set slack_of [$inst getName] 1e9
    incr stitched
  }
  return [list $stitched $same_leaf]
}
