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
# by the clock pin of the leaf's driver. A sink on a net that also drives
# buffers or clock gates is a leaf of its own, keyed by its clock pin.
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
        set mixed 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                set mixed 1
                continue
            }
            if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} continue
            set latency [rise_latency "[$inst getName]/[[$iterm getMTerm] getName]" slow]
            if {$latency ne ""} {
                lappend times [list $iterm $latency]
            }
        }
        if {![llength $times]} continue
        if {$mixed} {
            foreach entry $times {
                dict set found {*}$entry
            }
            continue
        }
        set sum 0.0
        foreach entry $times {
            set sum [expr {$sum + [lindex $entry 1]}]
        }
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        dict set found [$driver findITerm $input] [expr {$sum / [llength $times]}]
    }
    return $found
}

# Nets below a net, through buffers and clock gates, that drive registers or
# macros. A delay in front of a net that also feeds buffers would delay the
# leaves below them too, so the sinks of such a net are delayed one by one.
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
    if {$leaf} {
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

# Load limits of clock buffers (F)
# Each is the load at which the buffer's rising output edge at SS reaches
# 50 ps with a 40 ps input edge, read from the kit's SS tables. Beyond it the
# edge grows by about 0.7 ps/fF, and the far pins of a long H-tree net see
# twice the driver's edge or more. Trunk and H-tree buffers, and any net that
# takes a raised clock gate or a macro buffer, stay within these loads.
set clock_load_limits {
    BUFx6f_ASAP7_75t_SL 27e-15
    BUFx12f_ASAP7_75t_SL 48e-15
    BUFx16f_ASAP7_75t_SL 58e-15
    BUFx24_ASAP7_75t_SL 69e-15
}
set wire_capacitance 0.2e-15

# Pin of a net nearest to x y, and its distance in um
proc nearest_pin {net x y} {
    set nearest {}
    set distance 1e9
    foreach iterm [$net getITerms] {
        lassign [location_um [$iterm getInst]] pin_x pin_y
        set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $iterm
        }
    }
    return [list $nearest $distance]
}

# Load that a new pin at x y adds to a net (F): its own pin and a wire from
# the nearest pin of the net
proc added_load {net x y pin_load} {
    set distance [lindex [nearest_pin $net $x $y] 1]
    return [expr {$pin_load + $::wire_capacitance * $distance}]
}

# Input capacitance of a library pin such as BUFx12f_ASAP7_75t_SL/A (F)
proc pin_capacitance {cell_pin} {
    return [expr {[get_property [lindex [get_lib_pins */$cell_pin] 0] capacitance] * 1e-15}]
}

# Whether net can take a new pin within its driver's load limit. A net's
# load is read from the timer once after each estimate, before the net
# changes, and the loads taken since are added to it. clear_loads starts
# again after an estimate.
proc clear_loads {} {
    set ::net_loads {}
}

proc load_fits {net x y pin_load} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $::clock_load_limits $master]} {
        return 0
    }
    set name [$net getName]
    if {![dict exists $::net_loads $name]} {
        dict set ::net_loads $name [[get_nets $name] capacitance [sta::find_scene slow] max]
    }
    return [expr {[dict get $::net_loads $name] + [added_load $net $x $y $pin_load] <= [dict get $::clock_load_limits $master]}]
}

proc take_load {net x y pin_load} {
    set name [$net getName]
    dict set ::net_loads $name [expr {[dict get $::net_loads $name] + [added_load $net $x $y $pin_load]}]
}

# A raised clock gate sees about the edge of the nearest pin of its new net.
# The far pins of trunk and H-tree nets have edges of 60 to 140 ps at SS, so a
# gate is raised only onto a net whose nearest pin has an edge of at most
# 40 ps, which keeps its clock pin within 60 ps at TT.
set raise_edge_limit 40.0

# Rising edge at SS (ps) at the pin of net nearest to x y
proc nearest_edge {net x y} {
    set iterm [lindex [nearest_pin $net $x $y] 0]
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

# Highest index of the clock_delay_N_buffer cells already placed, so that
# later stages continue the tree stage's names
proc last_delay_index {} {
    set last 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_delay_([0-9]+)_buffer$} [$inst getName] -> index] && $index > $last} {
            set last $index
        }
    }
    return $last
}

# The clock tree below a net, at the slow corner: the parent and input
# latency of every clock buffer and gate (::tree_parent, ::tree_latency),
# and the latency and driver of every register and macro clock pin
# (::sink_latency, ::sink_driver as {iterm driver}). The root's loads have
# the parent "".
proc read_clock_tree {root} {
    set ::tree_parent {}
    set ::tree_latency {}
    set ::sink_driver {}
    set ::sink_latency {}
    sta::worst_slack_cmd max
    read_tree_net $root ""
}

proc read_tree_net {net parent} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|ICG)} $master]} {
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            if {[$output getNet] eq "NULL"} continue
            dict set ::tree_parent [$inst getName] $parent
            dict set ::tree_latency [$inst getName] [rise_latency $pin slow]
            read_tree_net [$output getNet] [$inst getName]
        } elseif {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
            set latency [rise_latency $pin slow]
            if {$latency eq ""} continue
            dict set ::sink_driver $pin [list $iterm $parent]
            dict set ::sink_latency $pin $latency
        }
    }
}

# The buffers and gates above a tree cell read by read_clock_tree, itself first
proc tree_ancestors {name} {
    set found {}
    while {$name ne ""} {
        lappend found $name
        set name [dict get $::tree_parent $name]
    }
    return $found
}

# Puts count delay buffers in front of a clock input, beside its cell
proc delay_input {input count} {
    lassign [location_um [$input getInst]] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [clock_buffer clock_delay_[incr ::clock_delay_count] BUFx4_ASAP7_75t_SL $x $y [$input getNet]]
        move_sinks [list $input] $net
    }
}

# Trunk and H-tree loads against their drivers' limits
proc report_tree_loads {nets} {
    set over 0
    set highest 0.0
    set highest_net ""
    foreach net $nets {
        set master [[[[$net getFirstOutput] getInst] getMaster] getName]
        set load [[get_nets [$net getName]] capacitance [sta::find_scene slow] max]
        if {![dict exists $::clock_load_limits $master]} {
            puts "No load limit for $master on [$net getName]"
            incr over
            continue
        }
        set share [expr {$load / [dict get $::clock_load_limits $master]}]
        if {$share > 1.0} {
            puts [format "Over its load limit: %s (%s) %.1f fF" [$net getName] $master [expr {$load * 1e15}]]
            incr over
        }
        if {$share > $highest} {
            set highest $share
            set highest_net [$net getName]
        }
    }
    puts [format "Trunk and H-tree nets over their load limit: %d of %d, highest %.0f%% of its limit on %s" \
        $over [llength $nets] [expr {$highest * 100.0}] $highest_net]
}

# Leaves are moved as groups, a clock gate with every leaf below it, towards
# the target. A group that ends early gets delay buffers in front of it. A
# late gate or macro buffer is clocked from a net higher up its tree. Macro
# leaves are aimed at the lead ahead of the target. Every move is chosen
# before the first is made, because a changed net loses its estimated
# parasitics and would then look fast to the timer.
proc balance_leaves {roots target tolerance {lead 40e-12} {stage 18e-12}} {
    clear_loads
    set groups {}
    dict for {input latency} [leaf_latencies $roots] {
        dict lappend groups [leaf_group $input] $latency
    }
    set delays {}
    set raises {}
    dict for {input latencies} $groups {
        set inst [$input getInst]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set aim $target
        if {[string match macro_clock_* [$inst getName]]} {
            set aim [expr {$target - $lead}]
        }
        set offset [expr {$mean - $aim}]
        if {$offset < -$tolerance} {
            dict set delays $input [expr {int(round(-$offset / $stage))}]
        } elseif {$offset > $tolerance && ([string match ICG* [[$inst getMaster] getName]] || [string match macro_clock_* [$inst getName]])} {
            lassign [location_um $inst] x y
            set pin_load [pin_capacitance "[[$inst getMaster] getName]/[[$input getMTerm] getName]"]
            set gate [string match ICG* [[$inst getMaster] getName]]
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
                if {![load_fits $net $x $y $pin_load]} continue
                if {$gate && [nearest_edge $net $x $y] > $::raise_edge_limit} continue
                set error [expr {abs($here - $latency - $offset)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best $net
                }
            }
            if {$best ne ""} {
                take_load $best $x $y $pin_load
                dict set raises $input $best
            }
        }
    }
    set delayed 0
    dict for {input count} $delays {
        delay_input $input $count
        incr delayed $count
    }
    dict for {input net} $raises {
        move_sinks [list $input] $net
    }
    puts [format "Leaf groups %d, target %.0f ps, %d delay buffers, %d clock gates or macro buffers raised" \
        [dict size $groups] [expr {$target * 1e12}] $delayed [dict size $raises]]
}

# Delay in front of H-tree nodes
# Each node below which every leaf ends well ahead of the latest leaf of the
# tree gets delay buffers at its input, so that one chain stands for the leaf
# delays of its whole subtree. The latest leaf below the node ends at least a
# margin ahead of the tree's latest after the delay. The nodes are measured
# before any is delayed, as in balance_leaves.
proc delay_subtrees {nets pattern latest {margin 10e-12} {stage 18e-12}} {
    set counts {}
    foreach net $nets {
        if {![string match $pattern [$net getName]]} continue
        set times [dict values [register_leaf_latencies [list [$net getName]]]]
        if {![llength $times]} continue
        set count [expr {int(($latest - $margin - [tcl::mathfunc::max {*}$times]) / $stage)}]
        if {$count > 0} {
            dict set counts [[[$net getFirstOutput] getInst] findITerm A] $count
        }
    }
    set delayed 0
    dict for {input count} $counts {
        delay_input $input $count
        incr delayed $count
    }
    puts [format "H-tree nodes delayed %d, latest leaf %.0f ps, %d delay buffers" \
        [dict size $counts] [expr {$latest * 1e12}] $delayed]
}

# Leaf latencies below roots without the macro leaves, which are aimed
# ahead of the registers
proc register_leaf_latencies {roots} {
    set found {}
    dict for {input latency} [leaf_latencies $roots] {
        if {![string match macro_clock_* [[$input getInst] getName]]} {
            dict set found $input $latency
        }
    }
    return $found
}

proc latest_leaf_latency {roots} {
    return [tcl::mathfunc::max {*}[dict values [register_leaf_latencies $roots]]]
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
