# Ports and arcs of a timing view

set view $::env(VIEW_LIB)
set read [open $::env(VIEW_READ) w]

read_liberty $view
set cells [get_lib_cells */sra]
if {[llength $cells] != 1} {
  error "$view holds [llength $cells] cells named sra"
}
set cell [lindex $cells 0]
puts $read "library [get_name [$cell liberty_library]]"

# List the ports, one bit a line
set names {}
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_name $port]
  set bits {}
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [get_name [$members next]]
      if {![regexp {\[(\d+)\]$} $member -> bit]} {
        error "bus member $member has no index"
      }
      lappend bits $bit
      puts $read "port $direction $member"
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  } else {
    set range ""
    puts $read "port $direction $name"
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish

# Link a top that holds one instance of the cell
set top [file rootname $::env(VIEW_READ)]_top.v
set file [open $top w]
puts $file "module views_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  sra block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design views_top

# Read the arcs at the board load of the constraints, with ideal input edges
set_load 5 [all_outputs]
report_checks -unconstrained > /dev/null

# Report each pin's clock arcs in ps
proc arc_times {edge} {
  set times {}
  foreach arc [$edge timing_arcs] {
    foreach delay [$edge arc_delays $arc] {
      lappend times [expr {$delay * 1e12}]
    }
  }
  return $times
}

foreach pin [get_pins block/*] {
  set vertex [lindex [$pin vertices] 0]
  set name [get_name [$pin port]]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    set clock [get_name [[$edge from_pin] port]]
    if {$role eq "Reg Clk to Q"} {
      set times [arc_times $edge]
      puts $read [format "output %s %s %.2f %.2f" $name $clock [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
    } elseif {$role in {setup hold}} {
      puts $read [format "%s %s %s %.2f" $role $name $clock [tcl::mathfunc::max {*}[arc_times $edge]]]
    }
  }
  $edges finish
}

puts $read "end"
close $read
puts "view arcs: read $view"
