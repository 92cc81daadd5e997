# Scan chains stitched again by clock tap and leaf, after the trees
# Placement stitches the chains along rows, before any tree exists, so many
# hops join flops under different H-tree taps, whose clocks differ by up to
# 60 ps at FF. A hop has no logic between the flops, so every such hop needs
# hold buffers. Here each domain's flops are ordered by tap, then by leaf,
# then by position, and cut into the same chains, of the same lengths.
# Expects tap_nets, host_taps and the procs of flow/cts_trunk.tcl.

# Driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# First SI pin reached from a net, through buffers
proc next_scan_input {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set further {}
        foreach node $frontier {
            foreach iterm [$node getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $further
    }
    return ""
}

# Input of the first buffer of the scan_out path: from the port back through
# buffers whose output has no other load
proc scan_out_input {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set input ""
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        set net [$input getNet]
    }
    return $input
}

# Tap net above a clock net: the clock is followed up through buffers and
# clock gates until it reaches a node of the H-trees
proc tap_above {net} {
    while {![dict exists $::scan_taps [$net getName]]} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [$net getName]
}

# Keys ordered along rows of the given height, west to east and back
proc serpentine {items height} {
    set keyed {}
    foreach item $items {
        lassign $item key x y
        set row [expr {int($y / $height)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Mean location of instances, in um
proc instances_centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location_um $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# A few clock gates hang on a higher H-tree level than the taps, so every
# node of the H-trees and trunks counts as a tap here.
set ::scan_taps {}
foreach name [concat $tap_nets $host_taps clk_ring_pin core_trunk_0 core_trunk_1 host_pin host_trunk_0 host_trunk_1] {
    dict set ::scan_taps $name 1
}
dict for {depth nets} $::tree_levels {
    foreach net $nets {
        dict set ::scan_taps [$net getName] 1
    }
}

foreach {domain ports} $scan_chains {

    # Chains as stitched at placement
    set flops {}
    set sizes {}
    set heads {}
    set tails {}
    foreach port $ports {
        set scan_input [next_scan_input [[$block findBTerm "scan_in\[$port\]"] getNet]]
        if {$scan_input eq ""} {
            error "scan_in\[$port\] reaches no flop"
        }
        lappend heads [$scan_input getNet]
        set count 0
        while {$scan_input ne ""} {
            set inst [$scan_input getInst]
            lappend flops $inst
            incr count
            set last_net [[$inst findITerm QN] getNet]
            set scan_input [next_scan_input $last_net]
        }
        lappend sizes $count
        set tail [scan_out_input "scan_out\[$port\]"]
        if {$tail eq ""} {
            error "scan_out\[$port\] has no buffer of its own"
        }
        lappend tails $tail
    }

    # Flops by leaf, leaves by tap
    set by_leaf {}
    set by_tap {}
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        set leaf [[net_driver $clock_net] getName]
        if {![dict exists $by_leaf $leaf]} {
            set tap [tap_above $clock_net]
            if {$tap eq ""} {
                error "[$inst getName]: its clock reaches no tap"
            }
            dict lappend by_tap $tap $leaf
        }
        dict lappend by_leaf $leaf $inst
    }

    # New order: taps along 40 um rows, leaves along 15 um rows, flops along 5 um rows
    set tap_items {}
    dict for {tap leaves} $by_tap {
        set insts {}
        foreach leaf $leaves {
            lappend insts {*}[dict get $by_leaf $leaf]
        }
        lappend tap_items [list $tap {*}[instances_centre $insts]]
    }
    set ordered {}
    foreach tap [serpentine $tap_items 40.0] {
        set leaf_items [lmap leaf [dict get $by_tap $tap] {list $leaf {*}[instances_centre [dict get $by_leaf $leaf]]}]
        foreach leaf [serpentine $leaf_items 15.0] {
            set flop_items [lmap inst [dict get $by_leaf $leaf] {list $inst {*}[location_um $inst]}]
            lappend ordered {*}[serpentine $flop_items 5.0]
        }
    }

    # Chains cut to their old lengths
    # A chain must not end on a synchronizer's first stage.
    set first 0
    foreach port $ports size $sizes head $heads tail $tails {
        set chain [lrange $ordered $first [expr {$first + $size - 1}]]
        incr first $size
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [regexp {sync_stage|reset_stage} [[lindex $chain $last] getName]]} {
            incr last -1
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        set previous $head
        foreach inst $chain {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous
        puts "Scan chain $port ($domain) stitched again: [llength $chain] flops under [dict size $by_tap] taps"
    }
}

# Buffers that the old hops left without a load
set removed 1
set unloaded 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr unloaded
    }
}
puts "Unloaded scan buffers removed: $unloaded"
