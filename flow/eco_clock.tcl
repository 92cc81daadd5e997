# Clock pin slew at the typical corner, on the routed database after the ECO
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl
read_kit_corners {typical TT}
read_db $build_dir/eco.odb
set block [ord::get_db_block]
read_spef $build_dir/eco.spef
est::set_parasitics_src placement
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

# Clock pins over the target
# Sign-off holds every clock pin to 60 ps at TT. The tree stage estimates
# the leaves well under that, but a routed leaf of route-12-11 reached
# 60.4 ps. A driver whose pin is over 55 ps here is given the next size, so
# that the reroute of its nets keeps some margin.
set target 55.0
set sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set drivers {}
set unfixed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master] \
            && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target} continue
        set driver [$net getFirstOutput]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$driver eq "NULL"} {
            puts "Clock pin $name at [format %.1f $slew] ps has no driver to resize"
            incr unfixed
            continue
        }
        set driver_inst [$driver getInst]
        set index [lsearch $sizes [[$driver_inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} {
            puts "Clock pin $name at [format %.1f $slew] ps: driver [$driver_inst getName] is [[$driver_inst getMaster] getName], not resized"
            incr unfixed
            continue
        }
        dict set drivers [$driver_inst getName] [lindex $sizes [expr {$index + 1}]]
        puts "Clock pin $name at [format %.1f $slew] ps: [$driver_inst getName] to [lindex $sizes [expr {$index + 1}]]"
    }
}
puts "Clock buffers resized: [dict size $drivers], pins left over the target: $unfixed"

set report [open $build_dir/reports/eco_clock.txt w]
puts $report "clock buffers resized: [dict size $drivers], pins over $target ps left: $unfixed"
close $report
if {![dict size $drivers]} {
    file copy -force $build_dir/eco.odb $build_dir/eco_clock.odb
    exit
}

# Resize and legalize
# Every other cell is locked while the placer runs, so that only the
# resized buffers can move.
remove_fillers
global_route -start_incremental
dict for {name master} $drivers {
    replace_cell $name $master
}
set status {}
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {![dict exists $drivers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# The nets of every resized buffer are routed again
set touched 0
dict for {name master} $drivers {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "Nets routed again: $touched"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_clock_drc.rpt -verbose 1

filler_placement [fill_cells]
check_placement
global_connect
write_db $build_dir/eco_clock.odb

set report [open $build_dir/reports/eco_clock.txt a]
puts $report "nets routed again: $touched, detailed route violations: [route_violations $build_dir/reports/eco_clock_drc.rpt]"
close $report
puts "Clock slew ECO in [expr {[clock seconds] - $start}] s"
