# Slack of the paths between clk and lite_clk

set corner $::env(CROSSING_CORNER)
set mode $::env(CROSSING_MODE)
set_thread_count $::env(FLOW_THREADS)

# Load this corner and mode alone
read_db $::env(FLOW_DIR)/final.odb
foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
read_spef $::env(CROSSING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
puts "crossing: $mode at $corner, parasitics from $::env(CROSSING_SPEF)"

# Report the whole design's worst slack, to compare with the sign-off's
puts [format "crossing: %s %s whole design setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [worst_slack -max] [worst_slack -min]]

# Report the worst path of each direction and check
set out [open $::env(CROSSING_OUT) w]
foreach {launch capture} {clk lite_clk lite_clk clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [all_registers -clock $launch] -to [all_registers -clock $capture] \
      -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "crossing: no $check path from $launch to $capture in $mode at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $out [join [list $mode $corner $launch $capture $check [format "%.1f" $slack] $from $to] "\t"]
    puts [format "crossing: %s %s %s to %s %s slack %.1f ps, %s to %s" $mode $corner $launch $capture $check \
      $slack $from $to]
    report_checks -from [all_registers -clock $launch] -to [all_registers -clock $capture] -path_delay $delay \
      -format full_clock_expanded -digits 1
  }
}
close $out
