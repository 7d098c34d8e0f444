# Timing repair on the routed layout

# Extract the routed wires
# The routed clock trees come out faster than their estimate, and hold on the
# port inputs reads tens of picoseconds worse, so the last repair is made
# against extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/4_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/4_route.spef
}
note_timing extracted

global_route -start_incremental

# Take delay buffers off lite_clk's tree until it meets clk's mean again
# The buffers keep their delay while the routed trees lose part of theirs,
# so the estimate at the tree overstated how many were needed.
set delay_buffers [get_cells lite_clk_delay*]
set core_mean [mean_clock_arrival clk slow]
set lite_mean [mean_clock_arrival lite_clk slow]
puts [format "route: mean insertion delay at SS, clk %.1f ps, lite_clk %.1f ps, %d delay buffers" \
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
    puts [format "route: %d delay buffers of %.1f ps taken off lite_clk" $surplus $step]
  }
}

# Repair hold and setup, then legalize the new cells
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion

# Route the changed nets in detail
detailed_route -output_drc $out/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
