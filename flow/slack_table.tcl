# Stage slack of one corner

set corner $::env(SLACK_CORNER)
set check $::env(SLACK_CHECK)
array set path_delay {setup max hold min}
if {![info exists path_delay($check)]} {
  error "slack: check $check is neither setup nor hold"
}
set_thread_count $::env(FLOW_THREADS)

# Load this corner alone
read_db $::env(FLOW_DIR)/final.odb
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_spef $::env(FLOW_DIR)/final.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Read the stage definitions
set group_patterns [dict create]
set stages {}

proc group {name patterns} {
  global group_patterns
  if {[dict exists $group_patterns $name]} {
    error "slack: group $name is defined twice"
  }
  dict set group_patterns $name $patterns
}

proc stage {chain name cycles groups} {
  global stages
  if {![string is integer -strict $cycles] || $cycles < 1} {
    error "slack: stage \"$name\" has $cycles cycles"
  }
  if {[llength $groups] != $cycles + 1} {
    error "slack: stage \"$name\" of $cycles cycles lists [llength $groups] groups, not [expr {$cycles + 1}]"
  }
  lappend stages [list $chain $name $cycles $groups]
}

source $::env(SLACK_STAGES)
puts "slack: [llength $stages] stages and [dict size $group_patterns] groups in $::env(SLACK_STAGES)"

# Read the clone map
set clone_source [dict create]
set map [open $::env(FLOW_DIR)/clone_map.csv]
set header [gets $map]
if {$header ne "original,clone,loads"} {
  error "slack: the clone map begins with \"$header\""
}
while {[gets $map line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 3 || ![string is integer -strict [lindex $fields 2]]} {
    error "slack: clone map line not understood: $line"
  }
  dict set clone_source [lindex $fields 1] [lindex $fields 0]
}
close $map

# Name every register, macro and clock gate after its original, without the cell suffix
set members [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]]
set by_name [dict create]
set placed [dict create]
foreach cell $members {
  set name [get_full_name $cell]
  dict set placed $name 1
  if {[dict exists $clone_source $name]} {
    set name [dict get $clone_source $name]
  } elseif {[string match *_clone* $name]} {
    error "slack: $name looks like a clone but is not in the clone map"
  }
  regsub {\$.*$} $name {} name
  dict lappend by_name $name $cell
}
dict for {clone source} $clone_source {
  if {![dict exists $placed $clone]} {
    error "slack: clone $clone of the clone map is not a register of the layout"
  }
}
puts "slack: [llength $members] registers, macros and clock gates, [dict size $clone_source] clones, under\
  [dict size $by_name] names"

set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}

# Find each group's members
# Brackets are escaped so that only * and ? act as wildcards. Every pattern must match, so that a misspelt
# one cannot hide behind the rest of its group.
set group_members [dict create]
dict for {group patterns} $group_patterns {
  set found {}
  foreach pattern $patterns {
    set matches {}
    if {[string match port:* $pattern]} {
      set glob [string map {\\ \\\\ [ \\[ ] \\]} [string range $pattern 5 end]]
      dict for {port_name port} $ports {
        if {[string match $glob $port_name]} {
          lappend matches $port
        }
      }
    } else {
      set glob [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
      dict for {name cells} $by_name {
        if {[string match $glob $name]} {
          lappend matches {*}$cells
        }
      }
    }
    if {[llength $matches] == 0} {
      error "slack: pattern $pattern of group $group matches nothing"
    }
    lappend found {*}$matches
  }
  if {[llength $found] == 0} {
    error "slack: group $group has no pattern"
  }
  dict set group_members $group [lsort -unique $found]
}

# Check that the stages name defined groups
foreach entry $stages {
  foreach group [lindex $entry 3] {
    if {![dict exists $group_members $group]} {
      error "slack: stage \"[lindex $entry 1]\" names group $group, which is not defined"
    }
  }
}

# Time every step of every stage
set out [open $::env(SLACK_OUT).part w]
puts $out "# corner $corner check $check"
puts $out [join {chain stage cycles step from to from_members to_members paths slack startpoint endpoint} \t]
set failed 0
foreach entry $stages {
  lassign $entry chain name cycles groups
  for {set step 1} {$step <= $cycles} {incr step} {
    set from [lindex $groups [expr {$step - 1}]]
    set to [lindex $groups $step]
    set from_members [dict get $group_members $from]
    set to_members [dict get $group_members $to]
    set paths [find_timing_paths -from $from_members -to $to_members -path_delay $path_delay($check) \
      -group_path_count 1000000 -endpoint_path_count 1]

    # Count the endpoints and keep the worst path
    set endpoints [dict create]
    set worst {}
    foreach path $paths {
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set endpoints $endpoint 1
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
      }
    }

    if {[dict size $endpoints] == 0} {
      puts "slack: $chain \"$name\" step $step, $from to $to: no timed path"
      set failed 1
      continue
    }
    lassign $worst slack startpoint endpoint
    puts $out [join [list $chain $name $cycles $step $from $to [llength $from_members] [llength $to_members] \
      [dict size $endpoints] [format %.2f $slack] $startpoint $endpoint] \t]
    puts [format "slack: %s %s \"%s\" step %d, %s to %s: %d paths, worst %.1f ps" $corner $check $name $step \
      $from $to [dict size $endpoints] $slack]
  }
}
close $out

if {$failed} {
  file delete $::env(SLACK_OUT).part
  error "slack: steps without timed paths at $corner"
}
file rename -force $::env(SLACK_OUT).part $::env(SLACK_OUT)
puts "slack: wrote $::env(SLACK_OUT)"
