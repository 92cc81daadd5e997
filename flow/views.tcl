# Hand-off views of the final block: the LEF abstract, the constraints of a
# mode, or the Liberty model of one mode at one corner
source flow/config.tcl
source flow/cts_kit.tcl
set view $::env(VIEW)
file mkdir $build_dir/views

if {$view eq "lef"} {
    read_db $build_dir/final.odb
    set lef $build_dir/views/$design_name.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Keep-out
    # The abstract covers every used layer whole. The keep-out is opened
    # again on its layers, so that the top can route its monitor there.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set keepout {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict set keepout [[$box getTechLayer] getName] \
            [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set layer ""
    set edited {}
    foreach line $lines {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend edited $line
        } elseif {[regexp {^\s*RECT\s+0 0 \S+ \S+ ;} $line] && [dict exists $keepout $layer]} {
            lassign [dict get $keepout $layer] x1 y1 x2 y2
            foreach piece [list [list 0 0 $x1 $height] [list $x2 0 $width $height] [list $x1 $y2 $x2 $height] \
                    [list $x1 0 $x2 $y1]] {
                lassign $piece left bottom right top
                if {$right > $left && $top > $bottom} {
                    lappend edited [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
                }
            }
        } else {
            lappend edited $line
        }
    }
    set file [open $lef w]
    puts -nonewline $file [join $edited "\n"]
    close $file
    exit
}

# Constraints of a mode
# Both corners are loaded, so that the port budgets count from the register
# nearest the mean clock arrival at SS and at FF, as in the final report.
if {[string match sdc_* $view]} {
    set mode [string range $view 4 end]
    read_kit_corners {slow SS fast FF}
    read_db $build_dir/final.odb
    read_spef -corner slow $build_dir/final_SS.spef
    read_spef -corner fast $build_dir/final_FF.spef
    set ::clock_tree_built 1
    source flow/sdc_read.tcl
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 3 $build_dir/views/${design_name}_$mode.sdc
    exit
}

# One corner a session
# With several corners loaded, the fast model gets the slow corner's clock
# to output times.
set corner [lindex [split $view _] 1]
read_kit_corners [list [string tolower $corner] $corner]
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

# Constraints without port drivers
# write_timing_model counts the driving cell of an input into every arc of
# the model, through the clock pins too, which would hide hold at the top.
# set_driving_cell is void while the SDC is read, under both of its names.
foreach command {::sta::set_driving_cell ::set_driving_cell} {
    rename $command ${command}_kept
    proc $command {args} {}
}
set ::clock_tree_built 1
source flow/sdc_read.tcl
foreach command {::sta::set_driving_cell ::set_driving_cell} {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]

# An input with a driver has a slew at the port, so stop if one is left.
foreach port [get_ports -filter "direction == input"] {
    if {[get_property $port slew_max] > 0} {
        error "[get_full_name $port] still has a driving cell"
    }
}

write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
    $build_dir/views/${design_name}_$view.lib
