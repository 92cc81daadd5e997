# Trunk buffers, taps and sink moves for the clock trees, by odb

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc location_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] \
        [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
}

# A point clear of every macro and of the keep-out, moved sideways to the
# nearer free edge
proc free_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    if {![info exists ::fixed_boxes]} {
        set ::fixed_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes $::fixed_boxes
    set halo [expr {2.0 * $dbu}]
    set px [expr {$x * $dbu}]
    set py [expr {$y * $dbu}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 - $halo && $px < $x1 + $halo && $py > $y0 - $halo && $py < $y1 + $halo} {
            set px [expr {($px - $x0 < $x1 - $px) ? $x0 - $halo : $x1 + $halo}]
        }
    }
    return [list [expr {$px / $dbu}] [expr {$py / $dbu}]]
}

# A placed clock buffer on input_net, driving a new net called name. The
# buffer is name_buffer, since a netlist can't give a net and an instance
# one name.
proc clock_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# Moves the given instance pins onto net
proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Mean location of the instances of iterms
proc centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [location_um [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Places the instances named by pattern around a point, a row apart
proc gather {pattern x y} {
    set block [ord::get_db_block]
    set row 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [free_point $x [expr {$y + 0.27 * $row}]] px py
        $inst setLocation [um $px] [um $py]
        incr row
    }
    return $row
}

# Bounding box of the instances of iterms
proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location_um [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Point of a box nearest to a point
proc nearest_in_box {box point} {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# An H-tree over a box: a buffer at the box's centre drives the centres of
# its four quarters, or of its two halves across a box more than twice as
# long as it is wide, down to levels splits. The sinks of each last box move
# to its buffer, which becomes a tap for the tree builder. Returns the tap
# nets, and the node nets of every level in ::tree_levels.
# With centre "sinks" each buffer sits at the centre of the sinks below it
# instead. Where the macros leave a box's sinks to one side, its centre can
# lie far from all of them, and a buffer there lengthens every path below.
# With centre "near" each buffer sits at the point of its sinks' bounding box
# nearest to the buffer above it, so that no branch runs past its sinks and
# back. A node that would stand less than fold um from the buffer above it is
# not built, and its branches hang on that buffer's net, since the two
# buffers would add a stage in series and no reach.
proc split_tree {name sinks box levels input_net master {depth 0} {centre box} {fold 0.0}} {
    lassign $box x0 y0 x1 y1
    set point [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    set parent [[$input_net getFirstOutput] getInst]
    lassign [location_um $parent] parent_x parent_y
    if {$centre eq "sinks"} {
        set point [centroid $sinks]
    } elseif {$centre eq "near"} {
        set point [nearest_in_box [sink_box $sinks] [list $parent_x $parent_y]]
    }
    if {$levels > 0 && [$parent getName] eq "[string range $name 0 end-3]_buffer" \
            && abs([lindex $point 0] - $parent_x) + abs([lindex $point 1] - $parent_y) < $fold} {
        set net $input_net
    } else {
        set net [clock_buffer $name $master {*}$point $input_net]
        dict lappend ::tree_levels $depth $net
    }
    if {$levels == 0} {
        move_sinks $sinks $net
        return [list $name]
    }
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set x_middle [expr {$height > 2.0 * $width ? $x1 : ($x0 + $x1) / 2.0}]
    set y_middle [expr {$width > 2.0 * $height ? $y1 : ($y0 + $y1) / 2.0}]
    set parts {}
    foreach iterm $sinks {
        lassign [location_um [$iterm getInst]] x y
        dict lappend parts [expr {$x >= $x_middle}][expr {$y >= $y_middle}] $iterm
    }
    set taps {}
    dict for {part part_sinks} $parts {
        lassign [split $part ""] east north
        set sub_box [list [expr {$east ? $x_middle : $x0}] [expr {$north ? $y_middle : $y0}] \
            [expr {$east ? $x1 : $x_middle}] [expr {$north ? $y1 : $y_middle}]]
        lappend taps {*}[split_tree ${name}_$part $part_sinks $sub_box [expr {$levels - 1}] $net $master [expr {$depth + 1}] $centre $fold]
    }
    return $taps
}
