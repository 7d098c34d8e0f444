# Spare cells, second pass: the rules of the leaves on the extracted wires
# A leaf whose base registers miss a rule on the extracted wires gives its spare flop up, and the flop takes
# another leaf. Hold on the new scan links is repaired with buffers on the nets that the change created or
# altered, every other net held untouched. The rules are then checked again on the extracted wires, and the
# stage fails if any leaf still misses one.

set out $::env(SPARES_FLOW)
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_3_spares.odb
set stage spares_repair
set ::clock_tree_built 1
set with_typical 1
source flow/scenes.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
source eco/qfloor_lib.tcl
source eco/spares_lib.tcl

set block [ord::get_db_block]
set started [clock seconds]

# Cells of the start database, and of the first pass
set start_cells [dict create]
set file [open $out/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $file
set pass_cells [dict create]
foreach inst [$block getInsts] {
  dict set pass_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
set file [open $out/spares_altered.txt]
set altered [split [string trim [read $file]] "\n"]
close $file
set file [open $out/spares_rerouted.txt]
set rerouted [lsearch -all -inline -not [split [string trim [read $file]] "\n"] {}]
close $file

# Leaves of the first pass
set leaf_rows [dict create]
set taken [dict create]
set file [open $out/spares_leaves.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name clock verdict spare before loaded reason
  dict set leaf_rows $name [list $clock $verdict $spare $before $loaded $reason]
  if {$verdict eq "taken"} {
    dict set taken $name [split $spare " "]
  }
}
close $file

read_routed_parasitics $out/5_3_spares.spef
note_timing routed

# Hold at the data pins on the nets that the change altered
proc altered_hold {altered} {
  set block [ord::get_db_block]
  set worst 1e9
  foreach name $altered {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SI SE D}} {
        set worst [expr {min($worst, [pin_value [pin_of $iterm] slack_min])}]
      }
    }
  }
  return $worst
}

# Check the taken leaves on the extracted wires
# A leaf whose base registers miss a rule gives its spares up. The spare flops' own scan inputs are left to
# the hold repair below.
set faulty {}
dict for {name spare} $taken {
  set figures [leaf_figures [$block findNet $name] spare_*]
  set fault [leaf_faults $figures 0]
  puts [format "spares: %s with %s, extracted: %s%s" $name $spare [format_figures $figures] \
    [expr {$fault eq "" ? "" : ", $fault"}]]
  if {$fault ne ""} {
    lappend faulty [list $name $spare $fault]
  }
}
set hold_links [altered_hold $altered]
puts [format "spares: %d of %d leaves miss a rule on the extracted wires; worst hold on the altered nets %.1f ps" \
  [llength $faulty] [dict size $taken] $hold_links]

set changed 0
set before_repair [net_connections]
if {[llength $faulty] || $hold_links < $::env(SPARES_HOLD_MARGIN)} {
  set changed 1
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental

  # Move the spares of faulty leaves to other leaves
  set median [dict create]
  foreach clock {clk lite_clk} {
    set arrivals [lsort -real [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]]
    dict set median $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  set moves {}
  foreach entry $faulty {
    lassign $entry name spares fault
    foreach spare $spares {
      lappend moves [list $name $spare $fault]
    }
  }
  foreach entry $moves {
    lassign $entry name spare fault
    set inst [$block findInst $spare]
    set clock [lindex [dict get $leaf_rows $name] 0]
    set pin [$inst findITerm CLK]
    set old [$block findNet $name]
    $inst setDoNotTouch 0
    $pin disconnect
    if {[$old getWire] ne "NULL"} {
      odb::dbWire_destroy [$old getWire]
    }
    lappend rerouted $name
    dict set leaf_rows $name [list $clock refused "" {*}[lrange [dict get $leaf_rows $name] 3 4] \
      "extracted, with the spare pins and wires: $fault"]
    if {[dict exists $taken $name]} {
      dict unset taken $name
    }
    set ungated [dict create]
    foreach net_name [ungated_tree_nets $clock] {
      dict set ungated $net_name 1
    }
    set near {}
    dict for {leaf iterms} [register_leaves $clock] {
      if {[dict exists $ungated $leaf] && (![dict exists $leaf_rows $leaf] || [lindex [dict get $leaf_rows $leaf] 1] ne "refused") &&
          (![dict exists $taken $leaf] || [llength [dict get $taken $leaf]] < $::env(SPARES_PER_LEAF))} {
        lappend near [list [leaf_distance $inst [$block findNet $leaf]] $leaf]
      }
    }
    set order {}
    foreach item [lrange [lsort -real -index 0 $near] 0 [expr {$::env(SPARES_HOOK_TRIALS) - 1}]] {
      set leaf [lindex $item 1]
      set figures [leaf_figures [$block findNet $leaf]]
      set leaf_fault [leaf_faults $figures $::env(SPARES_GUARD)]
      if {$leaf_fault ne ""} {
        dict set leaf_rows $leaf [list $clock refused "" [format_figures $figures] "" \
          "extracted, before the change, with a guard of $::env(SPARES_GUARD) ps: $leaf_fault"]
        continue
      }
      lappend order [list [expr {abs([dict get $figures arrival] - [dict get $median $clock])}] $leaf $figures]
    }
    set chosen ""
    foreach item [lsort -real -index 0 $order] {
      lassign $item offset leaf figures
      set net [$block findNet $leaf]
      $pin connect $net
      set loaded [loaded_figures $net $figures $inst]
      set leaf_fault [leaf_faults $loaded 0]
      if {$leaf_fault eq ""} {
        set chosen $leaf
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $leaf
        dict lappend taken $leaf $spare
        dict set leaf_rows $leaf [list $clock taken [dict get $taken $leaf] [format_figures $figures] \
          [format_figures $loaded] ""]
        break
      }
      $pin disconnect
      dict set leaf_rows $leaf [list $clock refused "" [format_figures $figures] "" \
        "extracted, with the spare's pin and [format %.2f [dict get $loaded wire_cap]] fF of wire: $leaf_fault"]
    }
    $inst setDoNotTouch 1
    if {$chosen eq ""} {
      error "spares: no other leaf of $clock near $spare meets the rules"
    }
    puts "spares: $spare moved from $name to $chosen"
  }
  set altered [lsort -unique [concat $altered [altered_nets $before_repair]]]

  # Repair hold on the altered nets only
  # Every other signal net is held untouched for the repair and given its own setting back after it.
  set held_nets {}
  set allowed [dict create]
  foreach name $altered {
    dict set allowed $name 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $allowed [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  # The spare flops let the repair buffer their scan links and take their setting back after it.
  set spare_flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      lappend spare_flops $inst
    }
  }
  if {[altered_hold $altered] < $::env(SPARES_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(SPARES_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD) \
      -skip_cell_moves
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $spare_flops {
    $inst setDoNotTouch 1
  }
  # No cell of the first pass changes its master or place
  dict for {name record} $pass_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $record 0] || [$inst getLocation] ne [lrange $record 1 2]} {
      error "spares: the repair removed, resized or moved $name"
    }
  }
  detailed_placement
  check_placement -verbose

  # Every added buffer stands on a net that the change created or altered
  set offending [buffers_off_change $pass_cells $altered $before_repair]
  if {[llength $offending]} {
    error "spares: [llength $offending] added cells stand on no net that the change created or altered:\
 [join $offending {; }]"
  }
  global_route -end_incremental -congestion_report_file $out/reports/spares_repair_congestion.rpt
  set ::env(QFLOOR_ROUTE_ROUNDS) $::env(SPARES_ROUTE_ROUNDS)
  set rerouted [concat $rerouted [route_changes $out/reports/spares_repair_drc.rpt]]
  foreach inst [$block getInsts] {
    if {[dict exists $pass_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $pass_cells [$inst getName]] 3]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
} else {
  puts "spares: every leaf meets the rules and the altered nets keep their hold margin, nothing to change"
}

# Write the database before extraction, which drops the router's patches
write_db $out/5_4_spares.odb
write_def $out/5_4_spares.def
puts "spares: wrote $out/5_4_spares.odb"
if {$changed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/5_4_spares.spef
  read_routed_parasitics $out/5_4_spares.spef
  note_timing extracted
} else {
  file copy -force $out/5_3_spares.spef $out/5_4_spares.spef
}

# The rules once more on the final wires of the stage
set misses {}
set file [open $out/reports/spares_leaves.tsv w]
puts $file "leaf\tclock\tverdict\tspare\tbefore\twith load\textracted\treason"
dict for {name row} $leaf_rows {
  lassign $row clock verdict spare before loaded reason
  set extracted ""
  if {$verdict eq "taken"} {
    set figures [leaf_figures [$block findNet $name]]
    set extracted [format_figures $figures]
    set fault [leaf_faults $figures 0]
    if {$fault ne ""} {
      lappend misses "$name: $fault"
    }
  }
  puts $file [join [list $name $clock $verdict $spare $before $loaded $extracted $reason] "\t"]
}
close $file
set hold_links [altered_hold $altered]
if {$hold_links < 0} {
  lappend misses [format "hold on the altered nets %.1f ps" $hold_links]
}

# Every added buffer stands on a net that the change created or altered
set offending [buffers_off_change $pass_cells $altered $before_repair]
if {[llength $offending]} {
  lappend misses "[llength $offending] added cells on nets that the change did not create or alter"
}

set report [open $out/reports/spares_corners.rpt a]
puts $report ""
puts $report [corner_table "After the spare cell stage, extracted"]
close $report
set paths_report $out/reports/spares_leaf_paths.rpt
leaf_paths $paths_report "After the spare cell stage, extracted" [dict keys $taken]
report_new_paths $paths_report [lmap name [dict keys [dict filter $pass_cells script {name record} {
  expr {![dict exists $start_cells $name]}}]] {$block findInst $name}] "through the spare cells"

set file [open $out/reports/spares_rerouted.txt w]
puts $file [join [lsort -unique $rerouted] "\n"]
close $file
set base_cells $start_cells
spare_change_report $out/reports/spares_changes.rpt "Cells and nets of sra changed by the spare cell stage" \
  [lsort -unique $rerouted]
puts "spares: second pass done in [expr {[clock seconds] - $started}] s"
if {[llength $misses]} {
  error "spares: the extracted layout misses the rules: [join $misses {; }]"
}
puts "spares: every taken leaf meets the rules on the extracted wires"
