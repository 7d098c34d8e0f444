# Routing

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/3_cts.odb
set stage route
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route signals up to M7, and keep M8 and M9 for the power mesh
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set start [clock seconds]

# Route globally and stop on any overflow
# The congestion report holds the overfull gcells for the map.
set congestion $out/reports/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  puts "route: global route left overflow, see $congestion"
  error $message
}
puts "route: global route without overflow"

estimate_parasitics -global_routing
read_modes
note_timing global_route

# Stop when setup at global route is far from closing
# Repair after global routing recovers tens of picoseconds at most, and the
# detailed route is the longest step, so a larger miss goes back to placement.
set worst [worst_slack -scene func_slow -max]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup WNS $worst ps at global route, beyond the limit of -$::env(ROUTE_SETUP_LIMIT) ps"
}

# Repair at global route, then update the routes of the changed nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
note_timing global_repair

# Route in detail
detailed_route -output_drc $out/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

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

# Time the extracted layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/4_route.spef
read_routed_parasitics $out/4_route.spef
note_timing extracted

# Report the stage
set report [open $out/reports/route_timing.rpt w]
puts $report "Timing of sra by routing step, propagated clocks, global-route parasitics up to the detailed"
puts $report "route and extracted parasitics after it"
puts $report ""
write_timings $report
puts $report ""
puts $report "DRC violations after detailed route: $violations"
puts $report "elapsed [expr {[clock seconds] - $start}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/route_timing.rpt

if {$violations > 0} {
  error "route: $violations DRC violations left, see $out/reports/route_drc.rpt"
}
