# Routing congestion map

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# Read the kit and the tree stage
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $out/3_cts.def

# Use the layers and adjustment of the routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

# Route globally and keep any overflow
# The map matters most when the route does not close, so overflow is reported
# here instead of stopping the script as the routing stage does.
tee -variable route_log {global_route -allow_congestion -verbose}

# Read the usage by layer from the final table of the route
set layers {}
set in_table 0
foreach line [split $route_log \n] {
  if {[string match "*Final congestion report*" $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line \
      -> layer resource demand usage max_h max_v overflow]} {
    lappend layers [list $layer $resource $demand $usage $max_h $max_v $overflow]
    if {$layer eq "Total"} {
      break
    }
  }
}
if {[llength $layers] < 2 || [lindex $layers end 0] ne "Total"} {
  error "congestion: no final congestion table in the global route output"
}

# Dump the heat map, which exists only with the GUI running
set dump $out/congestion_map.csv
gui::dump_heatmap Routing $dump

# Collect the macros and the outline
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
      [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
  }
}
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [list [expr {[$point getX] / $scale}] [expr {[$point getY] / $scale}]]
}

proc inside_outline {x y} {
  global outline
  set inside 0
  foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $first x0 y0
    lassign $second x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Keep the gcells clear of macros and wholly inside the outline
# Obstructions count as used tracks in the map, so the gcells over the macros
# and the notch would otherwise fill the list of the most used.
set margin 0.001
set cells {}
set skipped 0
set file [open $dump]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 4]]} {
    close $file
    error "congestion: unexpected line in $dump: $line"
  }
  lassign $fields x0 y0 x1 y1 usage
  set keep 1
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      set keep 0
      break
    }
  }
  foreach x [list [expr {$x0 + $margin}] [expr {$x1 - $margin}]] {
    foreach y [list [expr {$y0 + $margin}] [expr {$y1 - $margin}]] {
      if {$keep && ![inside_outline $x $y]} {
        set keep 0
      }
    }
  }
  if {$keep} {
    lappend cells $fields
  } else {
    incr skipped
  }
}
close $file
if {[llength $cells] == 0} {
  error "congestion: no gcells of the heat map in $dump lie clear of the macros"
}
set cells [lsort -real -decreasing -index 4 $cells]

# Count the busy gcells by 10 um tile
set tile 10.0
set busy 90
array set tiles {}
foreach cell $cells {
  lassign $cell x0 y0 x1 y1 usage
  if {$usage < $busy} {
    break
  }
  set key [expr {int($x0 / $tile)}],[expr {int($y0 / $tile)}]
  incr tiles($key)
}
set ranked {}
foreach {key count} [array get tiles] {
  lappend ranked [list {*}[split $key ,] $count]
}
set ranked [lsort -integer -decreasing -index 2 $ranked]

# Write the summary
set summary [open $out/reports/congestion_summary.txt w]
puts $summary "Global route of $out/3_cts.def, signals on $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
clocks on $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), layer adjustment $::env(ROUTE_LAYER_ADJUSTMENT)"
puts $summary ""
puts $summary [format "%-6s %10s %10s %8s %6s %6s %9s" layer resource demand usage "max H" "max V" overflow]
foreach row $layers {
  puts $summary [format "%-6s %10d %10d %7.2f%% %6d %6d %9d" {*}$row]
}

puts $summary ""
puts $summary "The heat map counts the reserved and blocked tracks of a gcell as used, so its usage runs"
puts $summary "above that of the layer table, and 100% is a full gcell rather than overflow."
puts $summary "Usage of [llength $cells] gcells, leaving out $skipped over macros or outside the outline"
foreach limit {100 90 80 70 60} {
  set count 0
  foreach cell $cells {
    if {[lindex $cell 4] < $limit} {
      break
    }
    incr count
  }
  puts $summary [format "  at or above %3d%%: %6d" $limit $count]
}

puts $summary ""
puts $summary "Tiles of [expr {int($tile)}] um with the most gcells at or above $busy%"
puts $summary [format "%10s %10s %10s %10s %8s" x0 y0 x1 y1 gcells]
foreach row [lrange $ranked 0 9] {
  lassign $row column line count
  puts $summary [format "%10.1f %10.1f %10.1f %10.1f %8d" [expr {$column * $tile}] [expr {$line * $tile}] \
    [expr {($column + 1) * $tile}] [expr {($line + 1) * $tile}] $count]
}

puts $summary ""
puts $summary "Most used gcells (um)"
puts $summary [format "%10s %10s %10s %10s %8s" x0 y0 x1 y1 usage]
foreach cell [lrange $cells 0 19] {
  puts $summary [format "%10.2f %10.2f %10.2f %10.2f %7.1f%%" {*}$cell]
}
close $summary
puts "congestion: wrote $out/reports/congestion_summary.txt"

# Show the heat map over the macros, with the cells and shapes hidden
gui::set_display_controls Layers/* visible false
gui::set_display_controls Instances/StdCells/* visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# Leave gcells under 60% undrawn
# The reserve of the layer adjustment and the power grid count as used tracks
# in the map, which puts most of the free area near 50%.
gui::set_heatmap Routing DisplayMin 60
gui::set_heatmap Routing ShowMin 0
gui::set_heatmap Routing rebuild

# Give the area of the die, because the GUI started for a script has no view
# to fit yet and then only warns that it wrote no image.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
  [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
file delete $::env(CONGESTION_PNG)
save_image -area $area -width 1000 $::env(CONGESTION_PNG)
if {![file exists $::env(CONGESTION_PNG)] || [file size $::env(CONGESTION_PNG)] == 0} {
  error "congestion: no image written to $::env(CONGESTION_PNG)"
}
puts "congestion: wrote $::env(CONGESTION_PNG)"
