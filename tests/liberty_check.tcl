# Liberty models of one mode and corner against the block's own timing
# Role block runs in openroad on the final database and writes the block's
# figures and a wrapper netlist. Role model runs in sta on the setup or the
# hold model and compares the figures of that kind.
set role $::env(CHECK_ROLE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set tolerance 0.01

set core_clock [dict get {400g clk_fast 200g clk_slow shift scan_clk} $mode]

# Inputs by clock
# One or two ports of every interface, at both ends of the wide buses, and
# the first core, host and ring scan chains. Every output is compared.
set input_ports {
    host_req_valid clk_host  host_req_data[95] clk_host  host_rsp_ready clk_host
    fill_valid core  fill_data[0] core  fill_data[511] core  get_credit core  ret_ready core
    ring_in_valid clk_ring  scan_in[0] core  scan_in[5] clk_host  scan_in[7] clk_ring
}
set input_ports [string map [list core $core_clock] $input_ports]

# Figures in ps, one line each: kind port clock transition value. A missing
# path is written as "none", so that the comparison reports it.
proc write_figure {file kind port clock transition value} {
    puts $file [list $kind $port $clock $transition $value]
}

if {$role eq "block"} {
    source flow/config.tcl
    source flow/cts_kit.tcl
    read_kit_corners [list [string tolower $corner] $corner]
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)

    # The views are written without port drivers, so the block is timed
    # without them too. A model that still counts a driver then shows as a
    # difference at the clock pins.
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
    if {$mode eq "shift"} {
        source flow/shift_gates.tcl
    }
    set_propagated_clock [all_clocks]

    # The SDC sets the output load after the parasitics were read, and such a
    # load is timed wrongly until they are read again.
    read_spef $::env(CHECK_SPEF)

    set file [open $out/block.txt w]
    foreach clock [all_clocks] {
        write_figure $file period - [get_name $clock] - [get_property $clock period]
    }

    # Input to register
    # The setup that the pin sees is the data delay from the pin, less the
    # capture clock's delay from its pin, plus the register's setup, and hold
    # the reverse. The worst of every register that the pin reaches counts.
    foreach {port clock} $input_ports {
        foreach side {max min} kind {input_setup input_hold} {
            foreach transition {rise fall} {
                set worst none
                foreach path_end [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] \
                        -path_delay $side -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$path_end is_check]} {
                        continue
                    }
                    set data_delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
                    set clock_delay [$path_end target_clk_delay]
                    if {$side eq "max"} {
                        set value [expr {$data_delay - $clock_delay + [$path_end margin]}]
                    } else {
                        set value [expr {$clock_delay - $data_delay + [$path_end margin]}]
                    }
                    if {$worst eq "none" || $value > $worst} {
                        set worst $value
                    }
                }
                write_figure $file $kind $port $clock $transition [expr {$worst eq "none" ? "none" : [sta::time_sta_ui $worst]}]
            }
        }
    }

    # Register to output
    # The latest arrival at the pin for the setup model, and the earliest, over
    # every launching register with early clock and data, for the hold model.
    # Every clock rises at 0, so an arrival is the delay from the launching
    # edge. An output that no clock reaches is written as unclocked.
    foreach port [get_ports -filter "direction == output"] {
        set clocked 0
        foreach clock [all_clocks] {
            set arrivals {}
            foreach side {max min} kind {output_late output_early} {
                foreach transition {rise fall} {
                    set arrival none
                    foreach path_end [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                            -group_path_count 1] {
                        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                    }
                    lappend arrivals $kind $transition $arrival
                }
            }
            if {[llength [lsearch -all -exact $arrivals none]] == 4} {
                continue
            }
            set clocked 1
            foreach {kind transition arrival} $arrivals {
                write_figure $file $kind [get_full_name $port] [get_name $clock] $transition $arrival
            }
        }
        if {!$clocked} {
            write_figure $file unclocked [get_full_name $port] - - -
        }
    }

    # Input to output
    # Every such path of the block needs a combinational arc in the model.
    set through {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max \
            -group_path_count 20 -endpoint_path_count 1] {
        set start [[$path_end path] start_path]
        set delay [expr {[$path_end data_arrival_time] - [$start arrival]}]
        lappend through [get_full_name [$start pin]] [get_full_name [$path_end pin]] $delay
    }
    foreach {start end delay} $through {
        write_figure $file through "$start>$end" - - [sta::time_sta_ui $delay]
    }
    close $file

    # Wrapper with the block's ports, for the model session
    set block [ord::get_db_block]
    set widths {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set base [regsub {\[\d+\]$} $name ""]
        set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index + 1 : 0}]
        dict set directions $base [string tolower [$bterm getIoType]]
        dict set widths $base [expr {max($bit, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    }
    set file [open $out/wrapper.v w]
    puts $file "module liberty_check_top ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $base] $range$base;"
    }
    puts $file "  $design_name block ([join [lmap base [dict keys $widths] {format ".%s(%s)" $base $base}] {, }]);"
    puts $file "endmodule"
    close $file
    exit
}

# Model session
set model $::env(CHECK_MODEL)
set kinds [dict get {setup {input_setup output_late through} hold {input_hold output_early}} $model]
read_liberty $::env(CHECK_LIB)
read_verilog $out/wrapper.v
link_design liberty_check_top
set load $::env(CHECK_LOAD)

set figures {}
set unclocked {}
set file [open $out/block.txt]
while {[gets $file line] >= 0} {
    lassign $line kind port clock transition value
    if {$kind eq "period"} {
        create_clock -name $clock -period $value [get_ports $clock]
    } elseif {$kind eq "unclocked"} {
        lappend unclocked $port
    } elseif {$kind in $kinds} {
        dict set figures [list $kind $port $clock] $transition $value
    }
}
close $file
# Propagated, as at the top. With ideal clocks sta takes the model's clock
# tree insertion off every arc.
set_propagated_clock [all_clocks]
foreach {port clock} $input_ports {
    set_input_delay 0 -clock $clock [get_ports $port]
}
# Each output is constrained on the clocks that reach it in the block only.
# An output delay on another clock makes sta pick a later launching edge of
# the common period as the latest arrival.
foreach key [dict keys $figures] {
    lassign $key kind port clock
    if {[string match output_* $kind]} {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
}
set_load $load [all_outputs]

# The model's figure as the top sees it, with ideal clocks and no input delay
proc model_figure {kind port clock transition} {
    set side [expr {$kind in {input_setup output_late} ? "max" : "min"}]
    if {[string match output_* $kind]} {
        set path_ends [find_timing_paths -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $side]
    } else {
        set path_ends [find_timing_paths -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    }
    if {![llength $path_ends]} {
        return none
    }
    set path_end [lindex $path_ends 0]
    set arrival [$path_end data_arrival_time]
    if {[string match output_* $kind]} {
        return [sta::time_sta_ui $arrival]
    }
    # Setup is captured one period after the launching edge, hold at it
    set edge [$path_end target_clk_edge]
    set required [expr {[$path_end data_required_time] - [$edge time]}]
    if {$kind eq "input_setup"} {
        set period [[$edge clock] period]
        return [sta::time_sta_ui [expr {$arrival - $required + $period}]]
    }
    return [sta::time_sta_ui [expr {$required - $arrival}]]
}

set failed 0
set kind_worst {}
set passed {}
if {$model eq "setup" && ![llength [lsearch -all -index 0 [dict keys $figures] through]]} {
    puts "NOTE $mode $corner: the block has no path from an input to an output"
}

# Outputs without a clock in the block, and arcs that the block lacks
set output_kind [lindex $kinds 1]
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        if {[dict exists $figures [list $output_kind $name $clock_name]]} {
            continue
        }
        foreach transition {rise fall} {
            if {[llength [find_timing_paths -from $clock -${transition}_to $port -unconstrained]]} {
                puts "FAIL $mode $corner $output_kind $name ($clock_name): $transition in the model, not in the block"
                incr failed
            }
        }
    }
    if {$name in $unclocked} {
        puts "NOTE $mode $corner: $name is reached by no clock in the block or the model"
    }
}

dict for {key transitions} $figures {
    lassign $key kind port clock
    if {$kind eq "through"} {
        lassign [split $port >] from to
        set path_ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max -unconstrained]
        if {[llength $path_ends]} {
            puts "PASS $mode $corner through $from to $to: the model has the path"
        } else {
            puts "FAIL $mode $corner through $from to $to: the block has the path and the model has none"
            incr failed
        }
        continue
    }
    set worst_error -1
    set summary {}
    set missing {}
    dict for {transition block_value} $transitions {
        set model_value [model_figure $kind $port $clock $transition]
        if {$block_value eq "none" || $model_value eq "none"} {
            lappend missing "$transition [expr {$block_value eq "none" ? "not in the block" : "not in the model"}]"
            continue
        }
        set error [expr {abs($model_value - $block_value) / max(abs($block_value), 1e-3)}]
        set worst_error [expr {max($worst_error, $error)}]
        lappend summary [format "%s %.2f/%.2f" $transition $block_value $model_value]
    }
    if {$worst_error >= 0 && (![dict exists $kind_worst $kind] || $worst_error > [dict get $kind_worst $kind])} {
        dict set kind_worst $kind $worst_error
    }
    set label "$mode $corner $kind $port ($clock)"
    if {[llength $missing]} {
        puts "FAIL $label: [join $missing {, }]"
        incr failed
    } elseif {$worst_error > $tolerance} {
        puts [format "FAIL %s: block/model ps %s, off by %.2f%%" $label [join $summary {, }] [expr {100 * $worst_error}]]
        incr failed
    } elseif {[string match output_* $kind]} {
        lassign [expr {[dict exists $passed $kind] ? [dict get $passed $kind] : {0 -1 -}}] count worst worst_port
        if {$worst_error > $worst} {
            set worst $worst_error
            set worst_port $port
        }
        dict set passed $kind [list [incr count] $worst $worst_port]
    } else {
        puts [format "PASS %s: block/model ps %s, within %.2f%%" $label [join $summary {, }] [expr {100 * $worst_error}]]
    }
}

# Outputs are many, so only their misses are listed one by one
dict for {kind result} $passed {
    lassign $result count worst worst_port
    puts [format "PASS %s %s %s: %d outputs within %.2f%% (worst at %s)" $mode $corner $kind $count [expr {100 * $worst}] \
        $worst_port]
}
dict for {kind worst} $kind_worst {
    puts [format "FIGURE liberty_%s_%s_%s_worst_pct %.2f" $mode $corner $kind [expr {100 * $worst}]]
}
exit [expr {$failed ? 1 : 0}]
