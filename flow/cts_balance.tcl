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

# The sinks of a clock buffer that drives no other buffer: its clock pins,
# then every sink. Both lists are empty for any other cell.
proc leaf_sinks {inst} {
    if {![string match BUF*_SL [[$inst getMaster] getName]]} {
        return {{} {}}
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {{} {}}
    }
    set clocked {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return {{} {}}
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend clocked $iterm
        }
        lappend sinks $iterm
    }
    return [list $clocked $sinks]
}

# Leaves over a wide box
# Some leaves' sinks span more than 40 um of half perimeter, and their one
# buffer then drives them over a long wire. Such a leaf is split across its
# longer side: a copy of its buffer, on the same input net, takes the far
# half of the sinks, and each buffer moves to its half's centre. The depth of
# the leaf does not change.
proc split_wide_leaves {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach pass {1 2 3} {
        set wide {}
        foreach inst [$block getInsts] {
            lassign [leaf_sinks $inst] clocked sinks
            if {[llength $clocked] < 4} continue
            set xs {}
            set ys {}
            foreach iterm $sinks {
                lassign [location_um [$iterm getInst]] x y
                lappend xs $x
                lappend ys $y
            }
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$width + $height > $limit} {
                lappend wide [list $inst $sinks [expr {$width >= $height ? 0 : 1}]]
            }
        }
        if {![llength $wide]} break
        foreach entry $wide {
            lassign $entry inst sinks axis
            set keyed {}
            foreach iterm $sinks {
                lappend keyed [list [lindex [location_um [$iterm getInst]] $axis] $iterm]
            }
            set ordered {}
            foreach pair [lsort -real -index 0 $keyed] {
                lappend ordered [lindex $pair 1]
            }
            set half [expr {[llength $ordered] / 2}]
            set near [lrange $ordered 0 [expr {$half - 1}]]
            set far [lrange $ordered $half end]
            set name [[[$inst findITerm Y] getNet] getName]_part$split
            set input [[$inst findITerm A] getNet]
            set net [clock_buffer $name [[$inst getMaster] getName] {*}[centroid $far] $input]
            move_sinks $far $net
            lassign [free_point {*}[centroid $near]] x y
            $inst setLocation [um $x] [um $y]
            incr split
        }
    }
    return $split
}

# Leaf buffers off their sinks
# The tree builder leaves a few leaf buffers up to 60 um from the registers
# that they drive, so their clock slew is set by that wire. Each leaf buffer
# more than 10 um from its sinks' centre moves there, and its input wire
# grows instead. On the routed layout of route-12-2 one such buffer, 60 um
# from its 13 registers, gave 78 ps of clock slew at TT, against 60.
proc center_leaf_buffers {distance} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set sinks [lindex [leaf_sinks $inst] 0]
        if {[llength $sinks] < 2} continue
        lassign [centroid $sinks] sink_x sink_y
        lassign [location_um $inst] x y
        if {abs($x - $sink_x) + abs($y - $sink_y) > $distance} {
            lassign [free_point $sink_x $sink_y] x y
            $inst setLocation [um $x] [um $y]
            incr moved
        }
    }
    return $moved
}
