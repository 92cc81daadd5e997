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
# Bank b is a west and an east macro, in two columns at the bottom of the
# core, each two macros wide. Bank b sits in row b / 2, even banks outside and
# odd banks inside, so with an odd bank count the top row holds only the
# outer macro. Pins are on the macro's west edge in R0: the outer macro faces
# the side margin and the inner one, mirrored, the hub.
set staging_width 33.25
set staging_height 84.0

# Rows of a column are one cell row apart. Stacked edge to edge, the lower
# macro's M4 obstruction came within 48 nm of the upper macro's first read
# data pin, under the 72 nm that the wide-metal spacing rule wants there.
set staging_pitch [expr {$staging_height + 0.27}]
set west [lsearch -all -inline [macros_of fakeram7_256x256] *west*]
set east [lsearch -all -inline [macros_of fakeram7_256x256] *east*]
set banks [llength $west]
if {$banks == 0 || [llength $east] != $banks} {
    error "expected as many west as east staging macros, found $banks and [llength $east]"
}
set east_inner_x [expr {$core_width - $side_margin - 2 * $staging_width}]
for {set bank 0} {$bank < $banks} {incr bank} {
    set y [expr {($bank / 2) * $staging_pitch}]
    if {$bank % 2 == 0} {
        put_macro [lindex $west $bank] $side_margin $y R0
        put_macro [lindex $east $bank] [expr {$east_inner_x + $staging_width}] $y MY
    } else {
        put_macro [lindex $west $bank] [expr {$side_margin + $staging_width}] $y MY
        put_macro [lindex $east $bank] $east_inner_x $y R0
    }
}
set staging_top [expr {(($banks + 1) / 2 - 1) * $staging_pitch + $staging_height}]
set inner_top [expr {$banks < 2 ? 0.0 : ($banks / 2 - 1) * $staging_pitch + $staging_height}]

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
set regfile_width 8.36
set regfile_height 28.0
set regfile_y [expr {$core_height - 36.0}]
set table_y [expr {$staging_top + 12.0}]
if {$table_y + $table_height + 4.0 <= $regfile_y} {
    foreach bank {0 1 2 3} {
        set x [expr {$core_width - $side_margin - (4 - $bank) * $table_width - (3 - $bank) * $channel}]
        put_macro [lindex $table $bank] $x $table_y R0
    }
} elseif {$inner_top < $staging_top} {
    # With an odd bank count the row does not fit above the staging columns.
    # It drops between the outer macros of their top row, as two facing pairs
    # so that it needs two channels instead of four, and rises to 12 um under
    # the north band, which keeps the get pins above the fill pins.
    set table_y [expr {$regfile_y - 12.0 - $table_height}]
    set gap_west [expr {$side_margin + $staging_width}]
    set gap_east [expr {$core_width - $side_margin - $staging_width}]
    set pair_width [expr {2 * $table_width + $channel}]
    if {$gap_east - $gap_west < 2 * $pair_width} {
        error "page table pairs do not fit between the staging macros"
    }
    set row_x [expr {round(500.0 * ($gap_west + $gap_east) - 1000.0 * $pair_width) / 1000.0}]
    foreach pair {0 1} {
        set x [expr {$row_x + $pair * $pair_width}]
        put_macro [lindex $table [expr {2 * $pair}]] $x $table_y MY
        put_macro [lindex $table [expr {2 * $pair + 1}]] [expr {$x + $table_width + $channel}] $table_y R0
    }
} else {
    error "north band overlaps the page table"
}

# Read data crossing
# Facing pairs in the north band, banks 0 to 3 west of the hub and 4 to 7 east
# of it, under the pins of their response bits.
set regfile [macros_of fakeregfile_64x64]
if {[llength $regfile] != 8} {
    error "expected eight read data macros, found [llength $regfile]"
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
