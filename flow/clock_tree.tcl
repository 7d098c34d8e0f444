# Clock tree pins and their slew

# Collect the pins of a clock's tree, from its port through repeaters and clock gates
# Each entry is the instance, its pin, the kind (repeater, gate, sink, or output for the output of a
# repeater or gate) and the net on the pin.
proc clock_tree_pins {port} {
  set block [ord::get_db_block]
  set pins {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set kind repeater
      } elseif {[regexp {^ICG} $master]} {
        if {$pin ne "CLK"} {
          continue
        }
        set kind gate
      } else {
        set kind sink
      }
      lappend pins [list $inst $pin $kind $net]
      if {$kind ne "sink"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [list $inst [[$output getMTerm] getName] output [$output getNet]]
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Read the worst slew at a pin over every scene, rise and fall
proc tree_pin_slew {inst pin} {
  set sta_pin [get_pins [$inst getName]/$pin]
  return [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]
}

# Return the tree pins of both clocks over a slew, worst first
proc tree_pins_over {limit} {
  set over {}
  foreach port {clk lite_clk} {
    foreach entry [clock_tree_pins $port] {
      lassign $entry inst pin kind net
      set slew [tree_pin_slew $inst $pin]
      if {$slew > $limit} {
        lappend over [list $slew $inst $pin $kind $net]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $over]
}

# Return the next stronger master of a tree buffer or clock gate, or nothing
# Buffers step through the leaf sizes and gates through the gate sizes, in the same flavour.
proc stronger_master {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx([0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set ladder [lmap name $::env(CTS_BUFFER_LADDER) {format "BUFx%s_ASAP7_75t_%s" $name $flavour}]
  } elseif {[regexp {^ICG(x[0-9a-zA-Z]+)_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set ladder [lmap name $::env(CTS_GATE_LADDER) {format "ICG%s_ASAP7_75t_%s" $name $flavour}]
  } else {
    return ""
  }
  set index [lsearch -exact $ladder $master]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]
}

# Strengthen the drivers of the tree nets whose pins are over a slew
# An output pin over the slew takes a stronger cell of its own. A stronger driver loads the net above it more, so each round times the whole tree again. Kept cells,
# such as the macros' gates and the delay buffers, keep their function and so may change size. The
# drivers that are already the strongest, or are no buffer or gate, are returned with their worst pin.
proc repair_tree_slew {limit rounds {update {}}} {
  set stuck [dict create]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach entry [tree_pins_over $limit] {
      lassign $entry slew inst pin kind net
      if {$kind eq "output"} {
        set driver_inst $inst
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          dict set stuck [$net getName] [list port $slew "[$inst getName] $pin"]
          continue
        }
        set driver_inst [$driver getInst]
      }
      if {![dict exists $drivers [$driver_inst getName]]} {
        dict set drivers [$driver_inst getName] [list $driver_inst $slew [$inst getName]/$pin]
      }
    }
    set changed 0
    dict for {name record} $drivers {
      lassign $record driver_inst slew where
      set master [stronger_master $driver_inst]
      if {$master eq ""} {
        dict set stuck $name [list [[$driver_inst getMaster] getName] $slew $where]
        continue
      }
      set kept [$driver_inst isDoNotTouch]
      if {$kept} {
        unset_dont_touch [get_cells $name]
      }
      replace_cell [get_cells $name] $master
      if {$kept} {
        set_dont_touch [get_cells $name]
      }
      incr changed
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
    if {$update ne ""} {
      eval $update
    }
  }
  return [list $resized $stuck]
}

# Write the slew at every macro clock pin
proc write_macro_clock_slew {path title} {
  set block [ord::get_db_block]
  set file [open $path a]
  puts $file $title
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set driver [[$iterm getNet] getFirstOutput]
      puts $file [format "  %-36s %6.1f ps  driven by %s (%s)" [$inst getName]/$pin [tree_pin_slew $inst $pin] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    }
  }
  puts $file ""
  close $file
}
