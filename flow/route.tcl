# Routing

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/3_cts.odb
define_corners slow fast
foreach lib $::env(LIB_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FF) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route signals up to M7, and keep M8 and M9 for the power mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set start [clock seconds]

set timings {}
proc note_timing {name} {
  global timings
  set row [list $name]
  foreach corner {slow fast} {
    foreach kind {max min} {
      lappend row [worst_slack -corner $corner -$kind] [total_negative_slack -corner $corner -$kind]
    }
  }
  lappend timings $row
  puts [format "route: %-16s SS setup %.1f/%.1f hold %.1f/%.1f, FF setup %.1f/%.1f hold %.1f/%.1f ps" {*}$row]
}

# Pull the pins on the notch's edges in from the edge
# The router takes the notch for an obstruction, and a pin that abuts it breaks
# M4's line-end and spacing rules. Two tracks of clearance leave them clean.
set pull [expr {round($::env(NOTCH_PIN_PULL) * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $first x0 y0
  lassign $second x1 y1
  if {$x0 == $x1 && $x0 != [$die xMin] && $x0 != [$die xMax]} {
    lappend edges [list x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  } elseif {$y0 == $y1 && $y0 != [$die yMin] && $y0 != [$die yMax]} {
    lappend edges [list y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
  }
}
set pulled 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getTechLayer]] bx0 by0 bx1 by1 layer
      set dx 0
      set dy 0
      foreach edge $edges {
        lassign $edge axis at low high
        if {$axis eq "x" && $by0 >= $low && $by1 <= $high} {
          if {$bx1 == $at} { set dx -$pull } elseif {$bx0 == $at} { set dx $pull }
        } elseif {$axis eq "y" && $bx0 >= $low && $bx1 <= $high} {
          if {$by1 == $at} { set dy -$pull } elseif {$by0 == $at} { set dy $pull }
        }
      }
      if {$dx != 0 || $dy != 0} {
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$bx0 + $dx}] [expr {$by0 + $dy}] [expr {$bx1 + $dx}] [expr {$by1 + $dy}]
        incr pulled
      }
    }
  }
}
puts "route: $pulled pins on the notch edges pulled in by $::env(NOTCH_PIN_PULL) um"

# Route globally and stop on any overflow
# The congestion report holds the overfull gcells for the map.
set congestion $out/reports/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "route: global route left overflow, see $congestion"
  error $message
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
note_timing global_route

# Stop when setup at global route is far from closing
# Repair after global routing recovers tens of picoseconds at most, and the
# detailed route is the longest step, so a larger miss goes back to placement.
set worst [worst_slack -corner slow -max]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup WNS $worst ps at global route, beyond the limit of -$::env(ROUTE_SETUP_LIMIT) ps"
}

# Repair at global route, then update the routes of the changed nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
note_timing global_repair

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Repair timing once more against the extracted wires
source [file join [file dirname [info script]] eco.tcl]

# Count what the detailed route left
set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set file [open $out/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $violations DRC violations after detailed route"
check_antennas -report_file $out/reports/antenna.rpt

# Write the views before extraction, which drops the router's patches
write_db $out/4_route.odb
write_def $out/4_route.def
puts "route: wrote $out/4_route.odb"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/4_route.spef
}
note_timing routed

# Report the stage
set report [open $out/reports/route_timing.rpt w]
puts $report "Timing of sra by routing step, propagated clocks, global-route parasitics up to the first"
puts $report "detailed route and extracted parasitics after it"
puts $report ""
puts $report [format "%-16s %9s %11s %9s %11s %9s %11s %9s %11s" stage "SS WNS" "SS TNS" "SS hold" \
  "SS hTNS" "FF WNS" "FF TNS" "FF hold" "FF hTNS"]
foreach row $timings {
  puts $report [format "%-16s %9.1f %11.1f %9.1f %11.1f %9.1f %11.1f %9.1f %11.1f" {*}$row]
}
puts $report ""
puts $report "DRC violations after detailed route: $violations"
puts $report "elapsed [expr {[clock seconds] - $start}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $out/reports/route_timing.rpt

if {$violations > 0} {
  error "route: $violations DRC violations left, see $out/reports/route_drc.rpt"
}
