# Timing model of one corner

set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Load this corner alone
# With several corners in one session the fast model took the slow corner's minimum period and another corner's supply voltage.
read_db $::env(FLOW_DIR)/final.odb
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $::env(VIEW_SDC)
puts [format "views: %s func without driving cells, setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name sra_$corner -cell_name sra $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
