# Floorplan

set flow_dir [file dirname [info script]]
set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)
source $flow_dir/scan_swap.tcl

# Read the libraries and the netlist
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIB_SS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design sra

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Count the area with every flop as its scan twin
set cell_area 0
set macro_area 0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area_um [expr {$cell_area / double($dbu * $dbu)}]
set macro_area_um [expr {$macro_area / double($dbu * $dbu)}]
puts [format "floorplan: cell area %.1f um2 with %d scan flops, macro area %.1f um2 (%d macros)" \
  $cell_area_um $flop_count $macro_area_um [llength $macros]]

# Size the L on the row and site grid
# Macro rows and the notch step by the least common multiple of the row
# height and the M4 pitch, so the macros' M4 pins land on tracks. The core
# margin must be a multiple of that step too.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_w [$site getWidth]
set row_h [$site getHeight]
set m4_pitch [[[$block getTech] findLayer M4] getPitch]
set macro_grid [expr {$row_h * $m4_pitch / [gcd $row_h $m4_pitch]}]
set margin [um $::env(CORE_MARGIN)]
if {$margin % $macro_grid != 0 || $macro_grid % $site_w != 0} {
  error "floorplan: core margin [to_um $margin] um is off the macro grid of [to_um $macro_grid] um"
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set notch_w_frac $::env(NOTCH_WIDTH)
set notch_h_frac $::env(NOTCH_HEIGHT)
set target_area [expr {($cell_area + $macro_area) / $utilization}]

# Take the outline frozen at RTL freeze, or size it to the utilization
if {$::env(FROZEN_DIE) ne ""} {
  lassign [lmap value [concat $::env(FROZEN_DIE) $::env(FROZEN_NOTCH)] {um $value}] die_w die_h notch_x notch_y
  set core_area [expr {double($die_w - 2 * $margin) * ($die_h - 2 * $margin) \
                       - double($die_w - $notch_x) * $notch_y}]
} else {
  set best {}
  for {set rows 100} {$rows < 4000} {incr rows} {
    set die_h [expr {2 * $margin + $rows * $row_h}]
    set die_w [expr {2 * $margin + round(($aspect * $die_h - 2 * $margin) / $site_w) * $site_w}]
    set notch_x [expr {round((1.0 - $notch_w_frac) * $die_w / $site_w) * $site_w}]
    set notch_y [expr {round($notch_h_frac * $die_h / $macro_grid) * $macro_grid}]
    set core_area [expr {double($die_w - 2 * $margin) * ($die_h - 2 * $margin) \
                         - double($die_w - $notch_x) * $notch_y}]
    set miss [expr {abs($core_area - $target_area)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $die_w $die_h $notch_x $notch_y $core_area]
    }
    if {$core_area > 1.1 * $target_area} {
      break
    }
  }
  lassign $best miss die_w die_h notch_x notch_y core_area
}
set core_area_um [expr {$core_area / double($dbu * $dbu)}]

# Draw the die and the core as an L with the notch at the south-east
set die_points [list 0 0 $notch_x 0 $notch_x $notch_y $die_w $notch_y $die_w $die_h 0 $die_h]
set core_points [list $margin $margin [expr {$notch_x - $margin}] $margin \
  [expr {$notch_x - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_w - $margin}] [expr {$notch_y + $margin}] \
  [expr {$die_w - $margin}] [expr {$die_h - $margin}] $margin [expr {$die_h - $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [lmap value $die_points {to_um $value}] \
  -core_area [lmap value $core_points {to_um $value}]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: box %.3f x %.3f um (%.1f um2), notch corner at (%.3f, %.3f)" \
  [to_um $die_w] [to_um $die_h] [expr {[to_um $die_w] * [to_um $die_h]}] [to_um $notch_x] [to_um $notch_y]]
puts [format "floorplan: L core %.1f um2, utilization %.2f%% (cells and macros)" \
  $core_area_um [expr {100.0 * ($cell_area_um + $macro_area_um) / $core_area_um}]]

# Find the macros by name
array set macro_of {}
foreach inst $macros {
  if {![regexp {u_(live|ref)_b([01])_m([0-3])} [$inst getName] -> kind bank column]} {
    error "floorplan: macro [$inst getName] is neither a live nor a reference bank macro"
  }
  set macro_of($kind,$bank,$column) $inst
}
if {[array size macro_of] != 16} {
  error "floorplan: found [array size macro_of] bank macros, expected 16"
}

# Pair the banks of one column back to back
# Bank 0 stands in R0 with its pins on the west face, bank 1 mirrored (MY)
# with its pins on the east face, so both pin faces look outwards.
set macro_w [[[lindex $macros 0] getMaster] getWidth]
set macro_h [[[lindex $macros 0] getMaster] getHeight]
set pair_w [expr {2 * $macro_w}]
set channel [um $::env(MACRO_CHANNEL)]
proc place_pair {kind column x y} {
  global macro_of macro_w
  foreach bank {0 1} orient {R0 MY} {
    set inst $macro_of($kind,$bank,$column)
    $inst setOrient $orient
    $inst setLocation [expr {$x + $bank * $macro_w}] $y
    $inst setPlacementStatus FIRM
  }
}
proc snap {value grid} {
  return [expr {round(double($value) / $grid) * $grid}]
}

# Place the live row along the bottom of the north band
# Group 0 (columns 0 and 2) takes the west half, group 1 the east half. Every
# pin face gets the same channel, so pairs stand two channels apart.
set core_w [expr {$die_w - 2 * $margin}]
set live_face [expr {($core_w - 4 * $pair_w) / 8}]
set live_y [expr {$notch_y + $margin}]
if {$live_face < $channel} {
  error "floorplan: live row channels of [to_um $live_face] um are under [to_um $channel] um"
}
foreach column {0 2 1 3} slot {0 1 2 3} {
  set x [snap [expr {$margin + $live_face + $slot * ($pair_w + 2 * $live_face)}] $site_w]
  place_pair live $column $x $live_y
}

# Place the reference banks as two stacks along the south edge of the west leg
# Stack 0 holds columns 0 and 2 for correlator group 0, stack 1 holds
# columns 1 and 3 on the east, nearer group 1 in the north band.
set leg_w [expr {$notch_x - 2 * $margin}]
set ref_face [expr {($leg_w - 2 * $pair_w) / 4}]
if {$ref_face < $channel} {
  error "floorplan: reference channels of [to_um $ref_face] um are under [to_um $channel] um"
}
set upper_y [expr {int(ceil(double($margin + $macro_h) / $macro_grid)) * $macro_grid}]
foreach columns {{0 2} {1 3}} stack {0 1} {
  set x [snap [expr {$margin + $ref_face + $stack * ($pair_w + 2 * $ref_face)}] $site_w]
  place_pair ref [lindex $columns 0] $x $margin
  place_pair ref [lindex $columns 1] $x $upper_y
}
set ref_top [expr {$upper_y + $macro_h}]
if {$live_y - $ref_top < $channel} {
  error "floorplan: [to_um [expr {$live_y - $ref_top}]] um between the reference stacks and the live row"
}

# Keep a halo round every macro, then insert the taps and cut the rows
set halo [um $::env(MACRO_HALO)]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Thin the cells in the pin channels
# The partial blockages leave out the columns where taps stand, because the
# legalizer counts a fixed cell under a blockage as a fault.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend taps [$inst getBBox]
  }
}
set blockage_count 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [expr {[$box xMin] - $halo}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {[$box xMax] + $channel}]
  }
  set gaps {}
  foreach tap $taps {
    if {[$tap xMax] > $x0 && [$tap xMin] < $x1 && [$tap yMax] > [$box yMin] && [$tap yMin] < [$box yMax]} {
      lappend gaps [list [$tap xMin] [$tap xMax]]
    }
  }
  set start $x0
  foreach gap [lsort -integer -index 0 [lsort -unique $gaps]] {
    lassign $gap gap_x0 gap_x1
    if {$gap_x0 - $start >= $site_w} {
      set blockage [odb::dbBlockage_create $block $start [$box yMin] $gap_x0 [$box yMax]]
      $blockage setMaxDensity $::env(CHANNEL_DENSITY)
      incr blockage_count
    }
    set start [expr {max($start, $gap_x1)}]
  }
  if {$x1 - $start >= $site_w} {
    set blockage [odb::dbBlockage_create $block $start [$box yMin] $x1 [$box yMax]]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
    incr blockage_count
  }
}
puts "floorplan: $blockage_count partial blockages of $::env(CHANNEL_DENSITY)% in the pin channels"

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# Swap the flops for scan flops
swap_scan_flops

# Report the floorplan
set std_area 0
set tap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set std_area_um [expr {$std_area / double($dbu * $dbu)}]
set tap_area_um [expr {$tap_area / double($dbu * $dbu)}]
if {abs($std_area_um - $cell_area_um) > 0.01} {
  error [format "floorplan: cell area after the swap is %.2f um2, projected %.2f um2" $std_area_um $cell_area_um]
}
set report [open $out/reports/floorplan.rpt w]
puts $report "Floorplan of sra"
puts $report ""
puts $report [format "%-28s %12.3f um" "box width" [to_um $die_w]]
puts $report [format "%-28s %12.3f um" "box height" [to_um $die_h]]
puts $report [format "%-28s %12.1f um2" "box area" [expr {[to_um $die_w] * [to_um $die_h]}]]
puts $report [format "%-28s %12.3f um" "notch corner x" [to_um $notch_x]]
puts $report [format "%-28s %12.3f um" "notch corner y" [to_um $notch_y]]
puts $report [format "%-28s %12.1f um2" "L core area" $core_area_um]
puts $report [format "%-28s %12.1f um2" "cell area (scan flops)" $std_area_um]
puts $report [format "%-28s %12.1f um2" "macro area" $macro_area_um]
puts $report [format "%-28s %12.1f um2" "tap area" $tap_area_um]
puts $report [format "%-28s %12.2f %%" "utilization" \
  [expr {100.0 * ($std_area_um + $macro_area_um) / $core_area_um}]]
puts $report [format "%-28s %12.2f %%" "utilization with taps" \
  [expr {100.0 * ($std_area_um + $macro_area_um + $tap_area_um) / $core_area_um}]]
puts $report ""
puts $report "Macros"
foreach key [lsort [array names macro_of]] {
  set inst $macro_of($key)
  set box [$inst getBBox]
  puts $report [format "  %-40s %-3s %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [to_um [$box xMin]] [to_um [$box yMin]]]
}
close $report
puts "floorplan: report in $out/reports/floorplan.rpt"

# Count the lane groups by the correlator's group registers
set lane_groups 1
foreach inst [$block getInsts] {
  if {[string first {u_corr.g_group[1].} [string map {\\ {}} [$inst getName]]] == 0} {
    set lane_groups 2
    break
  }
}
puts "floorplan: [expr {$lane_groups == 1 ? "one lane group" : "two lane groups"}] in the netlist"

# Units of the floorplan regions
# Registers are found by the start of their name, the first that fits counts.
# With two lane groups the correlator's group sum and mean correction feed the
# peak estimator, so they start beside it in the west leg. With one group the
# west leg would start over the density limit, so the correlator takes the
# whole leg and the peak estimator moves to the middle of the lane band, where
# the second group's correlator would stand, next to the field fit it feeds.
if {$lane_groups == 2} {
  set region_units {
    ports {u_axis_in. u_ctrl. u_bin.x_}
    corr0 {u_corr.g_group[0]. u_bin. u_strip_buf.u_ref_b}
    corr1 {u_corr.g_group[1].}
    csr   {u_csr. u_core_reset. u_lite_reset.}
    peak  {u_peak. u_corr.}
    rsmp0 {u_rsmp.g_group[0]. u_strip_buf.u_live_b0_m0. u_strip_buf.u_live_b1_m0.
           u_strip_buf.u_live_b0_m2. u_strip_buf.u_live_b1_m2.}
    fit   {u_fit.}
    rsmp1 {u_rsmp. u_strip_buf.u_live_b}
    acc   {u_acc. u_psum_io.}
  }
  set leg_units {corr0 peak}
  set band_units {rsmp0 corr1 fit rsmp1}
} else {
  set region_units {
    ports {u_axis_in. u_ctrl. u_bin.x_}
    corr0 {u_corr. u_bin. u_strip_buf.u_ref_b}
    csr   {u_csr. u_core_reset. u_lite_reset.}
    peak  {u_peak.}
    rsmp0 {u_rsmp.g_group[0]. u_strip_buf.u_live_b0_m0. u_strip_buf.u_live_b1_m0.
           u_strip_buf.u_live_b0_m2. u_strip_buf.u_live_b1_m2.}
    fit   {u_fit.}
    rsmp1 {u_rsmp. u_strip_buf.u_live_b}
    acc   {u_acc. u_psum_io.}
  }
  set leg_units {corr0}
  set band_units {rsmp0 peak fit rsmp1}
}

# Label the registers by name and every other cell by its nearest register
# Nets of more than 32 pins (resets, enables, scan) would pull whole units
# together, so the labels do not spread over them.
array set label {}
set queue {}
set seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {region patterns} $region_units {
    set hit 0
    foreach prefix $patterns {
      if {[string first $prefix $name] == 0} {
        set hit 1
        break
      }
    }
    if {$hit} {
      set label([$inst getId]) $region
      dict incr seeds $region
      lappend queue $inst
      break
    }
  }
}
foreach {region patterns} $region_units {
  if {![dict exists $seeds $region]} {
    error "floorplan: no register starts with $patterns for region $region"
  }
}
set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set region $label([$inst getId])
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {![info exists label([$neighbour getId])] && ![[$neighbour getMaster] isBlock]} {
        set label([$neighbour getId]) $region
        lappend queue $neighbour
      }
    }
  }
}

# Sum the cell area of each unit
array set unit_area {}
foreach {region patterns} $region_units {
  set unit_area($region) 0.0
}
set loose 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[info exists label([$inst getId])]} {
    set unit_area($label([$inst getId])) [expr {$unit_area($label([$inst getId])) + $area}]
  } else {
    set loose [expr {$loose + $area}]
  }
}

# Return the row area inside a box
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc room {x0 y0 x1 y1} {
  global row_boxes
  set room 0.0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
    set height [expr {min($y1, $ry1) - max($y0, $ry0)}]
    if {$width > 0 && $height > 0} {
      set room [expr {$room + double($width) * $height}]
    }
  }
  return $room
}

# Cut a box where both sides reach the same density
# The cut runs across the given axis and moves in whole sites or rows.
proc balance_cut {box axis low_area high_area grid} {
  lassign $box x0 y0 x1 y1
  if {$axis eq "x"} {
    set lower $x0
    set upper $x1
  } else {
    set lower $y0
    set upper $y1
  }
  while {$upper - $lower > $grid} {
    set cut [expr {$lower + (($upper - $lower) / $grid / 2) * $grid}]
    if {$axis eq "x"} {
      set low_room [room $x0 $y0 $cut $y1]
      set high_room [room $cut $y0 $x1 $y1]
    } else {
      set low_room [room $x0 $y0 $x1 $cut]
      set high_room [room $x0 $cut $x1 $y1]
    }
    if {$low_room == 0 || ($high_room > 0 && $low_area / $low_room > $high_area / $high_room)} {
      set lower $cut
    } else {
      set upper $cut
    }
  }
  return $upper
}

# Size the regions from their units
# The west edge strip runs the full height. The rest of the west leg holds its
# units from south to north, with the register slave in a strip along the
# notch. The north band holds the lane band over the live row, its units from
# west to east, with the accumulators and partial-sum buffers along the north
# edge.
proc area_of {args} {
  global unit_area
  set total 0.0
  foreach region $args {
    set total [expr {$total + $unit_area($region)}]
  }
  return $total
}

# Cut a box into one region per unit along an axis, each cut balanced
proc stack_units {box axis units grid} {
  lassign $box x0 y0 x1 y1
  set stacked {}
  while {[llength $units] > 1} {
    set units [lassign $units unit]
    set cut [balance_cut [list $x0 $y0 $x1 $y1] $axis [area_of $unit] [area_of {*}$units] $grid]
    if {$axis eq "x"} {
      lappend stacked [list $unit $x0 $y0 $cut $y1]
      set x0 $cut
    } else {
      lappend stacked [list $unit $x0 $y0 $x1 $cut]
      set y0 $cut
    }
  }
  lappend stacked [list [lindex $units 0] $x0 $y0 $x1 $y1]
  return $stacked
}

set west_x [balance_cut [list 0 0 $die_w $die_h] x [area_of ports] \
  [area_of {*}$leg_units csr {*}$band_units acc] $site_w]
set csr_x [balance_cut [list $west_x 0 $notch_x $notch_y] x [area_of {*}$leg_units] [area_of csr] $site_w]
set lane_y [balance_cut [list $west_x $notch_y $die_w $die_h] y [area_of {*}$band_units] [area_of acc] $row_h]
set regions [concat \
  [list [list ports 0 0 $west_x $die_h]] \
  [stack_units [list $west_x 0 $csr_x $notch_y] y $leg_units $row_h] \
  [list [list csr $csr_x 0 $notch_x $notch_y]] \
  [stack_units [list $west_x $notch_y $die_w $lane_y] x $band_units $site_w] \
  [list [list acc $west_x $lane_y $die_w $die_h]]]

# Report each region's start density, unlabelled cells spread by room
set total_room [room 0 0 $die_w $die_h]
set file [open $out/regions.tsv w]
puts $file "# generated by flow/floorplan.tcl: name, box in database units, start density %"
puts $file [format "# L core area %.3f um2" $core_area_um]
set report [open $out/reports/floorplan.rpt a]
puts $report ""
puts $report [format "%-8s %9s %9s %9s %9s %11s %11s %8s" region "x0 um" "y0 um" "x1 um" "y1 um" \
  "cells um2" "room um2" "start %"]
set worst 0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set space [room $x0 $y0 $x1 $y1]
  set cells [expr {$unit_area($name) + $loose * $space / $total_room}]
  set density [expr {$space > 0 ? 100.0 * $cells / $space : 1000.0}]
  set worst [expr {max($worst, $density)}]
  puts $file [join [list $name $x0 $y0 $x1 $y1 [format %.1f $density]] "\t"]
  puts $report [format "%-8s %9.2f %9.2f %9.2f %9.2f %11.1f %11.1f %8.1f" $name [to_um $x0] [to_um $y0] \
    [to_um $x1] [to_um $y1] [expr {$cells / double($dbu * $dbu)}] [expr {$space / double($dbu * $dbu)}] $density]
}
puts $report [format "Cells that reach no named register (%.1f um2) are spread over the regions\
  by room." [expr {$loose / double($dbu * $dbu)}]]
close $report
close $file
puts [format "floorplan: densest region starts at %.1f%%, limit %s%%" $worst $::env(REGION_DENSITY_LIMIT)]

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
