# Hand-off views of the final block: the LEF abstract, the constraints of a
# mode, or the setup and hold Liberty models of one mode at one corner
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

# Constraints without port drivers and loads
# write_timing_model counts the driving cell of an input into every arc of
# the model, through the clock pins too, which would hide hold at the top.
# It also lifts the set_load of the outputs but keeps the delays already
# computed with it, so their load tables would count that load twice. Both
# commands are void while the SDC is read, under both of their names, and
# the model's load tables add the top's load once.
set voided {::sta::set_driving_cell ::set_driving_cell ::sta::set_load ::set_load}
foreach command $voided {
    rename $command ${command}_kept
    proc $command {args} {}
}

# Derates of the SDC, noted for the annotation below
set derates {}
proc note_derate {args} {
    set side ""
    set kinds {}
    set factor ""
    set cells {}
    foreach arg $args {
        switch -- $arg {
            -early - -late {
                set side [string range $arg 1 end]
            }
            -cell_delay {
                lappend kinds cell
            }
            -net_delay {
                lappend kinds net
            }
            default {
                if {[string is double -strict $arg]} {
                    set factor $arg
                } elseif {[string match -* $arg]} {
                    error "views: set_timing_derate $arg is not carried into the SDF annotation"
                } else {
                    set cells [lmap cell $arg {get_name $cell}]
                }
            }
        }
    }
    if {$side eq "" || ![llength $kinds] || $factor eq ""} {
        error "views: set_timing_derate $args needs -early or -late, -cell_delay or -net_delay, and a factor"
    }
    foreach kind $kinds {
        if {$kind eq "net" && [llength $cells]} {
            error "views: set_timing_derate -net_delay on cells is not carried into the SDF annotation"
        }
        foreach cell [expr {[llength $cells] ? $cells : "*"}] {
            dict set ::derates $kind $cell $side $factor
        }
    }
}
foreach command {::sta::set_timing_derate ::set_timing_derate} {
    rename $command ${command}_kept
    proc $command {args} "note_derate {*}\$args\n${command}_kept {*}\$args"
}

set ::clock_tree_built 1
source flow/sdc_read.tcl
foreach command [concat $voided {::sta::set_timing_derate ::set_timing_derate}] {
    rename $command {}
    rename ${command}_kept $command
}
set_propagated_clock [all_clocks]
puts "Derates: $derates"
if {[lindex [split $view _] 0] eq "shift"} {
    source flow/shift_gates.tcl
}

# An input with a driver has a slew at the port, so stop if one is left.
foreach port [get_ports -filter "direction == input"] {
    if {[get_property $port slew_max] > 0} {
        error "[get_full_name $port] still has a driving cell"
    }
}

# Derated delays as annotation
# write_timing_model sets every set_timing_derate aside while it builds the
# model, so the model had the block's delays without on-chip variation. The
# session's delays are written to SDF instead, scaled there by the SDC's
# derates (early on the min value, late on the max value), and read back
# without the derates. Timing checks stay calculated.
set sdf_dir $build_dir/views_sdf
file mkdir $sdf_dir
set plain $sdf_dir/${design_name}_$view.sdf
set derated $sdf_dir/${design_name}_${view}_derated.sdf
write_sdf -digits 6 -no_timestamp $plain

proc derate_of {kind cell side} {
    foreach key [list $cell *] {
        if {[dict exists $::derates $kind $key $side]} {
            return [dict get $::derates $kind $key $side]
        }
    }
    return 1.0
}

# The delays of one IOPATH or INTERCONNECT line scaled
proc derate_line {line early late} {
    set pattern {\(([-0-9.e]+):[-0-9.e]*:([-0-9.e]+)\)}
    set scaled ""
    set last 0
    foreach {whole low high} [regexp -all -inline -indices $pattern $line] {
        append scaled [string range $line $last [expr {[lindex $whole 0] - 1}]]
        set low [expr {[string range $line {*}$low] * $early}]
        set high [expr {[string range $line {*}$high] * $late}]
        append scaled [format "(%.6f::%.6f)" $low $high]
        set last [expr {[lindex $whole 1] + 1}]
    }
    if {!$last} {
        error "views: no delay in the SDF line $line"
    }
    return $scaled[string range $line $last end]
}

set in [open $plain]
set out [open $derated w]
set in_checks 0
set cell_type ""
while {[gets $in line] >= 0} {
    # Instance names with a hierarchy divider in them are escaped by the
    # writer and then not found by the reader.
    set line [string map {"\\/" /} $line]

    if {$in_checks} {
        if {[regexp {^\s*\)\s*$} $line]} {
            set in_checks 0
        }
        continue
    }
    if {[regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
        set in_checks 1
    } elseif {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell_type]} {
        puts $out $line
    } elseif {[regexp {^(\s*\(COND )(.*)$} $line -> head condition] && ![string match "*IOPATH*" $condition]} {
        # The reader splits a condition at its blanks and then matches no
        # sdf_cond of the kit, so they are taken out.
        puts $out $head[string map {" " ""} $condition]
    } elseif {[regexp {^\s*\(IOPATH } $line]} {
        puts $out [derate_line $line [derate_of cell $cell_type early] [derate_of cell $cell_type late]]
    } elseif {[regexp {^\s*\(INTERCONNECT } $line]} {
        puts $out [derate_line $line [derate_of net * early] [derate_of net * late]]
    } elseif {[regexp {^\s*\((INCREMENT|PORT|DEVICE|PATHPULSE|COND|CONDELSE)\M} $line]} {
        error "views: SDF line not understood: $line"
    } else {
        puts $out $line
    }
}
close $in
close $out

unset_timing_derate
sta::with_output_to_variable messages [list read_sdf $derated]
if {[regexp {WARNING|ERROR} $messages]} {
    error "views: read_sdf $derated\n$messages"
}
sta::with_output_to_variable report {report_annotated_delay}
if {![regexp {\n\s+(\d+)\s+(\d+)\s+(\d+)\s*\n} $report -> total annotated missing] || $missing != 0 || $total == 0} {
    error "views: not every delay is annotated from $derated\n$report"
}
puts "SDF annotation: $annotated of $total delays from $derated"
file delete $plain $derated

# Setup model
set setup_lib $build_dir/views/${design_name}_${view}_setup.lib
write_timing_model -library_name ${design_name}_${view}_setup -cell_name $design_name $setup_lib

# Earliest and latest arrival at every output
# write_timing_model builds its setup and hold arcs from max and min paths,
# but its clock to output arcs from the latest arrival alone. The hold model
# is the setup model with each clock to output table moved by the gap between
# the earliest and the latest arrival of that output, clock and edge. The
# earliest arrival is the minimum over every launching register, with early
# clock and data, as a hold check at the top sees it. A second model written
# on early delays alone would take the latest of the early paths, which is
# wrong at outputs with several launching registers (host_req_ready).
set shifts {}
foreach clock [all_clocks] {
    set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
    foreach port [get_ports -filter "direction == output"] {
        foreach transition {rise fall} {
            set arrivals {}
            foreach side {min max} {
                foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                        -group_path_count 1] {
                    dict set arrivals $side [sta::time_sta_ui [$path_end data_arrival_time]]
                }
            }
            if {[dict size $arrivals] == 1} {
                error "views: [get_full_name $port] has a $transition arrival from [get_name $clock] on one side only"
            }
            if {[dict size $arrivals]} {
                dict set shifts [list [get_full_name $port] $clock_pin $transition] \
                    [expr {[dict get $arrivals min] - [dict get $arrivals max]}]
            }
        }
    }
}

# Hold model
set hold_lib $build_dir/views/${design_name}_${view}_hold.lib
set in [open $setup_lib]
set out [open $hold_lib w]
set pin ""
set related ""
set arc ""
set table ""
set used {}
while {[gets $in line] >= 0} {
    switch -regexp -matchvar fields -- $line {
        {^(\s*library\s*\()[^)]*(\).*)$} {
            set line [lindex $fields 1]${design_name}_${view}_hold[lindex $fields 2]
        }
        {^\s*pin\("([^"]+)"\)} {
            set pin [lindex $fields 1]
        }
        {^\s*timing\(\)} {
            set related ""
            set arc ""
        }
        {^\s*related_pin : "([^"]+)"} {
            set related [lindex $fields 1]
        }
        {^\s*timing_type : (\w+)} {
            set arc [lindex $fields 1]
            if {$arc ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
                error "views: the hold model has no early delay for the $arc arc of $pin"
            }
        }
        {^\s*(\w+)\(\w+\) \{} {
            set table [lindex $fields 1]
        }
        {^(\s*values\(")([^"]*)(".*)$} {
            if {$arc eq "rising_edge" && $table in {cell_rise cell_fall}} {
                set key [list $pin $related [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
                if {![dict exists $shifts $key]} {
                    error "views: no earliest arrival for the $table arc of $pin from $related"
                }
                set shift [dict get $shifts $key]
                set values [lmap value [split [lindex $fields 2] ,] {format %.5f [expr {$value + $shift}]}]
                set line [lindex $fields 1][join $values ,][lindex $fields 3]
                dict set used $key 1
            }
        }
    }
    puts $out $line
}
close $in
close $out
if {[dict size $used] != [dict size $shifts]} {
    error "views: [expr {[dict size $shifts] - [dict size $used]}] output arrivals have no arc in $setup_lib"
}
puts "Hold model: [dict size $used] clock to output tables moved, by [format %.2f [tcl::mathfunc::min {*}[dict values $shifts]]] to [format %.2f [tcl::mathfunc::max {*}[dict values $shifts]]] ps"
