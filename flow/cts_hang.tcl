# Macro clock pins onto the built register trees

# Clock pin latency in seconds at one corner, late, rising edge
proc rise_latency {pin_name corner} {
    set pin [get_pins $pin_name]
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    dict for {key time} $times {
        lassign $key clock path_corner edge
        if {$path_corner eq $corner && $edge eq "rise"} {
            return $time
        }
    }
    return ""
}

# Output pins of every buffer below a net
proc tree_buffer_outputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend found $output
        lappend found {*}[tree_buffer_outputs [$output getNet]]
    }
    return $found
}

# Each macro clock pin gets a buffer of its own beside it, because its 25 fF
# would slow a shared leaf. The buffer hangs on the nearby tree net whose
# latency at the slow corner, with the buffer, is closest to the mean of its
# clock's registers less the lead.
proc hang_macro_clocks {macro_clocks roots {lead 30e-12} {reach 80.0} {buffer_delay 25e-12}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    sta::worst_slack_cmd max
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set sum 0.0
        set count 0
        dict for {pin corners} $pins {
            if {[dict exists $corners slow]} {
                set sum [expr {$sum + [dict get $corners slow]}]
                incr count
            }
        }
        dict set means $clock [expr {$sum / $count}]
    }
    set candidates {}
    dict for {tree nets} $roots {
        foreach name $nets {
            set net [$block findNet $name]
            set outputs [tree_buffer_outputs $net]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                lappend outputs $driver
            }
            foreach output $outputs {
                set inst [$output getInst]
                set latency [rise_latency "[$inst getName]/Y" slow]
                if {$latency eq ""} continue
                dict lappend candidates $tree [list $output {*}[location_um $inst] $latency]
            }
        }
    }
    clear_loads
    set pin_load [pin_capacitance BUFx12f_ASAP7_75t_SL/A]
    set index 0
    foreach entry $macro_clocks {
        lassign $entry iterm tree
        set clock [expr {$tree eq "clk_host" ? "clk_host" : $::core_clock}]
        set target [expr {[dict get $means $clock] - $lead - $buffer_delay}]
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set best {}
        set best_cost 1e9
        foreach candidate [dict get $candidates $tree] {
            lassign $candidate output x y latency
            if {![load_fits [$output getNet] $px $py $pin_load]} continue
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            set wire [expr {$distance * 0.25e-12}]
            set cost [expr {abs($latency + $wire - $target) * 1e12 + ($distance > $reach ? 10.0 * ($distance - $reach) : 0.0)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $candidate
            }
        }
        lassign $best output x y latency
        take_load [$output getNet] $px $py $pin_load
        set net [clock_buffer macro_clock_$index BUFx12f_ASAP7_75t_SL $px $py [$output getNet]]
        $iterm connect $net
        incr index
        puts [format "%s/%s by %s on %s, %.0f ps against a target of %.0f ps, %.0f um away" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [[$output getNet] getName] \
            [expr {$latency * 1e12}] [expr {$target * 1e12}] [expr {abs($x - $px) + abs($y - $py)}]]
    }
}
