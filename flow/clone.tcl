# Register cloning

set clone_limit $::env(CLONE_MAX_LOADS)
set broadcast_limit $::env(CLONE_BROADCAST_LOADS)
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster $::env(CLONE_INVERTER)]

# Collect the registers that the RTL keeps
# The RTL replicates its broadcast registers behind keep attributes, so those
# copies stay as they are and only other registers are cloned.
set kept_names {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
  set path [string trim [regsub {(//|#).*} $line {}]]
  if {$path eq "" || [string index $path 0] in {+ -}} {
    continue
  }
  set source [open $path]
  set text [read $source]
  close $source
  foreach {match name} [regexp -all -inline \
      {\(\*\s*keep\s*\*\)\s*logic\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)} $text] {
    dict set kept_names $name 1
  }
}
close $list_file

proc is_kept {inst} {
  global kept_names
  set leaf [lindex [split [string map {\\ {}} [$inst getName]] .] end]
  return [expr {[regexp {^([A-Za-z_]\w*)} $leaf -> base] && [dict exists $kept_names $base]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Collect the loads behind a net through buffers and inverters
# Each load is {object kind parity x y}, parity 1 behind an odd number of
# inverters. The repeaters passed on the way are returned too.
proc fanout_of {net} {
  set loads {}
  set repeaters {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend loads [list $bterm port $parity $x $y]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ [is_inverter $inst]}]]
          }
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [center $inst] x y
        }
        lappend loads [list $iterm pin $parity $x $y]
      }
    }
  }
  return [list $loads $repeaters]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads by location into groups of at most limit
# Each cut runs across the longer side of the loads' box, and the two
# halves take their share of the groups.
proc split_loads {loads limit} {
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 3}]
  set ys [lmap load $loads {lindex $load 4}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 3 : 4}] $loads]
  set left_groups [expr {$groups / 2}]
  set cut [expr {[llength $loads] * $left_groups / $groups}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_loads [lrange $sorted $cut end] $limit]]
}

proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 3]}]
    set y [expr {$y + [lindex $load 4]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc attach {load net} {
  set object [lindex $load 0]
  $object disconnect
  $object connect $net
}

# Find the registers over the limit
# Registers with more loads than the broadcast limit are stalls, valids and
# bank selects. A buffer tree serves those better than dozens of copies, so
# they are left to repair_design.
set candidates {}
set broadcasts 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [is_kept $inst]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [fanout_of $net] loads repeaters
  if {[llength $loads] > $clone_limit && [llength $loads] <= $broadcast_limit} {
    lappend candidates [list $inst $net $loads $repeaters]
  } elseif {[llength $loads] > $broadcast_limit} {
    incr broadcasts
  }
}

# Clone each register and give every copy the loads of one group
set map [open $out/clone_map.csv w]
puts $map "original,clone,loads"
set clone_count 0
foreach candidate $candidates {
  lassign $candidate inst net loads repeaters
  set name [$inst getName]
  set groups [split_loads $loads $clone_limit]

  # Keep the group nearest the register on the register itself
  lassign [center $inst] x0 y0
  set nearest 0
  set best ""
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set groups [concat [list [lindex $groups $nearest]] [lreplace $groups $nearest $nearest]]

  # Free the old fanout tree
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach repeater $repeaters {
    set nets {}
    foreach iterm [$repeater getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $repeater
    foreach old $nets {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }

  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$index == 0} {
      set driver $inst
      set group_net $net
    } else {
      set driver [odb::dbInst_create $block [$inst getMaster] "${name}_clone$index"]
      foreach pin {CLK D} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set group_net [odb::dbNet_create $block "${name}_clone${index}_q"]
      [$driver findITerm QN] connect $group_net
      $driver setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $driver setPlacementStatus PLACED
      puts $map "[string map {\\ {}} $name],[string map {\\ {}} [$driver getName]],[llength $group]"
      incr clone_count
    }

    # Feed loads behind an odd number of inverters from one new inverter
    set inverted [lsearch -all -inline -index 2 $group 1]
    if {[llength $inverted] > 0} {
      set inverter [odb::dbInst_create $block $inverter_master "${name}_clone${index}_inv"]
      [$inverter findITerm A] connect $group_net
      set inverted_net [odb::dbNet_create $block "${name}_clone${index}_qn"]
      [$inverter findITerm Y] connect $inverted_net
      lassign [centroid $inverted] ix iy
      $inverter setLocation $ix $iy
      $inverter setPlacementStatus PLACED
      foreach load $inverted {
        attach $load $inverted_net
      }
    }
    foreach load [lsearch -all -inline -index 2 $group 0] {
      attach $load $group_net
    }
    incr index
  }
}
close $map
puts "clone: [llength $candidates] registers of $clone_limit to $broadcast_limit loads, $clone_count clones added,\
  $broadcasts broadcast registers left to buffering"
