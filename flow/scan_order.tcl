# Scan chain order along the clock tree

set block [ord::get_db_block]

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_crossings {chains} {
  set count 0
  foreach flops $chains {
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {[leaf_of $previous] ne [leaf_of $next]} {
        incr count
      }
    }
  }
  return $count
}

# Read the chains as placement stitched them
set chains {}
set file [open $out/scan_chains_place.csv]
foreach line [lrange [split [read $file] "\n"] 1 end] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line ,] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: no instance $name"
  }
  while {[llength $chains] <= $chain} {
    lappend chains {}
  }
  lset chains $chain [linsert [lindex $chains $chain] $position $inst]
}
close $file
if {[llength $chains] != $::env(SCAN_CHAINS)} {
  error "scan order: [llength $chains] chains in $out/scan_chains_place.csv"
}
set crossings_before [leaf_crossings $chains]

# Order each chain leaf by leaf
# Neighbours on one leaf see no skew between them, so a shift path needs no
# hold buffer there. The leaves follow a U through the chain's strip, and each
# leaf's flops are joined nearest first from where the previous leaf ended.
proc order_chain {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set xs [lmap inst $members {lindex [flop_center $inst] 0}]
    set ys [lmap inst $members {lindex [flop_center $inst] 1}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set up [lsort -real -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $keyed $half end]]

  set order {}
  lassign [flop_center [lindex $flops 0]] x y
  foreach group [concat $up $down] {
    set left [lindex $group 2]
    while {[llength $left]} {
      set best 0
      set best_distance 1e30
      set index 0
      foreach inst $left {
        lassign [flop_center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      lassign [flop_center $inst] x y
    }
  }
  return $order
}

# Remove a net that nothing reads any more, with a repeater that drove it
proc drop_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver $iterm
  }
  if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    drop_unread $input
  } else {
    odb::dbNet_destroy $net
  }
}

# Stitch each chain again in its new order
# The chain keeps its scan_in net and the load that leads to its scan_out port.
set ordered {}
set chain 0
foreach flops $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set head [[$first findITerm SI] getNet]
  # Take the scan output at its port buffer
  # Setup repair may have led the old last flop's output to the port through
  # shared inverters, so the buffer is moved and the old path left to the cleanup.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tail $bterm
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
    set tail [[$driver getInst] findITerm A]
  }
  set tail_net [$tail getNet]

  set flops [order_chain $flops]
  set old_nets {}
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lappend old_nets [$pin getNet]
    $pin disconnect
  }
  $tail disconnect
  lappend old_nets $tail_net

  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }
  $tail connect $previous
  foreach net [lsort -unique $old_nets] {
    if {$net ne $head} {
      drop_unread $net
    }
  }
  lappend ordered $flops
  incr chain
}

# Write the chains in their final order
set report [open $out/scan_chains.csv w]
puts $report "chain,position,instance"
set chain 0
foreach flops $ordered {
  set position 0
  foreach inst $flops {
    puts $report "$chain,$position,[string map {\\ {}} [$inst getName]]"
    incr position
  }
  incr chain
}
close $report
puts "scan order: [llength $ordered] chains reordered, links between leaves $crossings_before before and\
  [leaf_crossings $ordered] after"
