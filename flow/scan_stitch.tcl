# Scan chain stitching, after global placement
# Each domain's flops are ordered along rows of 10 um, west to east and back,
# from the south edge, and the order is cut into the domain's chains. A chain
# runs scan_in, SI to QN through its flops, then the buffer that the RTL left
# on scan_out. SDFH has only QN, so every stage inverts.

set row_height [expr {10.0 * $dbu}]

foreach {domain ports} $scan_chains {
    set located {}
    foreach name [dict get $scan_flops $domain] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set row [expr {int($y / $row_height)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend located [list $row $along $name]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $located]] {lindex $entry 2}]
    set count [llength $ordered]
    set chains [llength $ports]
    set size [expr {($count + $chains - 1) / $chains}]

    foreach port $ports {
        set chain [lrange $ordered 0 [expr {$size - 1}]]
        set ordered [lrange $ordered $size end]
        if {[llength $chain] > $max_chain_length} {
            puts "Warning: chain $port has [llength $chain] flops, over the $max_chain_length allowed"
        }

        # A chain must not end on a synchronizer's first stage.
        set last [expr {[llength $chain] - 1}]
        while {$last > 0 && [regexp {sync_stage|reset_stage} [lindex $chain $last]]} {
            incr last -1
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set input_term [$block findBTerm "scan_in\[$port\]"]
        set previous [$input_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port\]"]
            $input_term connect $previous
        }
        foreach name $chain {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "${name}_scan"]
            }
            set previous [$output getNet]
        }

        # The RTL ties scan_out low through a buffer, whose input now takes the
        # chain's last QN.
        set output_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        set driver ""
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan_out\[$port\] is not driven by a buffer"
        }
        [$driver findITerm A] connect $previous
        puts "Scan chain $port ($domain): [llength $chain] flops"
    }
}
