# Placement, route, fill and figures for the stages after routing

# Fill and decap cells of every flavour, the largest left to the placer
proc fill_cells {} {
    global vt_tags
    set cells {}
    foreach tag $vt_tags {
        foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend cells ${kind}_ASAP7_75t_$tag
        }
    }
    return $cells
}

# Worst setup and hold slack of each corner, a line each
proc slack_lines {{corners {slow fast}}} {
    set lines {}
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        lappend lines [format "%s setup %.1f ps, hold %.1f ps" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    return $lines
}

# Violations in a detailed router's report; none if it wrote no report
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}

# Detailed placement of the named cells alone
# Every other placed cell is locked while the placer runs and gets its own
# status back afterwards.
proc place_only {names} {
    set block [ord::get_db_block]
    set moving {}
    foreach name $names {
        dict set moving $name 1
    }
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $moving $name]} continue
        dict set status $name [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    check_placement -verbose
}

# Detailed route, fill and database of an ECO stage
proc route_and_fill {stage} {
    global build_dir
    set drc_report $build_dir/reports/${stage}_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1

    filler_placement [fill_cells]
    check_placement
    global_connect
    write_db $build_dir/$stage.odb
    return [route_violations $drc_report]
}
