# Early clock gates of clk_core, ECO round 1
source flow/cts_trunk.tcl
source flow/cts_hang.tcl
source flow/cts_balance.tcl

# The final route moves clk_core's latencies by up to about 17 ps from the
# first route's, on which the clock trim set its window, so a few gated
# groups can end up early again. A clock gate whose registers all start more
# than the window before the latest clk_core sink gets BUFx4 buffers between
# it and its one load, on the short net beside the gate, as many as keep the
# group's latest register a margin under the latest sink. No other clock net
# changes.
set gate_window 74e-12
set gate_margin 5e-12
set gate_stage 15e-12

# Sinks by the clock gate above them
read_clock_tree [[[$block findInst {clock_mux/clk_core_combine}] findITerm Y] getNet]
set core_times [dict values $sink_latency]
set gate_latest [tcl::mathfunc::max {*}$core_times]
set gate_floor [expr {$gate_latest - $gate_window}]
set gate_times {}
dict for {pin entry} $sink_driver {
    foreach name [tree_ancestors [lindex $entry 1]] {
        if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
            dict lappend gate_times $name [dict get $sink_latency $pin]
            break
        }
    }
}

set gate_delays {}
set gate_lines {}
dict for {gate times} $gate_times {
    set loads {}
    foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {$first >= $gate_floor} continue
    set count [expr {int(ceil(($gate_floor - $first) / $gate_stage))}]
    while {$count > 0 && $last + $count * $gate_stage > $gate_latest - $gate_margin} {
        incr count -1
    }
    if {$count > 0} {
        dict set gate_delays [lindex $loads 0] $count
        lappend gate_lines [format "%s: %.1f to %.1f ps, %d buffers" $gate [expr {$first * 1e12}] [expr {$last * 1e12}] $count]
    }
}

set ::clock_delay_count [last_delay_index]
dict for {input count} $gate_delays {
    delay_input $input $count
}

set gate_line [format "clk_core clock gates delayed: %d, sinks %.1f to %.1f ps at SS before, floor %.1f ps" \
    [dict size $gate_delays] [expr {[tcl::mathfunc::min {*}$core_times] * 1e12}] [expr {$gate_latest * 1e12}] \
    [expr {$gate_floor * 1e12}]]
puts $gate_line
set report [open $build_dir/reports/eco.txt a]
puts $report $gate_line
foreach line $gate_lines {
    puts $report $line
}
close $report
