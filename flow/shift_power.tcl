# Scan shift power

fconfigure stdout -buffering line
set out $::env(SHIFT_POWER_DIR)
set_thread_count $::env(POWER_THREADS)
file mkdir $out
set start [clock seconds]

proc elapsed {} {
  global start
  return "[expr {[clock seconds] - $start}] s"
}

# Load the final database with its parasitics at TT
read_db $::env(SHIFT_DB)
foreach lib $::env(LIB_TT) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SHIFT_SPEF)

# Read the shift constraints after the parasitics, because the port budgets follow the built trees
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
puts "shift power: read $::env(SHIFT_DB), the parasitics and $::env(SHIFT_SDC) in [elapsed]"

# Read the activity of the scan shift simulation
read_vcd -scope $::env(SHIFT_VCD_SCOPE) $::env(SHIFT_VCD)
puts "shift power: read $::env(SHIFT_VCD) in [elapsed]"

# Report the clocks
# The clock network takes its activity from the SDC's clocks, and the simulation's periods are checked
# against them before this script runs.
set failures 0
foreach clock {clk lite_clk} {
  set periods($clock) [expr {[get_property [get_clocks $clock] period] / 1000.0}]
  puts [format "shift power: %s at %.3f ns" $clock $periods($clock)]
  if {abs($periods($clock) - $::env(SHIFT_PERIOD_NS)) > 0.001} {
    puts "shift power: FAIL: $clock is not at the shift period of $::env(SHIFT_PERIOD_NS) ns"
    incr failures
  }
}

# Count the pins that the simulation annotated
set pins 0
set annotated 0
set table [open $out/instances.tsv w]
set missing [open $out/unannotated.txt w]
set macro_clocks [open $out/macro_clocks.tcl w]
set macros 0
set origins [dict create]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set is_macro [expr {$cell eq "fakeram_256x64"}]
  incr macros $is_macro
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set activity [get_property $pin activity]
    set origin [lindex $activity 2]
    dict incr origins $origin
    if {$origin in {vcd saif user}} {
      incr annotated
    } elseif {$origin ne "clock"} {
      puts $missing [get_full_name $pin]
    }
    if {$is_macro && [get_property $pin lib_pin_name] eq "clk"} {
      puts $macro_clocks "set \"::so::activity($name.clk)\" {[lrange $activity 0 1]}"
    }
  }
}
close $table
close $missing
close $macro_clocks
set share [expr {100.0 * $annotated / $pins}]
set clock_pins [expr {[dict exists $origins clock] ? [dict get $origins clock] : 0}]
puts [format "shift power: %d of %d pins annotated by the simulation (%.2f%%), %d on the clock network from\
  the SDC, %d with neither in %s" $annotated $pins $share $clock_pins [expr {$pins - $annotated - $clock_pins}] \
  $out/unannotated.txt]
puts "shift power: activity origins $origins"
if {$share < 90.0} {
  puts "shift power: FAIL: under 90% of the pins are annotated"
  incr failures
}

# Total the design and add the specification's power of each macro, as the sign-off does
set design [sta::design_power [sta::cmd_scene]]
set cells_mw [expr {[lindex $design 3] * 1e3}]
set added_mw [expr {$macros * $::env(MACRO_MW)}]
set power_mw [expr {$cells_mw + $added_mw}]
puts [format "shift power: %.3f mW from the cells, %.1f mW added for %d macros, %.3f mW in all" \
  $cells_mw $added_mw $macros $power_mw]

set figures [open $out/figures.json w]
puts $figures [format {{"power_mw": %.6f, "cells_mw": %.6f, "macro_added_mw": %.3f, "annotated_pct": %.3f,\
 "clock_pins": %d, "clk_period_ns": %.4f, "lite_clk_period_ns": %.4f}} $power_mw $cells_mw $added_mw $share \
  $clock_pins $periods(clk) $periods(lite_clk)]
close $figures

if {$failures} {
  puts "shift power: FAIL after [elapsed]"
  exit 1
}
puts "shift power: done in [elapsed]"
