# Clock buffer sizing and leaf balancing after the tree builder

# Estimated load of a net in fF: wire at M5 from its half perimeter, and pins
proc net_load {net} {
    set dbu [[ord::get_db_block] getDefUnits]
    set xs {}
    set ys {}
    set pins 0.0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
        if {[$iterm isInputSignal]} {
            set pins [expr {$pins + ([[[$iterm getInst] getMaster] isBlock] ? 25.0 : 0.7)}]
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [expr {0.2 * $span + $pins}]
}

# The tree builder leaves buffers driving up to 70 fF, whose slow edges cost
# the next stage as much again. Each clock buffer is sized to its load.
proc size_clock_buffers {} {
    set db [ord::get_db]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF*_SL $master]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set load [net_load $net]
        if {$load > 36.0} {
            set size BUFx24_ASAP7_75t_SL
        } elseif {$load > 12.0} {
            set size BUFx16f_ASAP7_75t_SL
        } else {
            continue
        }
        if {$size ne $master && [string match BUFx* $master]} {
            $inst swapMaster [$db findMaster $size]
            incr resized
        }
    }
    return $resized
}

# Mean late latency at the slow corner of the sinks of each leaf net, keyed
# by the clock pin of the leaf's driver
proc leaf_latencies {roots} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set leaves {}
    foreach name $roots {
        lappend leaves {*}[leaf_nets [$block findNet $name]]
    }
    set found {}
    foreach net $leaves {
        set times {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} continue
            set latency [rise_latency "[$inst getName]/[[$iterm getMTerm] getName]" slow]
            if {$latency ne ""} {
                lappend times $latency
            }
        }
        if {![llength $times]} continue
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        dict set found [$driver findITerm $input] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $found
}

# Nets below a net, through buffers and clock gates, that drive registers or
# macros and nothing else. A delay in front of a net that also feeds buffers
# would delay the leaves below them too.
proc leaf_nets {net} {
    set found {}
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[leaf_nets [$output getNet]]
            }
        } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
            set leaf 1
        }
    }
    if {$leaf && ![llength $found]} {
        lappend found $net
    }
    return $found
}

# The clock gate above a leaf, or the leaf's own driver
proc leaf_group {input} {
    set net [$input getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst findITerm CLK]
        }
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $input
}

# A gate is raised only onto a net that drives few pins, because every raised
# gate brings its own wire to the net.
set raise_fanout 16

# Leaves are moved as groups, a clock gate with every leaf below it, towards
# the target. A group that ends early gets delay buffers in front of it. A
# late gate or macro buffer is clocked from a net higher up its tree. Macro leaves are aimed
# at the lead ahead of the target.
proc balance_leaves {roots target tolerance {lead 40e-12} {stage 18e-12}} {
    set groups {}
    dict for {input latency} [leaf_latencies $roots] {
        dict lappend groups [leaf_group $input] $latency
    }
    set delayed 0
    set raised 0
    dict for {input latencies} $groups {
        set inst [$input getInst]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set aim $target
        if {[string match macro_clock_* [$inst getName]]} {
            set aim [expr {$target - $lead}]
        }
        set offset [expr {$mean - $aim}]
        if {$offset < -$tolerance} {
            lassign [location_um $inst] x y
            set count [expr {int(round(-$offset / $stage))}]
            for {set i 0} {$i < $count} {incr i} {
                set net [clock_buffer clock_delay_[incr ::clock_delay_count] BUFx4_ASAP7_75t_SL $x $y [$input getNet]]
                move_sinks [list $input] $net
                incr delayed
            }
        } elseif {$offset > $tolerance && ([string match ICG* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]])} {
            set here [rise_latency "[$inst getName]/[[$input getMTerm] getName]" slow]
            set best {}
            set best_error [expr {abs($offset)}]
            set net [$input getNet]
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set net [[[$driver getInst] findITerm A] getNet]
                set latency [rise_latency "[[$driver getInst] getName]/A" slow]
                if {$latency eq ""} break
                if {[llength [$net getITerms]] > $::raise_fanout} continue
                set error [expr {abs($here - $latency - $offset)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best $net
                }
            }
            if {$best ne ""} {
                move_sinks [list $input] $best
                incr raised
            }
        }
    }
    puts [format "Leaf groups %d, target %.0f ps, %d delay buffers, %d clock gates raised" \
        [dict size $groups] [expr {$target * 1e12}] $delayed $raised]
}

# Median of the leaf latencies below roots
proc median_leaf_latency {roots} {
    set values [lsort -real [dict values [leaf_latencies $roots]]]
    return [lindex $values [expr {[llength $values] / 2}]]
}
