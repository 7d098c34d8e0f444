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

proc late_links {chains} {
  set count 0
  foreach flops $chains {
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {[leaf_of $previous] ne [leaf_of $next] && [leaf_arrival [list $next]] > [leaf_arrival [list $previous]] + 5} {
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

# Return a leaf's mean clock arrival, from up to four of its flops
proc leaf_arrival {members} {
  set times {}
  foreach inst [lrange $members 0 3] {
    lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Cost of a link from one leaf to the next: its length, and the time by which the next leaf is clocked
# later, weighed as wire
proc link_cost {from to} {
  lassign $from x0 y0 members0 arrival0
  lassign $to x1 y1 members1 arrival1
  set late [expr {max(0.0, $arrival1 - $arrival0)}]
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron]) \
    + $::env(SCAN_ORDER_LATE_WEIGHT) * $late}]
}

# Swap neighbouring leaves where the chain then runs from later leaves to earlier ones
# A link into a leaf that is clocked later than the leaf that launches it needs hold delay for the
# difference, while a link into an earlier leaf gains it. Each swap must lower the summed cost of the
# links that it changes, so the chain stays about as short.
proc swap_late_leaves {groups} {
  set groups [lmap group $groups {concat $group [list [leaf_arrival [lindex $group 2]]]}]
  set count [llength $groups]
  for {set pass 0} {$pass < 8} {incr pass} {
    set swapped 0
    for {set index 0} {$index < $count - 1} {incr index} {
      set first [lindex $groups $index]
      set second [lindex $groups [expr {$index + 1}]]
      set before [link_cost $first $second]
      set after [link_cost $second $first]
      if {$index > 0} {
        set previous [lindex $groups [expr {$index - 1}]]
        set before [expr {$before + [link_cost $previous $first]}]
        set after [expr {$after + [link_cost $previous $second]}]
      }
      if {$index < $count - 2} {
        set next [lindex $groups [expr {$index + 2}]]
        set before [expr {$before + [link_cost $second $next]}]
        set after [expr {$after + [link_cost $first $next]}]
      }
      if {$after < $before - 0.5} {
        lset groups $index $second
        lset groups [expr {$index + 1}] $first
        incr swapped
      }
    }
    if {$swapped == 0} {
      break
    }
  }
  return [lmap group $groups {lrange $group 0 2}]
}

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
  foreach group [swap_late_leaves [concat $up $down]] {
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
  [leaf_crossings $ordered] after, [late_links $ordered] of them into a leaf clocked more than 5 ps later"
