# Clock pin slew at the typical corner, on the routed database after the ECO
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl
source flow/cts_trunk.tcl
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
set raises {}
set unfixed 0

# A pin far from its driver has a slow edge from the wire alone, whatever
# the driver's size: in route-12-14 a leaf buffer split off at the tree
# stage reached a register 67 um away at 71 ps after its resize. Such a pin
# gets a buffer of its own beside it, on the net that drives its old
# buffer, so that its clock keeps the same number of stages. Moved onto
# that net without a buffer, it came 20 ps early at FF and broke the hold of
# a crossing macro input by 4.3 ps.
set reach 40.0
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
        lassign [location_um $inst] x y
        lassign [location_um $driver_inst] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $reach && [string match BUF* [[$driver_inst getMaster] getName]]} {
            set parent [[$driver_inst findITerm A] getNet]
            if {$parent ne "NULL" && [$parent getFirstOutput] ne "NULL"} {
                dict set raises $name [list $iterm $net $parent]
                puts "Clock pin $name at [format %.1f $slew] ps, [format %.0f $distance] um from [$driver_inst getName]: own buffer on [$parent getName]"
                continue
            }
        }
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
puts "Clock buffers resized: [dict size $drivers], pins given a buffer: [dict size $raises], pins left over the target: $unfixed"

set report [open $build_dir/reports/eco_clock.txt w]
puts $report "clock buffers resized: [dict size $drivers], pins given a buffer: [dict size $raises], pins over $target ps left: $unfixed"
close $report
if {![dict size $drivers] && ![dict size $raises]} {
    file copy -force $build_dir/eco.odb $build_dir/eco_clock.odb
    exit
}

# Resize and legalize
remove_fillers
global_route -start_incremental
dict for {name master} $drivers {
    replace_cell $name $master
}
set pin_buffers {}
set index 0
dict for {name move} $raises {
    lassign $move iterm old_net parent
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clock_pin_buffer_$index]
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clock_pin_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    lappend pin_buffers [$buffer getName]
    incr index
}
place_only [concat [dict keys $drivers] $pin_buffers]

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
dict for {name move} $raises {
    lassign $move iterm old_net parent
    foreach net [list $old_net $parent] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "Nets routed again: $touched"
global_route -end_incremental
set violations [route_and_fill eco_clock]

set report [open $build_dir/reports/eco_clock.txt a]
puts $report "nets routed again: $touched, detailed route violations: $violations"
close $report
puts "Clock slew ECO in [expr {[clock seconds] - $start}] s"
