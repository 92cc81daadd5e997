# Macro placement from the data flow, and the keep-out
# Positions are in um from the core's lower-left corner.

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc put_macro {name x y orientation} {
    global margin
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set channel $macro_channel

# Staging
# Each column is two macros wide and two high, with the fill at the bottom of
# the core. Pins are on the macro's west edge in R0: the outer macro faces the
# side margin and the inner one, mirrored, the hub.
set staging_width 33.25
set staging_height 84.0
set west [lsearch -all -inline [macros_of fakeram7_256x256] *west*]
set east [lsearch -all -inline [macros_of fakeram7_256x256] *east*]
if {[llength $west] != 4 || [llength $east] != 4} {
    error "expected four west and four east staging macros, found [llength $west] and [llength $east]"
}
set east_inner_x [expr {$core_width - $side_margin - 2 * $staging_width}]
foreach bank {0 1 2 3} {
    set row [expr {$bank / 2}]
    set y [expr {$row * $staging_height}]
    if {$bank % 2 == 0} {
        put_macro [lindex $west $bank] $side_margin $y R0
        put_macro [lindex $east $bank] [expr {$east_inner_x + $staging_width}] $y MY
    } else {
        put_macro [lindex $west $bank] [expr {$side_margin + $staging_width}] $y MY
        put_macro [lindex $east $bank] $east_inner_x $y R0
    }
}
set staging_top [expr {2 * $staging_height}]

# Page table
# A row at the north-east of the middle band, pins facing west to the lookup
# pipeline, each with a channel at its pin edge. The sequencer and the get
# registers take the east margin.
set table_width 16.72
set table_height 84.0
set table [macros_of fakeram_256x128]
if {[llength $table] != 4} {
    error "expected four page table macros, found [llength $table]"
}
set table_y [expr {$staging_top + 12.0}]
foreach bank {0 1 2 3} {
    set x [expr {$core_width - $side_margin - (4 - $bank) * $table_width - (3 - $bank) * $channel}]
    put_macro [lindex $table $bank] $x $table_y R0
}

# Read data crossing
# Facing pairs in the north band, banks 0 to 3 west of the hub and 4 to 7 east
# of it, under the pins of their response bits.
set regfile_width 8.36
set regfile_height 28.0
set regfile [macros_of fakeregfile_64x64]
if {[llength $regfile] != 8} {
    error "expected eight read data macros, found [llength $regfile]"
}
set regfile_y [expr {$core_height - 36.0}]
if {$regfile_y < $table_y + $table_height + 4.0} {
    error "north band overlaps the page table"
}
set pair_width [expr {2 * $regfile_width + $channel}]
set pair_x [list 12.0 [expr {12.0 + $pair_width + $channel}] \
    [expr {$core_width - 12.0 - 2 * $pair_width - $channel}] [expr {$core_width - 12.0 - $pair_width}]]
foreach pair {0 1 2 3} {
    set x [lindex $pair_x $pair]
    put_macro [lindex $regfile [expr {2 * $pair}]] $x $regfile_y MY
    put_macro [lindex $regfile [expr {2 * $pair + 1}]] [expr {$x + $regfile_width + $channel}] $regfile_y R0
}

# Keep-out
# 30 x 30 um at the middle of the south edge for the monitor of the NIC: a
# placement blockage over the core part and obstructions on M1 to M5 over all
# of it.
set keepout [list [expr {($die_width - $keepout_size) / 2}] 0.0 [expr {($die_width + $keepout_size) / 2}] $keepout_size]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}

# Rows through the keep-out are split around it, so that taps and rails stay
# out of it too.
lassign $keepout_dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y2 || [$box yMax] <= $keepout_y1} continue
    set name [$row getName]
    set site_master [$row getSite]
    set orientation [$row getOrient]
    set pitch [$row getSpacing]
    set x_start [$box xMin]
    set x_end [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($keepout_x1 - $x_start) / $pitch}]
    odb::dbRow_create $block ${name}_west $site_master $x_start $y $orientation HORIZONTAL $left_sites $pitch
    set right_start [expr {$x_start + (($keepout_x2 - $x_start + $pitch - 1) / $pitch) * $pitch}]
    set right_sites [expr {($x_end - $right_start) / $pitch}]
    odb::dbRow_create $block ${name}_east $site_master $right_start $y $orientation HORIZONTAL $right_sites $pitch
}
