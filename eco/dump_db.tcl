# Netlist dump of a database

# Read the database unless a session already holds it
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(PATCH_DB)
}
set block [ord::get_db_block]
set out [open $::env(PATCH_DUMP) w]

# Write the pins of every master
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "M\t[$master getName]\t[$master isSequential]\t[$master getType]"
    foreach mterm [$master getMTerms] {
      puts $out "T\t[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
    }
  }
}

# Write the ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  puts $out "B\t[$bterm getName]\t[$bterm getIoType]\t$net_name\t[$bterm getSigType]"
}

# Write the nets and their types
foreach net [$block getNets] {
  puts $out "N\t[$net getName]\t[$net getSigType]"
}

# Write the instances and their connected pins
foreach inst [$block getInsts] {
  puts $out "I\t[$inst getName]\t[[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $out "P\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
close $out
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets in $::env(PATCH_DUMP)"
