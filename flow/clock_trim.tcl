# clk_core trim on the first route's extracted parasitics
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl
source flow/cts_trunk.tcl
source flow/cts_hang.tcl
source flow/cts_balance.tcl
read_kit_corners {slow SS}
read_db $build_dir/route_first.odb
set block [ord::get_db_block]
set_clock_wire_parasitics
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_THREADS)
read_spef -corner slow $build_dir/route_first.spef
est::set_parasitics_src placement

# The tree stage balances clk_core with estimated parasitics. On the routed
# layout of route-12-12 the south half came out about 20 ps later than the
# north half at SS, and one retire skid gate drove a far group of its leaves
# over a 50 um wire across the west staging column, so the tree read 392 ps
# of insertion and 96 ps of skew. This stage reads the latencies of a first
# route, takes out tree-stage delay buffers above the latest sinks, and
# delays the leaf nets that start more than the window below the new latest
# sink. The layout is then routed again from the start. Changed clock nets
# routed again into a finished route take the leftover tracks, and in a
# trial on route-12-11's route an H-tree net that lost two delay buffers
# that way went from 55 to 180 ps of slew.
# The ceiling stands 22 ps under the 350 ps limit. The final route moves
# clk_core branches by up to 17 ps against the first route (route-12-13; the
# latest sink by 15 ps in route-12-19), the ECO and the clock slew stage
# move the latest sink by about 2 ps more (route-12-18), and shift ends
# 2 ps after 400g.
set trim_ceiling 328e-12
set trim_window 68e-12
set trim_stage 15e-12

proc latency_span {times} {
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Tree below the mux
read_clock_tree [[[$block findInst {clock_mux/clk_core_combine}] findITerm Y] getNet]
lassign [latency_span [dict values $sink_latency]] earliest latest
set trim_lines [list [format "clk_core before the trim: %d sinks, %.1f to %.1f ps at SS" [dict size $sink_latency] \
    [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]]
puts [lindex $trim_lines end]

# Delay buffers taken out
# Starting from the latest sink, the lowest tree-stage delay buffer above it
# is taken out, and its gain (the latency from its input to its load's
# input) comes off every sink below it. A sink with no delay buffer left
# above it stays where it is and sets the new latest.
set predicted $sink_latency
set paths {}
dict for {pin entry} $sink_latency {
    dict set paths $pin [tree_ancestors [lindex [dict get $sink_driver $pin] 1]]
}
set removed {}
set fixed {}
while {1} {
    set late_pin ""
    dict for {pin time} $predicted {
        if {$time > $trim_ceiling && ![dict exists $fixed $pin] && ($late_pin eq "" || $time > [dict get $predicted $late_pin])} {
            set late_pin $pin
        }
    }
    if {$late_pin eq ""} break
    set chosen ""
    foreach name [dict get $paths $late_pin] {
        if {[regexp {^clock_delay_[0-9]+_buffer$} $name] && ![dict exists $removed $name]} {
            set chosen $name
            break
        }
    }
    if {$chosen eq ""} {
        dict set fixed $late_pin 1
        continue
    }
    foreach iterm [[[[$block findInst $chosen] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    set gain [expr {[rise_latency "[[$load getInst] getName]/[[$load getMTerm] getName]" slow] - [dict get $tree_latency $chosen]}]
    dict set removed $chosen $gain
    dict for {pin path} $paths {
        if {$chosen in $path} {
            dict set predicted $pin [expr {[dict get $predicted $pin] - $gain}]
        }
    }
}

# Leaf delays
# A leaf net that drives only registers or macros is one group, delayed in
# front of its driver. A sink on a net that also drives buffers is a group of
# its own. A group that starts below the floor gets BUFx4 buffers in front,
# as many as keep its latest sink under the new latest. The parent net is
# routed again, so its extracted latency at the group's old input is kept
# and the timer's latency from the first new buffer on is added.
set groups {}
set mixed {}
foreach name [dict keys $tree_parent] {
    set parent [dict get $tree_parent $name]
    if {$parent ne ""} {
        dict set mixed $parent 1
    }
}
set group_input {}
dict for {pin entry} $sink_driver {
    lassign $entry iterm driver
    set shift [expr {[dict get $predicted $pin] - [dict get $sink_latency $pin]}]
    if {$driver eq "" || [dict exists $mixed $driver] || [dict exists $removed $driver]} {
        dict lappend groups $iterm $pin
        dict set group_input $iterm [expr {[dict get $sink_latency $pin] + $shift}]
    } else {
        set inst [$block findInst $driver]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        dict lappend groups $input $pin
        dict set group_input $input [expr {[dict get $tree_latency $driver] + $shift}]
    }
}

# Taking out the delay buffers
foreach name [dict keys $removed] {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    move_sinks $loads $input_net
    odb::dbNet_destroy $output_net
    est::estimate_parasitic_net [get_nets [$input_net getName]]
}
set gains {}
dict for {name gain} $removed {
    lappend gains [format "%s %.1f" $name [expr {$gain * 1e12}]]
}
lappend trim_lines "delay buffers taken out: [join $gains {, }]"
puts [lindex $trim_lines end]
lassign [latency_span [dict values $predicted]] earliest latest
set floor [expr {$latest - $trim_window}]
lappend trim_lines [format "predicted after that: %.1f to %.1f ps, window floor %.1f ps" \
    [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {$floor * 1e12}]]
puts [lindex $trim_lines end]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc group_span {pins} {
    set times {}
    foreach pin $pins {
        lappend times [dict get $::predicted $pin]
    }
    return [latency_span $times]
}

set delayed {}
set delay_start [last_delay_index]
set ::clock_delay_count $delay_start
dict for {input pins} $groups {
    lassign [group_span $pins] first last
    if {$first >= $floor} continue
    set count [expr {int(ceil(($floor - $first) / $trim_stage))}]
    while {$count > 0 && $last + $count * $trim_stage > $latest} {
        incr count -1
    }
    if {$count > 0} {
        dict set delayed $input [list $count [dict get $group_input $input]]
    }
}

# The first new buffer in front of input
proc chain_head {input} {
    set head $input
    while {1} {
        set driver [[[$head getNet] getFirstOutput] getInst]
        if {![regexp {^clock_delay_([0-9]+)_buffer$} [$driver getName] -> index] || $index <= $::delay_start} {
            return $head
        }
        set head [$driver findITerm A]
    }
}

proc estimate_chains {inputs} {
    foreach input $inputs {
        set head [chain_head $input]
        est::estimate_parasitic_net [get_nets [[$head getNet] getName]]
        while {$input ne $head} {
            est::estimate_parasitic_net [get_nets [[$input getNet] getName]]
            set input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
        }
    }
    sta::worst_slack_cmd max
}

proc update_predicted {input} {
    lassign [dict get $::delayed $input] count old
    set base [expr {$old - [rise_latency [pin_name [chain_head $input]] slow]}]
    foreach pin [dict get $::groups $input] {
        dict set ::predicted $pin [expr {$base + [rise_latency $pin slow]}]
    }
}

dict for {input entry} $delayed {
    delay_input $input [lindex $entry 0]
}
estimate_chains [dict keys $delayed]
dict for {input entry} $delayed {
    update_predicted $input
}

# A group that the first chain left below the floor gets one buffer more,
# where its latest sink stays under the new latest.
set second 0
dict for {input entry} $delayed {
    lassign [group_span [dict get $groups $input]] first last
    if {$first < $floor && $last + $trim_stage <= $latest} {
        delay_input $input 1
        dict set delayed $input [list [expr {[lindex $entry 0] + 1}] [lindex $entry 1]]
        incr second
    }
}
estimate_chains [dict keys $delayed]
dict for {input entry} $delayed {
    update_predicted $input
}

set buffers 0
dict for {input entry} $delayed {
    incr buffers [lindex $entry 0]
}
lassign [latency_span [dict values $predicted]] earliest latest
set short 0
dict for {input pins} $groups {
    if {[lindex [group_span $pins] 0] < $floor} {
        incr short
    }
}
lappend trim_lines [format "leaf delays: %d groups, %d buffers (%d second), %d groups left below the floor;\
    predicted %.1f to %.1f ps at SS" [dict size $delayed] $buffers $second $short [expr {$earliest * 1e12}] \
    [expr {$latest * 1e12}]]
puts [lindex $trim_lines end]

# Placement of the new buffers
remove_fillers
set new_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_delay_([0-9]+)_buffer$} [$inst getName] -> index] && $index > $delay_start} {
        lappend new_buffers [$inst getName]
    }
}
place_only $new_buffers

# The final route starts from an empty layout
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_db $build_dir/clock_trim.odb

set report [open $build_dir/reports/clock_trim.txt w]
puts $report [join $trim_lines \n]
close $report
