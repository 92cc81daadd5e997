# Hand-off views of the final block: the LEF abstract, or the Liberty model
# of one mode at one corner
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

# One corner a session
# With several corners loaded, the fast model gets the slow corner's clock
# to output times.
set corner [lindex [split $view _] 1]
read_kit_corners [list [string tolower $corner] $corner]
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

# Ports without their driving cell
# write_timing_model counts the SDC's input driver into every arc of the
# model, which would hide hold at the top, so the command is void here.
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}

set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$view -cell_name $design_name \
    $build_dir/views/${design_name}_$view.lib
