# Gafftopsail-SRA synthesis

set top sra
set out $env(SYNTH_DIR)
file mkdir $out
puts "synthesis of $top into $out, $env(SYNTH_THREADS) threads"

# Read cells, standard cells first so that they set the units (ps, fF)
read_liberty {*}$env(LIB_SS)
read_lef $env(TECH_LEF) {*}$env(SC_LEF) $env(MACRO_LEF)
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(SYNTH_THREADS)

# Read the RTL in file-list order
set sources {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    regsub {(//|#).*$} $line {} line
    if {[string trim $line] ne ""} {
        lappend sources [string trim $line]
    }
}
close $list
if {![llength $sources]} {
    error "$env(RTL_LIST) names no source"
}
puts "[llength $sources] sources from $env(RTL_LIST)"
read_rtl -top $top {*}$sources

# Name the resets, both asynchronous at the pins
set_reset_inputs rst_n lite_rst_n

# Keep every register of the RTL, so that the layout can be proved against it register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# Port budgets count from the mean clock arrival at the registers, so the estimate takes the clocks
# as arriving there, without a tree in front of the registers.
set_clock_latency 0 [all_clocks]

# Build buffer trees on nets that reach 16 or more register pins (reset copies, broadcast registers), so
# that their delay is estimated as the layout will buffer them. Left to the layout, the single reset net
# of an earlier RTL was estimated at 1.3 ns, which put the whole clock out of reach.
set_layout_estimate -figures {pin_trees 16}

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.txt

# Count cells by kind
set counts [dict create all 0 buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0]
set areas [dict create all 0.0 buffer 0.0 tie 0.0 macro 0.0]
set vt [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts all
    dict set areas all [expr {[dict get $areas all] + $area}]
    set kind ""
    if {[get_property $cell is_macro]} {
        set kind macro
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverter
    } elseif {[string match TIE* $master]} {
        set kind tie
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr counts register
    }
    if {$kind ne ""} {
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr vt $flavour
    }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}]
set standard [expr {[dict get $counts all] - [dict get $counts macro]}]
set report [open $out/summary.txt w]
puts $report "cells                    [dict get $counts all]"
puts $report "cells without buffers, ties, macros  $logic"
puts $report "standard cells           $standard"
foreach kind {buffer inverter tie register clock_gate macro} {
    puts $report [format "%-24s %d" $kind [dict get $counts $kind]]
}
puts $report [format "area all (um2)           %.1f" [dict get $areas all]]
puts $report [format "area macros (um2)        %.1f" [dict get $areas macro]]
puts $report [format "area standard (um2)      %.1f" [expr {[dict get $areas all] - [dict get $areas macro]}]]
puts $report [format "area buffers, ties (um2) %.1f" [expr {[dict get $areas buffer] + [dict get $areas tie]}]]
foreach flavour {L R SL} {
    puts $report [format "Vt %-3s cells            %d (%.1f%%)" $flavour [dict get $vt $flavour] \
        [expr {100.0 * [dict get $vt $flavour] / max(1, $standard)}]]
}
puts $report [format "worst setup slack (ps)   %.1f, ideal clocks and fan-out wires" [worst_slack -max]]
puts $report [format "total negative slack (ps) %.0f" [total_negative_slack -max]]
close $report
puts [read [set summary [open $out/summary.txt]]]
close $summary
