# Setup and hold repair on the routed database, with extracted parasitics
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl

# The first round starts from the route stage, and each later round from
# the previous round's routed database.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [expr {$round == 1 ? "route" : "eco"}]

# From the third round on, setup is repaired with the slow corner alone. The
# port budgets count from the register nearest the mean clock arrival, and
# with both corners loaded that register is chosen for both at once, so the
# first two rounds judged the port paths at SS against another register than
# sign-off does (route-12-7 read +0.8 ps there and -3.5 ps in sign-off, on
# ret_ready).
set corners [expr {$round >= 3 ? {slow} : {slow fast}}]
read_kit_corners [dict filter {slow SS fast FF} key {*}$corners]
read_db $build_dir/$source.odb
set block [ord::get_db_block]
set_clock_wire_parasitics
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

# Parasitics
# The route stage extracted them from this database. Extraction is not run
# here, because it drops the router's patches from the wires it reads.
foreach corner $corners {
    read_spef -corner $corner $build_dir/$source.spef
}
# Nets that the repair adds or changes get estimates from their placement,
# with the kit's layer values.
est::set_parasitics_src placement
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $dont_use]

proc needs_repair {corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            return 1
        }
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}
set before [join [slack_lines $corners] "; "]
puts "Before: $before"

set report [open $build_dir/reports/eco.txt [expr {$round == 1 ? "w" : "a"}]]
puts $report "round $round, before: $before"
close $report
# The first round always runs, for its clock gate step below.
if {$round > 1 && ![needs_repair $corners]} {
    file delete $build_dir/eco_placed.odb
    set report [open $build_dir/reports/eco.txt a]
    puts $report "nothing to repair, $source.odb kept"
    close $report
    exit
}

# Routed slew
# The repair reads slew from placement estimates, which miss a detoured
# route (route-12-16: place5566/A at 345.6 ps on 45.7 fF of wire that the
# estimate left under the 320 ps limit, through three rounds). The fifth
# round notes every load pin over the limit at SS on its routed wire, more
# than 40 um from its driver, and after the repair puts a BUFx12f halfway
# along the line from the driver, driving that pin alone.
set far_loads {}
if {$round == 5} {
    set dbu [$block getDbUnitsPerMicron]
    set slew_report $build_dir/reports/eco_slew.txt
    utl::redirectFileBegin $slew_report
    report_check_types -max_slew -violators
    utl::redirectFileEnd
    set file [open $slew_report]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
        if {![regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin_name limit slew]} {
            if {[regexp {VIOLATED} $line]} {
                error "ECO: slew line not read: $line"
            }
            continue
        }
        set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {![$iterm isInputSignal] || $driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < 40 * $dbu} continue
        lappend far_loads [list $iterm $net [expr {($driver_x + $x) / 2}] [expr {($driver_y + $y) / 2}] $slew]
    }
    puts "Load pins over the slew limit at SS, far from their driver: [llength $far_loads]"
}

# Cells and connections before the repair
set masters {}
set locations {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set locations $name [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

# Repair
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
remove_fillers
global_route -start_incremental

# The first round delays early clk_core gates before the timing repair, so
# that the repair sees the final tree.
if {$round == 1} {
    source flow/eco_gates.tcl
}

# Detours
# The fourth round moves cells instead of repairing. The repair times the
# nets that it makes from their placement, which read 30 to 50 ps short of
# their routes on the retire enable (route-12-16: round 1 estimated +11.5 ps
# and routed -39.7 ps, round 3 +20.1 and -18.5 ps). What three rounds leave
# is then wire, such as a path from ret_ready out to the retire control in
# the hub and back to the west margin. Each cell of a failing path goes to
# the midpoint of its two path neighbours, in a few passes, unless another
# connection of the cell with less than 50 ps of slack gets longer.
# Registers, port buffers, clock cells and cells with more than eight loads
# stay where they are.
set moved {}
if {$round == 4} {
    set dbu [$block getDbUnitsPerMicron]
    set movable {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0 -sort_by_slack] {
        set cells {}
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[lindex $cells end] ne $inst} {
                lappend cells $inst
            }
        }
        lappend paths $cells
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $movable $name]} continue
            set free [expr {![[$inst getMaster] isSequential] && [$inst getPlacementStatus] eq "PLACED"}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
                    set free 0
                }
                if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 9} {
                    set free 0
                }
            }
            dict set movable $name $free
        }
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    for {set pass 0} {$pass < 4} {incr pass} {
        foreach cells $paths {
            for {set k 1} {$k < [llength $cells] - 1} {incr k} {
                set inst [lindex $cells $k]
                if {![dict get $movable [$inst getName]]} continue
                set previous [lindex $cells [expr {$k - 1}]]
                set next [lindex $cells [expr {$k + 1}]]
                set from [centre $inst]
                set to [list [expr {([lindex [centre $previous] 0] + [lindex [centre $next] 0]) / 2}] \
                            [expr {([lindex [centre $previous] 1] + [lindex [centre $next] 1]) / 2}]]
                if {[distance $from $to] < 2 * $dbu} continue

                # Other connections below the margin must not get longer
                set allowed 1
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {$other_inst eq $inst || $other_inst eq $previous || $other_inst eq $next} continue
                        # An input depends on its driver, an output on each load
                        if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
                        set pin [expr {[$iterm isOutputSignal] ? $other : $iterm}]
                        set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
                        set slack [get_property $sta_pin slack_max]
                        if {$slack eq "INF" || $slack >= 50} continue
                        if {[distance $to [centre $other_inst]] > [distance $from [centre $other_inst]] + $dbu} {
                            set allowed 0
                        }
                    }
                }
                if {!$allowed} continue

                set box [$inst getBBox]
                $inst setLocation [expr {[lindex $to 0] - [$box getDX] / 2}] [expr {[lindex $to 1] - [$box getDY] / 2}]
                if {[lsearch -exact $moved [$inst getName]] < 0} {
                    lappend moved [$inst getName]
                }
            }
        }
    }
    puts "Cells moved off detours: [llength $moved] on [llength $paths] failing paths"
}

# New and moved nets are timed from their placement, which reads shorter than
# the route that they get. With margins of 10 ps and no slew margin, the first
# routed ECO left 3 setup endpoints at -2.8 ps and 6 pins over the slew limit
# (up to 391 ps against 320), on wire buffers that this step had added.
if {$round != 4} {
    with_constant_inputs_free {
        repair_design -slew_margin 20 -cap_margin 20
    }
    # The setup repair can stop on a net whose incremental global route
    # covers only some of its pins (RSZ-0074, route-12-19 round 3, on a
    # buffer net of 42 loads). That is reported, not fatal: the round keeps
    # what was repaired, and the next round reads the routed result.
    if {[catch {repair_timing -setup -setup_margin 20} message]} {
        puts "Setup repair stopped: $message"
    }
    # Hold repair may stop at its buffer limit with endpoints left. That is
    # reported, not fatal, so that the routed database is still written.
    # Hold buffers load the nets that they split, so slew is repaired again.
    # Without a hold repair that second pass is left out: after a setup repair
    # that cloned a gate it stopped on the clone's net, which the incremental
    # global route had not yet routed (RSZ-0074, route-12-17 round 3).
    if {"fast" in $corners} {
        if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20} message]} {
            puts "Hold repair stopped: $message"
        }
        with_constant_inputs_free {
            repair_design -slew_margin 20 -cap_margin 20
        }
    }
}
set index 0
foreach load $far_loads {
    lassign $load iterm old_net x y slew
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getNet] ne $old_net} {
        puts "Load $pin_name left alone: the repair changed its net"
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] slew_buffer_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $old_net
    set net [odb::dbNet_create $block slew_net_$index]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    puts "Load $pin_name at [format %.1f $slew] ps: [$buffer getName] at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]])"
    incr index
}

# Moved cells keep their old parasitics until the route, so round 4 gives no estimate
set after [expr {$round == 4 ? "not estimated" : [join [slack_lines $corners] "; "]}]
puts "After repair, estimated: $after"

# Placement of new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
puts "Cells new or resized: [llength $changed]"
place_only [concat $changed $moved]

# Nets routed again: those whose pins changed, or whose cells changed or moved
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict get $masters $inst_name] ne [[$inst getMaster] getName] \
                || [dict get $locations $inst_name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend touched $net
            break
        }
    }
}
puts "Nets routed again: [llength $touched]"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
write_db $build_dir/eco_placed.odb

set report [open $build_dir/reports/eco.txt a]
puts $report "after repair, estimated: $after"
puts $report "cells new or resized: [llength $changed], moved: [llength $moved], nets routed again: [llength $touched]"
close $report
puts "ECO repair in [expr {[clock seconds] - $start}] s"
