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

# Late rising latency at SS of every sink below a net, through buffers and
# clock gates. Each clock gate met on the way is listed in ::gate_nets with
# its output net.
proc sink_latencies {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} continue
            if {[string match ICG* $master]} {
                dict set ::gate_nets [$inst getName] [$output getNet]
            }
            lappend times {*}[sink_latencies [$output getNet]]
        } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
            set latency [rise_latency "[$inst getName]/[[$iterm getMTerm] getName]" slow]
            if {$latency ne ""} {
                lappend times $latency
            }
        }
    }
    return $times
}

sta::worst_slack_cmd max
set gate_nets {}
set core_times [sink_latencies [[[$block findInst {clock_mux/clk_core_combine}] findITerm Y] getNet]]
set gate_latest [tcl::mathfunc::max {*}$core_times]
set gate_floor [expr {$gate_latest - $gate_window}]

set gate_delays {}
set gate_lines {}
dict for {gate net} $gate_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set times [sink_latencies $net]
    if {![llength $times]} continue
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

set ::clock_delay_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_([0-9]+)_buffer$} [$inst getName] -> index] && $index > $::clock_delay_count} {
        set ::clock_delay_count $index
    }
}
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
