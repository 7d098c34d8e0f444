# Spare cells

set block [ord::get_db_block]

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the threshold flavour that most standard cells use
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

# Collect the boxes that a cluster keeps clear of
# Macros count with their halos and the channel in front of their pins, and the pin channels' partial
# blockages count as whole, since the legalizer takes a fixed cell under one as a fault.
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
    lappend boxes [list macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getOrient] eq "R0"} {
      lappend boxes [list channel [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      lappend boxes [list channel [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Index the row segments by their lower edge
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

proc site_fault {rows keepouts x y clear} {
  foreach dx [list -$clear 0 $clear] {
    foreach dy [list -$clear 0 $clear] {
      if {![on_row $rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return "off the rows"
      }
    }
  }
  foreach box $keepouts {
    lassign $box kind x0 y0 x1 y1
    if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
      return $kind
    }
  }
  return ""
}

# Choose one point in each tile of a grid over the rows
# A tile gets a cluster when at least the share of its 1 um lattice is open, and the cluster stands at the
# open point nearest the tile's centre.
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
      if {double($open) / $total >= $min_share} {
        lappend sites [list [format "r%dc%d" $row $column] {*}$best grid]
      } else {
        incr dropped
      }
    }
  }
  return [list $sites $dropped $step_count_x $step_count_y]
}

# Find the register of a group nearest the group's mean place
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
  return [list $name [lindex $best 0] [lindex $best 1] "registers $pattern ([llength $points])"]
}

# Create one cluster with its inputs tied low
# Logic inputs and flop data inputs go to the cluster's tie cell. A flop's clock pin joins its clock's
# port net, so the tree builder takes it as a sink of the ungated tree, and stitching connects its scan pins.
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
      lappend cells [list $inst $type]
      if {[regexp {^TIELO} $master_base]} {
        set tie $inst
      }
    }
  }
  if {$tie eq ""} {
    error "spares: the mix of cluster $name has no tie-low cell"
  }
  set net [odb::dbNet_create $block spare_${name}_tie]
  [$tie findITerm L] connect $net
  foreach cell $cells {
    lassign $cell inst type
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        set port [expr {$type in $::env(SPARES_LITE_TYPES) ? "lite_clk" : "clk"}]
        $iterm connect [[$block findBTerm $port] getNet]
      } elseif {$pin ni {SI SE}} {
        $iterm connect $net
      }
    }
  }
  $net setDoNotTouch 1
  return [lmap cell $cells {lindex $cell 0}]
}

# Sites of the clusters
# The groups' registers have no place yet, so a trial placement, legalized, finds them. The clusters are
# then legalized round the trial's cells, held in place, and every cell of the trial is taken off the
# rows again before the clusters are fixed.
set spares_start [clock seconds]
lassign [majority_flavour] flavour flavour_count
puts "spares: cells by threshold flavour $flavour_count, spare cells take $flavour"
lassign [grid_sites $::env(SPARES_PITCH) $::env(SPARES_CLEARANCE) $::env(SPARES_MIN_SHARE)] sites dropped \
  columns rows
puts "spares: grid of $columns by $rows tiles, [llength $sites] with a cluster, $dropped with less than\
 $::env(SPARES_MIN_SHARE) open"

set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $inst
  }
}
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
detailed_placement
foreach entry $::env(SPARES_GROUPS) {
  lassign [split $entry =] name pattern
  lappend sites [group_site $name $pattern]
}
puts "spares: group sites found by a trial placement in [expr {[clock seconds] - $spares_start}] s"

# Create the clusters
set spare_cells {}
set cluster_of [dict create]
foreach site $sites {
  lassign $site name x y kind
  set mix $::env(SPARES_MIX)
  if {$name eq $::env(SPARES_LITE_CLUSTER)} {
    set mix [concat $mix $::env(SPARES_LITE_MIX)]
  }
  foreach inst [make_cluster $name $x $y $mix $flavour] {
    lappend spare_cells $inst
    dict set cluster_of [$inst getName] [list $name $x $y $kind]
  }
}
puts "spares: [llength $spare_cells] spare cells in [llength $sites] clusters"

# Legalize the clusters round the trial's cells, then fix them and clear the trial
foreach inst $unplaced {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unplaced {
  $inst setPlacementStatus NONE
  $inst setLocation 0 0
}
set spread 0.0
foreach inst $spare_cells {
  lassign [dict get $cluster_of [$inst getName]] name x y
  lassign [$inst getLocation] cx cy
  set spread [expr {max($spread, [dbu_to_um [expr {abs($cx - $x) + abs($cy - $y)}]])}]
  $inst setPlacementStatus FIRM
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spares: legalized and fixed, at most %.1f um from their cluster's point" $spread]

# Write the plan, which the final check compares with the layout
set file [open $out/spares_plan.csv w]
puts $file "# Spare cells as placed before global placement, written by flow/spares.tcl"
puts $file "name,master,x_um,y_um,orient,cluster,cluster_x_um,cluster_y_um,kind"
foreach inst $spare_cells {
  lassign [dict get $cluster_of [$inst getName]] name x y kind
  lassign [$inst getLocation] cx cy
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [dbu_to_um $cx]] \
    [format %.3f [dbu_to_um $cy]] [$inst getOrient] $name [format %.3f [dbu_to_um $x]] \
    [format %.3f [dbu_to_um $y]] "\"$kind\""] ,]
}
close $file
puts "spares: plan in $out/spares_plan.csv, [expr {[clock seconds] - $spares_start}] s"
