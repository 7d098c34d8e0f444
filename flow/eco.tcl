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

# Repair hold and setup in both modes, then legalize the new cells
# Sign-off extracts and times the layout on its own, and on run R6 its worst
# setup slack differed from the flow's by about 5 ps, so setup keeps a margin.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
