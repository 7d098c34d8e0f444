# Pins by edge

# Pins stand on the die edge, inside the L, centred on a track of their layer
set pin_depth [um 0.24]
foreach layer_name {M4 M5} {
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [lrange [$grid getGridY] 0 1]
  } else {
    set lines [lrange [$grid getGridX] 0 1]
  }
  set track_offset($layer_name) [lindex $lines 0]
  set track_pitch($layer_name) [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set pin_width($layer_name) [$layer getWidth]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {[llength $found] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Spread ports evenly along free spans of an edge
# An edge is given by its side (west, east, north or south), the fixed
# coordinate of the side and the spans open to pins, in database units.
proc place_edge {ports side layer position spans} {
  global pin_depth track_offset track_pitch pin_width
  set free 0
  foreach span $spans {
    set free [expr {$free + [lindex $span 1] - [lindex $span 0]}]
  }
  set step [expr {double($free) / [llength $ports]}]
  set pitch $track_pitch($layer)
  if {$step < 4 * $pitch} {
    error "pins: [llength $ports] ports leave [expr {$step / $pitch}] tracks each on the $side edge"
  }
  set index 0
  set used {}
  foreach port $ports {
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      set length [expr {[lindex $span 1] - [lindex $span 0]}]
      if {$along < $length} {
        break
      }
      set along [expr {$along - $length}]
    }
    set along [expr {[lindex $span 0] + $along}]
    set along [expr {$track_offset($layer) + round(($along - $track_offset($layer)) / $pitch) * $pitch}]
    if {[dict exists $used $along]} {
      error "pins: two ports on one track at [to_um $along] um on the $side edge"
    }
    dict set used $along 1
    switch $side {
      west  { set location [list [expr {$position + $pin_depth / 2}] $along] }
      east  { set location [list [expr {$position - $pin_depth / 2}] $along] }
      south { set location [list $along [expr {$position + $pin_depth / 2}]] }
      north { set location [list $along [expr {$position - $pin_depth / 2}]] }
    }
    if {$side eq "west" || $side eq "east"} {
      set size [list [to_um $pin_depth] [to_um $pin_width($layer)]]
    } else {
      set size [list [to_um $pin_width($layer)] [to_um $pin_depth]]
    }
    place_pin -pin_name $port -layer $layer -location [lmap value $location {to_um $value}] -pin_size $size
    incr index
  }
  puts "pins: [llength $ports] on the $side edge ($layer), [format %.2f [to_um [expr {round($step)}]]] um apart"
}

# Interleave two buses bit by bit
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

set pin_end [expr {$margin + [um 2]}]

# Place the stream ports on the west edge, reference to the south
set west_ports [port_names {s_ref_tdata* s_ref_tlast s_ref_tvalid s_ref_tready
                            s_live_tdata* s_live_tuser* s_live_tlast s_live_tvalid s_live_tready}]
place_edge $west_ports west M4 0 [list [list $pin_end [expr {$die_h - $pin_end}]]]

# Place the partial sums on the north edge, group 0 west of group 1
set psum_data [interleave [port_names s_psum_tdata*] [port_names m_psum_tdata*]]
set psum_half [expr {[llength $psum_data] / 2}]
set north_ports [concat [lrange $psum_data 0 [expr {$psum_half - 1}]] \
  [port_names {s_psum_tlast s_psum_tvalid s_psum_tready m_psum_tlast m_psum_tvalid m_psum_tready}] \
  [lrange $psum_data $psum_half end]]
place_edge $north_ports north M5 $die_h [list [list $pin_end [expr {$die_w - $pin_end}]]]

# Place the clocks and resets at the notch corner, the register slave below them
# The router takes the notch for an obstruction, and a pin that abuts it breaks
# M4's line-end and spacing rules, so these pins stand two tracks inside the edge.
set corner_ports [port_names {s_axil_* lite_rst_n lite_clk clk rst_n}]
set notch_setback [um $::env(NOTCH_PIN_SETBACK)]
place_edge $corner_ports east M4 [expr {$notch_x - $notch_setback}] [list [list $pin_end [expr {$notch_y - [um 1]}]]]

# Place the test ports on the south edge of the west leg, clear of the macros
# Each chain's input and output stand side by side, chain 0 at the west.
set test_ports [concat [port_names {test_mode scan_en}] [interleave [port_names scan_in*] [port_names scan_out*]]]
set spans {}
set start $pin_end
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  set box [$inst getBBox]
  if {[$box yMin] > $margin} {
    continue
  }
  if {[$box xMin] - $halo > $start} {
    lappend spans [list $start [expr {[$box xMin] - $halo}]]
  }
  set start [expr {max($start, [$box xMax] + $halo)}]
}
lappend spans [list $start [expr {$notch_x - $pin_end}]]
place_edge $test_ports south M5 0 $spans

# Stop on a port left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no pin"
  }
}
