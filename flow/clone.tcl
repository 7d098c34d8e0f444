# Register cloning

set group_limit $::env(CLONE_GROUP_LOADS)
if {$group_limit > $::env(CLONE_MAX_LOADS)} {
  error "clone: groups of $group_limit loads exceed the limit of $::env(CLONE_MAX_LOADS)"
}
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster $::env(CLONE_INVERTER)]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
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

# Return base, or base_2, base_3 and so on where that name is taken
proc fresh_name {base} {
  set block [ord::get_db_block]
  set name $base
  set count 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    incr count
    set name "${base}_$count"
  }
  return $name
}

# Find the registers with more loads than a group takes
proc find_candidates {group_limit} {
  global untouched
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [fanout_of $net] loads repeaters
    if {[llength $loads] <= $group_limit} {
      continue
    }
    if {[$inst isDoNotTouch]} {
      dict set untouched [$inst getName] 1
      continue
    }
    set data [$inst findITerm D]
    if {[lsearch -exact [lmap load $loads {lindex $load 0}] $data] >= 0} {
      error "clone: [$inst getName] feeds its own D input through repeaters"
    }
    lappend candidates [list $inst $net $loads $repeaters]
  }
  return $candidates
}

# Split one register's loads into groups and give each group a copy
# The group nearest the register stays on the register itself. Each copy has
# the original's master, clock and D net, and is placed at its group's
# centroid. SE and SI are left to the scan stitching.
proc clone_register {inst net loads repeaters group_limit map} {
  global inverter_master
  set block [ord::get_db_block]
  set name [$inst getName]
  set groups [split_loads $loads $group_limit]

  # Put the group nearest the register first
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

  set added 0
  set number 1
  set first 1
  foreach group $groups {
    lassign [centroid $group] x y
    if {$first} {
      set driver $inst
      set group_net $net
      set first 0
    } else {
      while {[$block findInst "${name}_clone$number"] ne "NULL"} {
        incr number
      }
      set driver [odb::dbInst_create $block [$inst getMaster] "${name}_clone$number"]
      foreach pin {CLK D} {
        [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set group_net [odb::dbNet_create $block [fresh_name "${name}_clone${number}_q"]]
      [$driver findITerm QN] connect $group_net
      $driver setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $driver setPlacementStatus PLACED
      puts $map "[string map {\\ {}} $name],[string map {\\ {}} [$driver getName]],[llength $group]"
      incr added
    }

    # Feed loads behind an odd number of inverters from one new inverter
    set inverted [lsearch -all -inline -index 2 $group 1]
    if {[llength $inverted] > 0} {
      set inverter [odb::dbInst_create $block $inverter_master [fresh_name "[$driver getName]_inv"]]
      [$inverter findITerm A] connect $group_net
      set inverted_net [odb::dbNet_create $block [fresh_name "[$driver getName]_qn"]]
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
  }
  return $added
}

# Clone until no register has more loads than a group takes
# Copies share their original's D net, so the register that drives it gains
# loads and may need copies of its own in the next pass.
set map [open $out/clone_map.csv w]
puts $map "original,clone,loads"
set untouched {}
set clone_count 0
set register_count 0
set pass 0
while {[llength [set candidates [find_candidates $group_limit]]] > 0} {
  if {[incr pass] > 8} {
    error "clone: [llength $candidates] registers still over $group_limit loads after 8 passes"
  }
  set largest 0
  set added 0
  foreach candidate $candidates {
    lassign $candidate inst net loads repeaters
    set largest [expr {max($largest, [llength $loads])}]
    incr added [clone_register $inst $net $loads $repeaters $group_limit $map]
  }
  puts "clone: pass $pass, [llength $candidates] registers over $group_limit loads (at most $largest),\
    $added clones added"
  incr clone_count $added
  incr register_count [llength $candidates]
}
close $map
puts "clone: $register_count registers split into groups of at most $group_limit loads, $clone_count clones,\
  [dict size $untouched] left as do-not-touch"
