# Timing scenes

# Read the corners' libraries
# Cells link to the first library read, the slow one, and each scene takes its delays from its own.
set scene_corners {slow fast}
if {[info exists with_typical] && $with_typical} {
  lappend scene_corners typical
}
array set corner_libs [list slow $::env(LIB_SS) fast $::env(LIB_FF) typical $::env(LIB_TT)]
foreach corner $scene_corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

# Read both modes' constraints
# Repair and reports then cover shift as well as func, so the scan paths get hold repair.
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}
read_modes

# Define one scene for each mode and corner
set scenes {}
foreach mode {func shift} {
  foreach corner $scene_corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    lappend scenes ${mode}_$corner
  }
}
set_mode func

# Read the parasitics of a routed layout for every scene
# The port budgets count from the mean clock arrival, so the constraints are
# read again on the new wires.
proc read_routed_parasitics {spef} {
  global scenes
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
  read_modes
}

# Note setup and hold at the end of a step
set timings {}
proc note_timing {name} {
  global timings stage
  set row [list $name [worst_slack -scene func_slow -max] [total_negative_slack -scene func_slow -max] \
    [worst_slack -scene func_fast -max]]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lappend row [worst_slack -scene $scene -min]
  }
  lappend row [total_negative_slack -min]
  lappend timings $row
  puts [format "$stage: %-16s setup SS %.1f TNS %.1f FF %.1f, hold func SS %.1f FF %.1f,\
 shift SS %.1f FF %.1f, hold TNS %.1f ps" {*}$row]
}

proc write_timings {file} {
  global timings
  puts $file [format "%-16s %9s %11s %9s %9s %9s %9s %9s %11s" step "SS setup" "SS TNS" "FF setup" \
    "func SS" "func FF" "shift SS" "shift FF" "hold TNS"]
  puts $file [format "%-16s %9s %11s %9s %9s %9s %9s %9s %11s" "" "func" "func" "func" \
    "hold" "hold" "hold" "hold" "all"]
  foreach row $timings {
    puts $file [format "%-16s %9.1f %11.1f %9.1f %9.1f %9.1f %9.1f %9.1f %11.1f" {*}$row]
  }
}
