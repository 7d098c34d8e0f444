# Flat port timing of one corner

set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Load this corner alone, as for its timing model
read_db $::env(FLOW_DIR)/final.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(VIEW_SDC)

# Turn off reconvergence pessimism removal
# The port budgets count from register clock pins, so the credit differs from path to path. Without it the
# worst path to each end is also the one with the largest arc.
set sta_crpr_enabled 0

set read [open $::env(FLAT_READ) w]
puts $read "corner $corner"

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Find the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "clock [get_name $clock] does not rise at 0"
  }
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Report setup and hold of each input against each capturing clock
# An arc is the delay from the port plus the register's check, less the clock tree's delay to that register.
# Ends bound by set_max_delay have no clock edge to refer to, so they are listed apart.
set counts {setup 0 hold 0 bound 0 through 0}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set kinds {}
  foreach {delay role} {max setup min hold} {
    array unset worst
    foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        dict set kinds bound 1
        continue
      }
      if {[$end is_output_delay]} {
        dict set kinds through 1
        continue
      }
      if {![$end is_check] || [$end check_role] ne $role} {
        error "$name: end at [get_full_name [$end pin]] is a [$end check_role] check"
      }
      set path [$end path]
      set first [lindex [$end points] 0]
      if {[get_full_name [$first pin]] ne $name} {
        error "$name: path to [get_full_name [$end pin]] starts at [get_full_name [$first pin]]"
      }
      set delay_from_port [expr {[$path arrival] - [$first arrival]}]
      if {$role eq "setup"} {
        set value [expr {$delay_from_port + [$end margin] - [$end target_clk_delay]}]
      } else {
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay_from_port}]
      }
      set clock [get_name [$end target_clk]]
      if {![info exists worst($clock)] || $value > $worst($clock)} {
        set worst($clock) $value
      }
    }
    foreach clock [lsort [array names worst]] {
      puts $read "$role $name $clock [ps $worst($clock)]"
      dict incr counts $role
    }
  }
  foreach kind [dict keys $kinds] {
    puts $read "$kind $name"
    dict incr counts $kind
  }
}

# Time the outputs without derates
# The model's clock-to-output arcs carry none, and the top's own set_timing_derate applies to them as to any cell.
unset_timing_derate

# Report the latest and earliest clock-to-output of each output and launching clock
# With the clock's rising edge at 0, a path's arrival at the port is its clock-to-output time.
set outputs 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  array unset latest
  array unset earliest
  foreach {delay times} {max latest min earliest} {
    foreach end [find_timing_paths -from $clock -to [all_outputs] -path_delay $delay -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      set path [$end path]

      # Read the launching clock and edge from the path's tag
      lassign [$path tag] - - - launch edge
      if {$launch ne $clock_name || $edge ne "^"} {
        error "[get_full_name [$end pin]]: launched by '$launch $edge', expected the rising edge of $clock_name"
      }
      set ${times}([get_full_name [$end pin]]) [$path arrival]
    }
  }
  foreach name [lsort [array names latest]] {
    if {![info exists earliest($name)]} {
      error "$name: no earliest path from $clock_name"
    }
    puts $read "output $name $clock_name [ps $latest($name)] [ps $earliest($name)]"
    incr outputs
  }
  if {[array size earliest] != [array size latest]} {
    error "$clock_name: [array size earliest] outputs with an earliest path and [array size latest] with a latest one"
  }
}

puts $read "end"
close $read
puts [format "views: %s flat timing, %d setup, %d hold and %d clock-to-output arcs, %d inputs bound by set_max_delay" \
  $corner [dict get $counts setup] [dict get $counts hold] $outputs [dict get $counts bound]]
