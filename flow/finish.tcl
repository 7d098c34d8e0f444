# Fill and final views

set out $::env(FLOW_DIR)
file mkdir $out/reports
set_thread_count $::env(FLOW_THREADS)

read_db $out/5_eco.odb
set stage final
set ::clock_tree_built 1
set with_typical 1
source [file join [file dirname [info script]] scenes.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Fill every gap in the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "final: [llength [$block getInsts]] instances with fill"

# Write the views before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v
puts "final: wrote $out/final.def and $out/final.v"

# Time the extracted layout at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_routed_parasitics $out/final.spef

set report [open $out/reports/final_timing.rpt w]
puts $report "Timing of sra on the routed and extracted layout, propagated clocks"
puts $report ""
puts $report [format "%-16s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene $scenes {
  set row [list $scene [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
    [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  puts $report [format "%-16s %10.1f %12.1f %10.1f %12.1f" {*}$row]
  puts [format "final: %-16s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" {*}$row]
}
puts $report ""

# Report clock arrival and slew at the registers
# Arrival spread and the first slew are the slow corner's, the second slew the typical one's.
set macro_rows {}
puts $report [format "%-10s %10s %10s %10s %10s %10s %10s %10s" clock "SS mean" "FF mean" "TT mean" \
  "SS early" "SS late" "SS slew" "TT slew"]
foreach clock {clk lite_clk} {
  set early 1e9
  set late -1e9
  set slow_slew 0
  set typical_slew 0
  set macro_early 1e9
  set macro_late -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      set arrival [get_property $pin arrival_max_rise]
      set macro_early [expr {min($macro_early, $arrival)}]
      set macro_late [expr {max($macro_late, $arrival)}]
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    set slow_slew [expr {max($slow_slew, [get_property $pin slew_max])}]
    with_output_to_variable text [list report_slews -scenes func_typical -digits 2 $pin]
    foreach {all value} [regexp -all -inline {:([0-9.]+)} $text] {
      set typical_slew [expr {max($typical_slew, $value)}]
    }
  }
  set row [list $clock [mean_clock_arrival $clock func_slow] [mean_clock_arrival $clock func_fast] \
    [mean_clock_arrival $clock func_typical] $early $late $slow_slew $typical_slew]
  puts $report [format "%-10s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" {*}$row]
  puts [format "final: %-8s mean insertion SS %.1f FF %.1f TT %.1f ps, SS arrivals %.1f to %.1f ps,\
 clock slew up to %.1f ps at SS and %.1f ps at TT" {*}$row]
  if {$macro_late > 0} {
    lappend macro_rows [format "%-10s macro clock pins arrive at SS from %.1f to %.1f ps" $clock $macro_early $macro_late]
    puts "final: [lindex $macro_rows end]"
  }
}
foreach line $macro_rows {
  puts $report $line
}
puts $report ""
close $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end >> $out/reports/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out/reports/final_timing.rpt
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1 >> $out/reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/final_timing.rpt
puts "final: reports in $out/reports"
