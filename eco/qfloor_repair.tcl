# Repair of the quality floor ECO on its extracted wires

set out $::env(QFLOOR_FLOW)
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_1_qfloor.odb
set stage qfloor_repair
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Let the repair spend area on the few new cells
set_opt_config -area_per_period $::env(QFLOOR_AREA_PER_PERIOD) -effort high
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
source eco/qfloor_lib.tcl

set block [ord::get_db_block]
set started [clock seconds]

# Record the cells of the start database and of the first pass
# Cells of the start database stay where they are and may only be resized
# where they fit. Cells that the first pass added may move.
set start_cells [dict create]
set file [open $out/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $file
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

read_routed_parasitics $out/5_1_qfloor.spef
note_timing routed
set setup [worst_slack -scene func_slow -max]
set hold [worst_slack -min]
puts [format "qfloor: routed setup %.1f ps, hold %.1f ps" $setup $hold]

# Repair what the extracted wires left, and route the changed nets again
# On the first pass's estimated wires the setup repair set the copied lane
# quality ends apart, 300 ps behind the rest, and left them (R27). On the
# extracted wires it closes them. Hold is repaired only where it misses,
# because with its margin it buffered scan links that met it already.
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD) \
      -skip_cell_moves
  }
  repair_timing -setup -setup_margin $::env(QFLOOR_ROUTED_MARGIN) -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp -copy_registers off
  set base_cells $start_cells
  set restored [restore_misfits]
  puts "qfloor: $restored resized start cells taken back, they no longer fit in place"
  detailed_placement
  check_placement -verbose
  note_timing repaired
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
  set rerouted [route_changes $out/reports/qfloor_repair_drc.rpt]
} else {
  set rerouted {}
  puts "qfloor: nothing to repair"
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $start_cells [$inst getName]] 3]
  }
}

# Write the database before extraction, which drops the router's patches
write_db $out/5_2_qfloor.odb
write_def $out/5_2_qfloor.def
puts "qfloor: wrote $out/5_2_qfloor.odb"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_2_qfloor.spef
read_routed_parasitics $out/5_2_qfloor.spef
note_timing extracted
set skew_end [skew_by_corner]
puts "qfloor: end skew [format_skew $skew_end]"
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_insts $inst
  }
}
report_new_paths $out/reports/qfloor_paths.rpt $new_insts "after the repair on extracted wires"

# Report the change against the start database
set base_cells $start_cells
set file [open $out/qfloor_rerouted.txt]
set rerouted [concat [split [string trim [read $file]] "\n"] $rerouted]
close $file
write_change_report $out/reports/qfloor_changes.rpt [lsort -unique [lsearch -all -inline -not $rerouted {}]]
set report [open $out/reports/qfloor_repair_timing.rpt w]
puts $report "Timing of sra through the repair of the quality floor ECO, propagated clocks"
puts $report ""
write_timings $report
puts $report ""
puts $report "clk skew extracted: [format_skew $skew_end]"
puts $report "elapsed [expr {[clock seconds] - $started}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/qfloor_repair_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/qfloor_repair_timing.rpt
