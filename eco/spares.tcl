# Spare cells on release 1.2's ECO database before fill, first pass
# Places the clusters on free sites with every base cell locked, ties their inputs low, hangs the spare
# flops on leaves of their clock's ungated tree, stitches them into the scan chains and routes the changed
# nets. The second pass (eco/spares_repair.tcl) checks the leaves on the extracted wires.

set out $::env(SPARES_FLOW)
set start_dir $::env(SPARES_START)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $start_dir/5_eco.odb
set stage spares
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

set block [ord::get_db_block]
set started [clock seconds]
source eco/qfloor_lib.tcl
source eco/spares_lib.tcl

# Record the base cells and their connections
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getPlacementStatus]]
}
puts "spares: [dict size $base_cells] cells in the start database"
set file [open $out/start_cells.txt w]
dict for {name record} $base_cells {
  puts $file [list $name {*}$record]
}
close $file
set start_connections [net_connections]

# Time the start on its extracted wires
read_routed_parasitics $start_dir/5_eco.spef
note_timing start
set report [open $out/reports/spares_corners.rpt w]
puts $report "Timing, clock slew and skew of sra around the spare cell stage, propagated clocks"
puts $report "Setup and hold are the worst slack of each scene; clock slew is the worst over every input pin of"
puts $report "the tree (buffers, gates, registers and macros), rise and fall."
puts $report ""
puts $report [corner_table "Start database (release 1.2), extracted"]
close $report

global_route -start_incremental

# Sites of the clusters
lassign [majority_flavour] flavour flavour_count
puts "spares: cells by threshold flavour $flavour_count, spare cells take $flavour"
lassign [grid_sites $::env(SPARES_PITCH) $::env(SPARES_CLEARANCE) $::env(SPARES_MIN_SHARE)] sites dropped step_x \
  step_y columns rows shares
puts [format "spares: grid of %d by %d tiles of %.2f by %.2f um, %d with a cluster, %d with less than %s open" \
  $columns $rows $step_x $step_y [llength $sites] $dropped $::env(SPARES_MIN_SHARE)]
puts "spares: open share of each tile: $shares"
foreach entry $::env(SPARES_GROUPS) {
  lassign [split $entry =] name pattern
  lappend sites [group_site $name $pattern]
}

# Create the clusters
# The cluster at the registers of the AXI4-Lite block takes lite_clk flops as well.
set spare_cells {}
set cluster_of [dict create]
set site_of [dict create]
foreach site $sites {
  lassign $site name x y kind
  set mix $::env(SPARES_MIX)
  if {$name eq $::env(SPARES_LITE_CLUSTER)} {
    set mix [concat $mix $::env(SPARES_LITE_MIX)]
  }
  foreach inst [make_cluster $name $x $y $mix $flavour] {
    lappend spare_cells $inst
    dict set cluster_of [$inst getName] $name
  }
  dict set site_of $name [list $x $y $kind]
}
puts "spares: [llength $spare_cells] spare cells in [llength $sites] clusters"

# Place them on free sites with every base cell locked
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
set spread 0.0
foreach inst $spare_cells {
  lassign [dict get $site_of [dict get $cluster_of [$inst getName]]] x y
  lassign [$inst getLocation] cx cy
  set spread [expr {max($spread, [dbu_to_um [expr {abs($cx - $x) + abs($cy - $y)}]])}]
}
puts [format "spares: legalized with the base locked, at most %.1f um from their cluster's point" $spread]

# Figures of every register leaf of the ungated trees, before any change
set base_leaf [dict create]
set median [dict create]
foreach clock {clk lite_clk} {
  set ungated [dict create]
  foreach name [ungated_tree_nets $clock] {
    dict set ungated $name 1
  }
  set count 0
  dict for {name iterms} [register_leaves $clock] {
    if {[dict exists $ungated $name]} {
      dict set base_leaf $name [dict merge [leaf_figures [$block findNet $name]] [dict create clock $clock]]
      incr count
    }
  }
  set arrivals [lsort -real [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]]
  dict set median $clock [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "spares: %s register median at SS %.1f ps, %d ungated leaves" $clock [dict get $median $clock] $count]
}

# Hang each spare flop on a leaf near it
# The nearest leaves of its clock that fewer than SPARES_PER_LEAF spares have taken are tried in the order of their SS arrival's
# distance from the register median. A leaf is refused when its figures before the change miss a rule by
# less than the guard, or when its figures with the spare's pin and wire miss a rule.
set taken [dict create]
set refused [dict create]
set beside [dict create]
set left_out [dict create]
set leaf_of [dict create]
foreach inst $spare_cells {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [expr {[regexp {_lsdf_} [$inst getName]] ? "lite_clk" : "clk"}]
  lassign [$inst getLocation] x y
  set near {}
  dict for {name figures} $base_leaf {
    if {[dict get $figures clock] ne $clock || ([dict exists $taken $name] &&
        [llength [dict get $taken $name]] >= $::env(SPARES_PER_LEAF))} {
      continue
    }
    lappend near [list [leaf_distance $inst [$block findNet $name]] $name]
  }
  set near [lrange [lsort -real -index 0 $near] 0 [expr {$::env(SPARES_HOOK_TRIALS) - 1}]]
  set order {}
  foreach entry $near {
    set name [lindex $entry 1]
    set figures [dict get $base_leaf $name]
    set fault [leaf_faults $figures $::env(SPARES_GUARD)]
    if {$fault ne ""} {
      dict set refused $name "before the change, with a guard of $::env(SPARES_GUARD) ps: $fault"
      continue
    }
    lappend order [list [expr {abs([dict get $figures arrival] - [dict get $median $clock])}] $name]
  }
  set pin [$inst findITerm CLK]
  set chosen ""
  foreach entry [lsort -real -index 0 $order] {
    set name [lindex $entry 1]
    set net [$block findNet $name]
    $pin connect $net
    set loaded [loaded_figures $net [dict get $base_leaf $name] $inst]
    set fault [leaf_faults $loaded 0]
    if {$fault eq ""} {
      set chosen $name
      dict lappend taken $name [list [$inst getName] $loaded]
      dict set leaf_of [$inst getName] $name
      break
    }
    $pin disconnect
    dict set refused $name "with the spare's pin and [format %.2f [dict get $loaded wire_cap]] fF of wire: $fault"
  }
  # Where no leaf takes the flop at its cluster's place, the flop stands beside the nearest register of a
  # leaf instead, so that its wire is short, and the leaves are tried again.
  if {$chosen eq ""} {
    set home [$inst getLocation]
    foreach other $spare_cells {
      if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
      }
    }
    foreach entry [lsort -real -index 0 $order] {
      set name [lindex $entry 1]
      set net [$block findNet $name]
      set best ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [[$iterm getInst] getLocation] rx ry
        set length [expr {abs($rx - [lindex $home 0]) + abs($ry - [lindex $home 1])}]
        if {$best eq "" || $length < $best_length} {
          set best [list $rx $ry]
          set best_length $length
        }
      }
      if {[dbu_to_um $best_length] > $::env(SPARES_BESIDE_LIMIT)} {
        continue
      }
      $inst setLocation {*}$best
      $inst setPlacementStatus PLACED
      detailed_placement
      $pin connect $net
      set loaded [loaded_figures $net [dict get $base_leaf $name] $inst]
      set fault [leaf_faults $loaded 0]
      if {$fault eq ""} {
        set chosen $name
        dict lappend taken $name [list [$inst getName] $loaded]
        dict set leaf_of [$inst getName] $name
        lassign [$inst getLocation] nx ny
        set moved [dbu_to_um [expr {abs($nx - [lindex $home 0]) + abs($ny - [lindex $home 1])}]]
        dict set beside [$inst getName] $moved
        puts [format "spares: %s stands beside the registers of %s, %.1f um from its place in the cluster" \
          [$inst getName] $name $moved]
        break
      }
      $pin disconnect
      dict set refused $name "beside its registers, with the spare's pin and\
 [format %.2f [dict get $loaded wire_cap]] fF of wire: $fault"
    }
    if {$chosen eq ""} {
      $inst setLocation {*}$home
      detailed_placement
    }
    foreach other $spare_cells {
      if {$other ne $inst && [$other getPlacementStatus] eq "LOCKED"} {
        $other setPlacementStatus PLACED
      }
    }
  }
  # A flop that no leaf near it takes is left out of its cluster, and the record says why
  if {$chosen eq ""} {
    set reasons {}
    foreach entry $near {
      set name [lindex $entry 1]
      lappend reasons [format "%s at %.1f um: %s" $name [dbu_to_um [lindex $entry 0]] \
        [expr {[dict exists $refused $name] ? [dict get $refused $name] : "taken by $::env(SPARES_PER_LEAF) spares"}]]
    }
    dict set left_out [$inst getName] $reasons
    puts "spares: [$inst getName] left out, no leaf of $clock near it meets the rules"
    continue
  }
  puts [format "spares: %s on %s, %.1f ps from the %s median, %s" [$inst getName] $chosen \
    [expr {[dict get $loaded arrival] - [dict get $median $clock]}] $clock [format_figures $loaded]]
}
puts "spares: [dict size $taken] leaves taken, [dict size $refused] refused, [dict size $left_out] spare flops left out"
set file [open $out/spares_left_out.txt w]
dict for {name reasons} $left_out {
  puts $file "$name: no leaf of its clock among the $::env(SPARES_HOOK_TRIALS) nearest meets the rules"
  foreach reason $reasons {
    puts $file "  $reason"
  }
  set inst [$block findInst $name]
  set spare_cells [lsearch -all -inline -not -exact $spare_cells $inst]
  set tie [[$inst findITerm D] getNet]
  $tie setDoNotTouch 0
  odb::dbInst_destroy $inst
  $tie setDoNotTouch 1
}
close $file

# Worst paths at the taken leaves, without and with the spare pins
set paths_report $out/reports/spares_leaf_paths.rpt
set file [open $paths_report w]
puts $file "Worst paths launched from and captured at the registers of the leaves that the spare flops take"
close $file
set spare_pins [dict create]
dict for {name record} $leaf_of {
  set iterm [[$block findInst $name] findITerm CLK]
  dict set spare_pins $name [list $iterm [$iterm getNet]]
  $iterm disconnect
}
leaf_paths $paths_report "Start database, extracted" [dict keys $taken]
dict for {name record} $spare_pins {
  [lindex $record 0] connect [lindex $record 1]
}

# Stitch the spare flops into the nearest chain of their clock
set chains [read_chains $start_dir/scan_chains.csv]
set spare_flops [lmap inst $spare_cells {expr {[regexp {^SDF} [[$inst getMaster] getName]] ? $inst : [continue]}}]
lassign [stitch_spares $spare_flops] stitched same_leaf
write_chains $out/scan_chains.csv
puts "spares: $stitched spare flops stitched into the scan chains, $same_leaf beside a flop of their own leaf"

# Keep the spare cells out of every repair and optimization from here on
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# Record what the change altered
set altered [altered_nets $start_connections]
set file [open $out/spares_altered.txt w]
puts $file [join [lsort $altered] "\n"]
close $file
puts "spares: [llength $altered] nets created or altered"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/reports/spares_congestion.rpt
set ::env(QFLOOR_ROUTE_ROUNDS) $::env(SPARES_ROUTE_ROUNDS)
set rerouted [route_changes $out/reports/spares_drc.rpt]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 3]
  }
}

# Write the database before extraction, which drops the router's patches
write_db $out/5_3_spares.odb
write_def $out/5_3_spares.def
puts "spares: wrote $out/5_3_spares.odb"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/5_3_spares.spef

# Leaves, clusters and rerouted nets for the second pass and the record
set file [open $out/spares_leaves.tsv w]
puts $file "leaf\tclock\tverdict\tspare\tbefore\twith load\treason"
dict for {name records} $taken {
  set spares [lmap record $records {lindex $record 0}]
  set loaded [lindex $records end 1]
  set base [dict get $base_leaf $name]
  puts $file [join [list $name [dict get $base clock] taken [join $spares " "] [format_figures $base] \
    [format_figures $loaded] ""] "\t"]
}
dict for {name reason} $refused {
  if {[dict exists $taken $name]} {
    continue
  }
  set base [dict get $base_leaf $name]
  puts $file [join [list $name [dict get $base clock] refused "" [format_figures $base] "" $reason] "\t"]
}
close $file
set file [open $out/spares_clusters.tsv w]
puts $file "cluster\tx\ty\tkind"
dict for {name record} $site_of {
  lassign $record x y kind
  puts $file [join [list $name [format %.3f [dbu_to_um $x]] [format %.3f [dbu_to_um $y]] $kind] "\t"]
}
close $file
set file [open $out/spares_beside.tsv w]
puts $file "spare\tdistance from its cluster's place (um)"
dict for {name moved} $beside {
  puts $file "$name\t[format %.1f $moved]"
}
close $file
set file [open $out/spares_rerouted.txt w]
puts $file [join $rerouted "\n"]
close $file
puts "spares: first pass done in [expr {[clock seconds] - $started}] s"
