# Netlist and instance places of a database

read_db $::env(PATCH_DB)
source [file join [file dirname [info script]] dump_db.tcl]

# Write the centre of every instance in um
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out [open $::env(PATCH_PLACES) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s\t%.3f\t%.3f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}
close $out
puts "dump: places of [llength [$block getInsts]] instances in $::env(PATCH_PLACES)"
