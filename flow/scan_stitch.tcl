# Scan chain stitching

set chain_count $::env(SCAN_CHAINS)
set block [ord::get_db_block]

# Return the clock port that drives a clock pin, through buffers,
# inverters and clock gates
proc clock_port {iterm} {
  global clock_port_of
  set net [$iterm getNet]
  set seen {}
  set port ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
      return $clock_port_of($name)
    }
    lappend seen $name
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "scan stitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  foreach name $seen {
    set clock_port_of($name) $port
  }
  return $port
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of flops as a U
# The chain climbs the strip's west half and comes down its east half, so it
# starts and ends at the bottom, next to the scan ports on the south edge.
proc u_order {flops} {
  set keyed [lmap inst $flops {concat [center $inst] [list $inst]}]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set up [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Sort the scan flops by clock domain
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk      { lappend core_flops $inst }
    lite_clk { lappend lite_flops $inst }
    default  { error "scan stitch: [$inst getName] is clocked from '$port'" }
  }
}
if {[llength $lite_flops] == 0 || [llength $core_flops] < $chain_count - 1} {
  error "scan stitch: [llength $core_flops] clk and [llength $lite_flops] lite_clk flops"
}

# Cut the clk flops into strips of equal count from west to east
# Each strip is one chain, the last chain takes the lite_clk flops.
set ordered [lmap item [lsort -integer -index 0 [lmap inst $core_flops {concat [center $inst] [list $inst]}]] {
  lindex $item 2
}]
set core_chains [expr {$chain_count - 1}]
set chains {}
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [u_order [lrange $ordered $first $last]]
}
lappend chains [u_order $lite_flops]

# End each chain at the flop nearer its scan output
set chain 0
foreach flops $chains {
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found x y
  lassign [center [lindex $flops 0]] x0 y0
  lassign [center [lindex $flops end]] x1 y1
  if {abs($x0 - $x) + abs($y0 - $y) < abs($x1 - $x) + abs($y1 - $y)} {
    lset chains $chain [lreverse $flops]
  }
  incr chain
}

# Drop the tie logic that holds a scan output low in the netlist
proc free_port_net {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      error "scan stitch: scan output held by [$inst getName]"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input
        }
      }
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in[k] through SI and QN to scan_out[k]
set scan_enable [port_net scan_en]
set report [open $out/scan_chains_place.rpt w]
puts $report "# generated by flow/scan_stitch.tcl"
puts $report "# Every stage shifts through QN, which is the inverse of SI, so a chain of"
puts $report "# odd length delivers scan_in inverted at scan_out."
puts $report [format "%-5s %-8s %6s  %-s" chain clock length "first and last flop"]
set order [open $out/scan_chains_place.csv w]
puts $order "chain,position,instance"
set chain 0
foreach flops $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
    puts $order "$chain,$position,[plain_name $inst]"
    incr position
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  free_port_net $bterm
  $bterm connect $previous
  puts $report [format "%-5d %-8s %6d  %s" $chain [expr {$chain == $core_chains ? "lite_clk" : "clk"}] \
    [llength $flops] [plain_name [lindex $flops 0]]]
  puts $report [format "%-5s %-8s %6s  %s" "" "" "" [plain_name [lindex $flops end]]]
  incr chain
}
close $order
close $report

set lengths [lmap flops [lrange $chains 0 end-1] {llength $flops}]
puts "scan stitch: $chain chains, clk chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, lite_clk chain of [llength [lindex $chains end]]"
