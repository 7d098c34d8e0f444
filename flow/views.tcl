# Hand-off abstract and constraints

set out $::env(VIEWS_DIR)
file mkdir $out
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1
set with_typical 1
source [file join [file dirname [info script]] scenes.tcl]
read_routed_parasitics $::env(FLOW_DIR)/final.spef

# Write each mode's constraints as plain SDC
# The port budgets resolve to reference pins on the extracted trees of all three corners, as in sign-off.
foreach mode {func shift} {
  write_sdc -mode $mode $out/sra_$mode.sdc
  puts "views: wrote $out/sra_$mode.sdc"
}

# Write the abstract with every occupied layer obstructed
# A LEF macro is a rectangle, so the obstructions cover the whole box here and are cut to the L afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_BOX_LEF)
puts "views: wrote $::env(VIEWS_BOX_LEF)"
