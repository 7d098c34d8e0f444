# Quality floor ECO on the routed database

set out $::env(QFLOOR_FLOW)
set start_dir $::env(QFLOOR_START)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

# Read the manifest with the system's tcllib, which the router's interpreter does not search
lappend auto_path /usr/share/tcltk/tcllib2.0
package require json

read_db $start_dir/5_eco.odb
set stage qfloor
set ::clock_tree_built 1
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Let the repair spend area on the few new cells
set_opt_config -area_per_period $::env(QFLOOR_AREA_PER_PERIOD) -effort high
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]
set dbu [$block getDbUnitsPerMicron]
source eco/qfloor_lib.tcl

# Record the base cells
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
puts "qfloor: [dict size $base_cells] cells in the start database"
set file [open $out/start_cells.txt w]
dict for {name record} $base_cells {
  puts $file [list $name {*}$record]
}
close $file

# Time the base on its extracted wires
read_routed_parasitics $start_dir/5_eco.spef
note_timing start
set skew_start [skew_by_corner]
puts "qfloor: start skew [format_skew $skew_start]"

global_route -start_incremental

# Compute and apply the functional patch
set patch_dir $out/patch
file mkdir $patch_dir
set ::env(PATCH_DUMP) $patch_dir/base.dump
source eco/dump_db.tcl
set out $::env(QFLOOR_FLOW)
exec python3 eco/netlist_patch.py --new $::env(QFLOOR_NETLIST) --dump $patch_dir/base.dump \
  --clones $start_dir/clone_map.csv --out $patch_dir >@ stdout 2>@ stderr
source $patch_dir/patch.tcl
set file [open $patch_dir/manifest.json]
set manifest [json::json2dict [read $file]]
close $file
file copy -force $patch_dir/summary.txt $out/reports/qfloor_patch.txt

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_insts $inst
  }
}
set removed_count 0
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_count
  }
}
puts "qfloor: patch added [llength $new_insts] cells and removed $removed_count"

# Lock every base cell in place
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}

# Place the new cells among their loads
# Each pass puts an unplaced cell at the mean of the placed pins on its nets, so
# cells that feed only new cells follow those in the next pass.
proc pin_centre {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lappend points [$peer getLocation]
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

for {set pass 0} {$pass < 6} {incr pass} {
  set waiting 0
  foreach inst $new_insts {
    if {[$inst isPlaced]} {
      continue
    }
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      incr waiting
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {$waiting == 0} {
    break
  }
}
if {$waiting > 0} {
  error "qfloor: $waiting new cells have no placed neighbour"
}

# Pull each new cell to the mean of all its neighbours, new ones included
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    $inst setLocation {*}[pin_centre $inst]
  }
}
detailed_placement
check_placement -verbose
puts "qfloor: [llength $new_insts] new cells legalized with the base locked"

# Find the register leaves of each clock and their arrival at SS
set leaves [dict create]
set median [dict create]
foreach clock {clk lite_clk} {
  set clock_leaves [register_leaves $clock]
  dict set leaves $clock $clock_leaves
  set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      continue
    }
    get_property $pin arrival_max_rise
  }]]
  dict set median $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "qfloor: %s register median at SS %.1f ps over %d leaves" $clock [dict get $median $clock] \
    [dict size $clock_leaves]]
}

# Estimate the new nets' wires from their placement
# Base nets take their extracted parasitics back, so that only the new nets
# carry estimates until they are routed.
estimate_parasitics -placement
read_routed_parasitics $start_dir/5_eco.spef

# Buffer the clock of new gates with many registers
# A gate that drove all 32 registers of REJECTS itself, spread over 20 um by
# legalization, reached them with 140 ps of slew (first ECO trial).
set gate_buffers 0
foreach entry [dict get $manifest clock_sources] {
  set inst [$block findInst [dict get $entry instance]]
  if {[dict get $entry role] eq "gate"} {
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    size_gate $inst
    incr gate_buffers [buffer_gated_net $inst]
  }
}
detailed_placement
puts "qfloor: $gate_buffers clock buffers below the new gates"

# Hang new gates and flops where their registers meet the register median
# A new gate may take any net of its clock's tree that no gate is above, and a
# flop behind a base gate any leaf below that gate.
set hooked {}
foreach entry [dict get $manifest clock_sources] {
  if {[dict get $entry connected]} {
    continue
  }
  set inst [$block findInst [dict get $entry instance]]
  set source [dict get $entry source]
  switch [dict get $entry source_kind] {
    port {
      set clock $source
      set candidates [ungated_tree_nets $clock]
    }
    gate {
      set gate [$block findInst $source]
      set clock [clock_of_gate $gate]
      set candidates [leaves_below [[$gate findITerm GCLK] getNet]]
    }
    default {
      error "qfloor: [dict get $entry instance] has an unconnected clock from [dict get $entry source_kind] $source"
    }
  }
  lassign [hook_clock $inst $candidates [dict get $median $clock]] net offset
  lappend hooked [list [$inst getName] $net]
  puts [format "qfloor: %s on %s, %.1f ps from the %s median" [$inst getName] $net $offset $clock]
}
puts "qfloor: [llength $hooked] clock pins hooked on the tree"

# Join new gates' test enable to the nearest base gate's
foreach inst $new_insts {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SE]
    set net [[[nearest_base_gate $inst] findITerm SE] getNet]
    $pin disconnect
    $pin connect $net
  }
}

# Stitch new flops into the nearest chain of their clock
set chains [read_chains $start_dir/scan_chains.csv]
set stitched [stitch_new_flops $new_insts]
write_chains $out/scan_chains.csv
puts "qfloor: $stitched new flops stitched into the scan chains"

# Time the patched design
estimate_parasitics -placement
read_routed_parasitics $start_dir/5_eco.spef
note_timing patched
set new_names [lmap inst $new_insts {$inst getName}]
set report [open $out/reports/qfloor_paths.rpt w]
puts $report "Worst paths through the new logic, before repair"
close $report
report_new_paths $out/reports/qfloor_paths.rpt $new_insts

# Repair the new logic
# Base cells are locked, so the repair may resize them but not move them, and
# the resized ones that no longer fit in place are taken back.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD) \
  -skip_cell_moves
repair_timing -setup -setup_margin $::env(QFLOOR_SETUP_MARGIN) -skip_pin_swap \
  -skip_buffer_removal -skip_last_gasp -copy_registers off
set restored [restore_misfits]
puts "qfloor: $restored resized base cells taken back, they no longer fit in place"
detailed_placement
check_placement -verbose
note_timing repaired

# Trim the clock tree again
set trimmed [trim_clock_tree]
set restored [restore_misfits]
puts "qfloor: clock trim resized $trimmed buffers and gates, $restored taken back"
check_placement -verbose
set skew_placed [skew_by_corner]
puts "qfloor: skew after the trim [format_skew $skew_placed]"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
set rerouted [route_changes $out/reports/qfloor_drc.rpt]

# Give the base cells their status back
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
  }
}

# Write the database before extraction, which drops the router's patches
write_db $out/5_1_qfloor.odb
write_def $out/5_1_qfloor.def
puts "qfloor: wrote $out/5_1_qfloor.odb"

# Time the extracted layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_1_qfloor.spef
read_routed_parasitics $out/5_1_qfloor.spef
note_timing extracted
set skew_end [skew_by_corner]
puts "qfloor: end skew [format_skew $skew_end]"
report_new_paths $out/reports/qfloor_paths.rpt $new_insts "after repair and routing"

# Report the change
set file [open $out/qfloor_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file
write_change_report $out/reports/qfloor_first_changes.rpt $rerouted
set report [open $out/reports/qfloor_timing.rpt w]
puts $report "Timing of sra through the quality floor ECO, propagated clocks"
puts $report ""
write_timings $report
puts $report ""
puts $report "clk skew at the start: [format_skew $skew_start]"
puts $report "clk skew after the trim, estimated: [format_skew $skew_placed]"
puts $report "clk skew extracted: [format_skew $skew_end]"
puts $report "elapsed [expr {[clock seconds] - $started}] s, [llength [$block getInsts]] instances"
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/qfloor_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/qfloor_timing.rpt
