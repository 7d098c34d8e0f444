# Lost-strip flag on release 1.3's final database, in metal alone
# Takes the spare cells that the mapped change names, moves the data pins of the changed registers and
# routes the nets that the change cut, joined or created. No cell is added, removed, moved or resized.

set out $::env(LOST_FLOW)
set start_dir $::env(LOST_START)
set change_dir $::env(LOST_CHANGE)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $start_dir/final.odb
set stage lost
set ::clock_tree_built 1
set with_typical 1
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set started [clock seconds]
source eco/qfloor_lib.tcl
source eco/spares_lib.tcl

# Record the cells and connections of the start
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
puts "lost: [dict size $base_cells] cells in the start database, fill included"
set start_connections [net_connections]

# Time the start on its extracted wires
read_routed_parasitics $start_dir/final.spef
set report [open $out/reports/lost_corners.rpt w]
puts $report "Timing, clock slew and skew of sra around the lost-strip change, propagated clocks"
puts $report "Setup and hold are the worst slack of each scene; clock slew is split into register and macro clock pins"
puts $report "(sinks) and the other pins of the tree."
puts $report ""
puts $report [corner_table "Start database (release 1.3), extracted"]
close $report

# Take the spare cells and move the data pins
global_route -start_incremental
source $change_dir/change.tcl
set altered [altered_nets $start_connections]
set file [open $out/lost_altered.txt w]
puts $file [join [lsort $altered] "\n"]
close $file
puts "lost: [llength $altered] nets created, cut or joined"

# Route the changed nets, and the nets of any pin that the router cannot reach (DRT-1231)
global_route -end_incremental -congestion_report_file $out/reports/lost_congestion.rpt
set ::env(QFLOOR_ROUTE_ROUNDS) $::env(LOST_ROUTE_ROUNDS)
set rerouted [route_changes $out/reports/lost_drc.rpt]
foreach inst [$block getInsts] {
  $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
}
spare_change_report $out/reports/lost_changes.rpt "Cells and nets of sra changed by the lost-strip change" $rerouted
set added [expr {[llength [$block getInsts]] - [dict size $base_cells]}]
if {$added != 0} {
  error "lost: the change added or removed $added cells"
}

# Write the database before extraction, which drops the router's patches
write_db $out/5_5_lost.odb
write_def $out/5_5_lost.def
puts "lost: wrote $out/5_5_lost.odb"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_5_lost.spef
read_routed_parasitics $out/5_5_lost.spef

# Compare the corners and report the paths through the spare cells that the change took
set report [open $out/reports/lost_corners.rpt a]
puts $report ""
puts $report [corner_table "Lost-strip change, extracted"]
close $report
set taken {}
set file [open $change_dir/change.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(?:take_spare|move_data) (spare_\S+)} $line -> name]} {
    lappend taken $name
  }
}
close $file
set taken_pins {}
foreach name [lsort -unique $taken] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend taken_pins [pin_of $iterm]
    }
  }
}
set paths $out/reports/lost_paths.rpt
set file [open $paths w]
puts $file "Worst paths through the outputs of the [llength [lsort -unique $taken]] spare cells that the change took"
close $file
report_checks -path_delay max -through $taken_pins -group_path_count 10 -format end >> $paths
report_checks -path_delay max -through $taken_pins -scenes func_slow -fields {slew cap} -digits 1 >> $paths
report_checks -path_delay min -through $taken_pins -group_path_count 10 -format end >> $paths
report_checks -path_delay min -through $taken_pins -scenes {func_fast shift_fast} -digits 1 >> $paths
foreach scene $scenes {
  puts [format "lost: %-14s setup WNS %.1f ps, hold WNS %.1f ps" $scene [worst_slack -scene $scene -max] \
    [worst_slack -scene $scene -min]]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "lost: worst setup %.1f ps, worst hold %.1f ps over every scene" $setup $hold]
puts "lost: done in [expr {[clock seconds] - $started}] s"
