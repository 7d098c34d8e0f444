# Placement

set flow_dir [file dirname [info script]]
set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/1_floorplan.odb
foreach lib $::env(LIB_SS) {
  read_liberty $lib
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the L's area and the regions that the floorplan wrote
set core_area 0
set regions {}
set file [open $out/regions.tsv]
foreach line [split [read $file] "\n"] {
  regexp {^# L core area ([0-9.]+)} $line -> core_area
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend regions [split $line "\t"]
}
close $file
if {$core_area == 0} {
  error "place: no L core area in $out/regions.tsv"
}

# Sum the cell area by kind
proc area_by_kind {} {
  set block [ord::get_db_block]
  set cells 0
  set taps 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      incr macros $area
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      incr taps $area
    } else {
      incr cells $area
    }
  }
  return [list $cells $taps $macros]
}

set stages {}
proc note_stage {name} {
  global stages core_area dbu
  lassign [area_by_kind] cells taps macros
  set scale [expr {double($dbu * $dbu)}]
  set count [llength [[ord::get_db_block] getInsts]]
  lappend stages [list $name $count [expr {$cells / $scale}] [expr {$taps / $scale}] \
    [expr {100.0 * ($cells + $macros) / $scale / $core_area}] \
    [expr {100.0 * ($cells + $taps + $macros) / $scale / $core_area}] [clock seconds]]
  puts [format "place: %-18s %7d instances, utilization %.2f%%" $name $count [lindex $stages end 4]]
}

# Report cell density in each region of the floorplan
# A cell counts where its centre lies, taps aside; the room is the row area.
proc region_density {regions} {
  set block [ord::get_db_block]
  set lines {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set cells 0
    set room 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$width > 0 && $height > 0} {
        set room [expr {$room + double($width) * $height}]
      }
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    lappend lines [list $name [expr {$room > 0 ? 100.0 * $cells / $room : 0}]]
  }
  return $lines
}

# Note the setup figures at the end of a stage
set timings {}
proc note_timing {name} {
  global timings
  estimate_parasitics -placement
  lappend timings [list $name [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
  puts [format "place: %-18s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" {*}[lindex $timings end]]
}

note_stage floorplan

# Place and fix the spare cells, so that global placement works round them
source $flow_dir/spares.tcl
note_stage spares

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
note_stage global_placement
set first_density [region_density $regions]

# Clone registers with far-flung loads, then stitch the chains
source $flow_dir/clone.tcl
note_stage cloning
source $flow_dir/scan_stitch.tcl
note_stage scan_stitch

# Buffer every port but the clocks
# buffer_ports passes over inputs that the SDC holds constant, so the test
# controls get their buffer by hand, and repair builds their trees below it.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_port -net_name ${port}_port
}
note_stage port_buffers

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
note_stage repair_design
note_timing repair_design

# Repair setup with the clones and chains in place
# The repair sizes, buffers and rebuilds logic between registers only, so the
# clone map and the chain order stay valid. The margin keeps slack in hand for
# the clock tree's skew and the routed wires, which ideal clocks and placement
# parasitics do not see.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
note_stage repair_timing
note_timing repair_timing

# Drop the channel blockages, then legalize
# The legalizer treats every blockage as hard and would empty the pin
# channels that global placement has thinned to the blockages' density.
set channel_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr channel_count
  }
}
puts "place: $channel_count channel blockages dropped before legalizing"
detailed_placement
note_stage legalize
note_timing legalize

# Repair again what legalizing took, then legalize the new cells
# Legalizing moves cells up to 25 um where the repair's buffers crowd the rows,
# which can cost a path tens of picoseconds. This pass keeps every cell's
# threshold voltage: with swaps it doubled the SLVT cells for no better slack.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose
note_stage detailed_placement
note_timing detailed_placement
set final_density [region_density $regions]

# Report timing at the slow corner
estimate_parasitics -placement
set report [open $out/reports/place_timing.rpt w]
puts $report "Placed timing of sra at SS (0.63 V, 100 C) under the functional SDC's derates and uncertainty,"
puts $report "with placement parasitics and ideal clocks"
puts $report ""
puts $report [format "%-24s %12.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %12.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-24s %12d" "failing setup endpoints" [sta::endpoint_violation_count max]]
puts $report [format "%-24s %12.1f ps" "hold WNS (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report ""
puts $report "Setup by stage, repair aiming at $::env(SETUP_SLACK_MARGIN) ps of slack"
puts $report [format "%-20s %10s %12s %9s %10s %12s %9s" stage "WNS ps" "TNS ps" failing instances \
  "cells um2" "elapsed s"]
set start [lindex $stages 0 6]
foreach timing $timings {
  set stage [lsearch -inline -index 0 $stages [lindex $timing 0]]
  puts $report [format "%-20s %10.1f %12.1f %9d %10d %12.1f %9d" {*}$timing [lindex $stage 1] \
    [lindex $stage 2] [expr {[lindex $stage 6] - $start}]]
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $out/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $out/reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $out/reports/place_timing.rpt

# Report utilization by stage and density by region
set report [open $out/reports/place.rpt w]
puts $report "Placement of sra"
puts $report ""
puts $report [format "%-20s %10s %12s %10s %12s %12s %8s" stage instances "cells um2" "taps um2" \
  "util %" "util+taps %" "elapsed s"]
foreach stage $stages {
  lassign $stage name count cells taps util util_taps time
  puts $report [format "%-20s %10d %12.1f %10.1f %12.2f %12.2f %8d" $name $count $cells $taps \
    $util $util_taps [expr {$time - $start}]]
}
puts $report ""
puts $report [format "%-12s %18s %18s" region "global placement %" "detailed %"]
foreach first $first_density final $final_density {
  puts $report [format "%-12s %18.1f %18.1f" [lindex $first 0] [lindex $first 1] [lindex $final 1]]
}
close $report
puts "place: reports in $out/reports"

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v
