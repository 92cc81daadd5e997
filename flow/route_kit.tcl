# Fill, slack and router figures for the stages after routing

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
