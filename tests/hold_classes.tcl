# Hold endpoints of the clock tree database by path class, one mode a session
source flow/config.tcl
source flow/cts_kit.tcl
read_kit_corners {fast FF}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set mode $::env(HOLD_MODE)
set_clock_wire_parasitics
set ::clock_tree_built 1
source flow/sdc_read.tcl

# With HOLD_GATES_OPEN (shift mode) the case on scan_en is moved from the
# port to the flops' SE pins. OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, so the registers behind the gates are untimed
# in shift unless the gates' SE is left free.
if {[info exists ::env(HOLD_GATES_OPEN)]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SE"]
    set mode "$mode, gates open"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair margin
# Taken from the repair stage itself, so that the counts follow its setting.
set repair_script [expr {[info exists ::env(HOLD_REPAIR_SCRIPT)] ? $::env(HOLD_REPAIR_SCRIPT) : "flow/cts.tcl"}]
set file [open $repair_script]
set text [read $file]
close $file
if {![regexp -- {repair_timing -hold[^\n]*-hold_margin ([0-9.]+)} $text -> margin]} {
    puts "FAIL $mode: no -hold_margin on repair_timing -hold in $repair_script"
    exit 1
}

# Tree node names
# The tap of a sink is the first H-tree node above it, which is the last
# level for most sinks. Some clock gates hang on a higher level.
proc tap_of {clock_pins} {
    foreach name $clock_pins {
        if {[regexp {^((core_tree|core_gates)_[01](_[01]{2})*|host_tree(_[01]{2})+)_buffer/Y$} $name -> tap]} {
            return $tap
        }
        if {$name eq "clk_ring_pin_buffer/Y"} {
            return clk_ring_pin
        }
    }
    return none
}

proc tree_kind {tap} {
    switch -glob $tap {
        core_gates* {return gates}
        core_tree* {return registers}
        host_tree* {return host}
        clk_ring_pin {return ring}
    }
    return $tap
}

proc node_kind {name} {
    if {[regexp {^(core_tree|core_gates|host_tree)[_01]*_buffer/} $name -> tree]} {
        return "H-tree"
    }
    if {[regexp {^(core_trunk|clock_mux/|clk_[a-z]+_pin_buffer|host_pin|host_trunk)} $name]} {
        return trunk
    }
    if {[regexp {^clk_[a-z]+$|^scan_clk$} $name]} {
        return trunk
    }
    return "below tap"
}

proc is_register {instance} {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]}]
}

proc is_macro {instance} {
    return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

proc is_clock_gate {instance} {
    return [string match ICG* [[[sta::sta_to_db_inst $instance] getMaster] getName]]
}

# Launch and capture clock paths
# A path's pins run from the endpoint back to the clock source, so the pins
# after the startpoint are the launch clock path.
proc clock_path_names {pins} {
    lmap pin $pins {sta::get_full_name $pin}
}

proc common_node {launch capture} {
    set launch [lreverse $launch]
    set capture [lreverse $capture]
    set common ""
    foreach a $launch b $capture {
        if {$a ne $b} break
        set common $a
    }
    return $common
}

# Endpoints under the margin
set path_limit [expr {[info exists ::env(HOLD_PATH_LIMIT)] ? $::env(HOLD_PATH_LIMIT) : 1000000}]
set path_ends [find_timing_paths -path_delay min -group_path_count $path_limit -endpoint_path_count 1 -slack_max $margin]
set endpoints {}
foreach path_end $path_ends {
    set end_pin [$path_end pin]
    set end_name [sta::get_full_name $end_pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $endpoints $end_name] && [dict get $endpoints $end_name slack] <= $slack} continue
    set path [$path_end path]
    set pins [$path pins]
    set start_pin [[$path start_path] pin]
    set start_name [sta::get_full_name $start_pin]
    set start_index [lsearch -exact [clock_path_names $pins] $start_name]
    set launch [clock_path_names [lrange $pins [expr {$start_index + 1}] end]]
    set capture {}
    if {[$path_end target_clk_path] ne "NULL"} {
        set capture [clock_path_names [[$path_end target_clk_path] pins]]
    }
    set end_instance [$end_pin instance]
    set start_instance [$start_pin instance]
    set end_port [$end_pin port_name]
    set skew [expr {[$path_end clk_skew] * 1e12}]

    # Class
    set branch -
    if {[$start_pin is_top_level_port]} {
        set class "port, from input"
        set branch [regsub {\[.*} $start_name ""]
    } elseif {[$end_pin is_top_level_port]} {
        set class "port, to output"
        set branch [regsub {\[.*} $end_name ""]
    } elseif {[is_macro $end_instance]} {
        set class "into macro"
        set branch [[[sta::sta_to_db_inst $end_instance] getMaster] getName]
    } elseif {[is_macro $start_instance]} {
        set class "from macro to register"
    } elseif {[is_clock_gate $end_instance]} {
        set class "clock gate enable"
    } elseif {![is_register $start_instance] || ![is_register $end_instance]} {
        set class "other: [[[sta::sta_to_db_inst $start_instance] getMaster] getName] to [[[sta::sta_to_db_inst $end_instance] getMaster] getName]"
    } elseif {[lindex $launch end] ne [lindex $capture end]} {
        set class "across clocks"
    } else {
        if {$end_port eq "SI"} {
            set class "scan hop"
        } else {
            set class "register"
        }
        if {[lindex $launch 1] eq [lindex $capture 1]} {
            set branch "same leaf"
        } elseif {[tap_of $launch] eq [tap_of $capture]} {
            set branch "same tap"
        } else {
            set kinds [lsort -unique [list [tree_kind [tap_of $launch]] [tree_kind [tap_of $capture]]]]
            set branch "[join $kinds +] taps, [node_kind [common_node $launch $capture]]"
        }
    }
    if {$class eq "register"} {
        set class [expr {$branch eq "same leaf" ? "register, one leaf" : "register, across leaves"}]
    }
    dict set endpoints $end_name [dict create slack $slack class $class branch $branch skew $skew]
}

# Independent counts
# Every endpoint's own worst hold slack, outside the path search above.
set violating 0
set under_margin 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$slack < 0} {
        incr violating
    }
    if {$slack < $margin} {
        incr under_margin
    }
}

# Table by class
set totals {}
dict for {name entry} $endpoints {
    dict with entry {
        set key [list $class $branch]
        foreach field {negative under tns worst count skew} {
            if {![dict exists $totals $key $field]} {
                dict set totals $key $field [expr {$field eq "worst" ? 1e9 : 0}]
            }
        }
        dict set totals $key count [expr {[dict get $totals $key count] + 1}]
        dict set totals $key skew [expr {[dict get $totals $key skew] + $skew}]
        if {$slack < $margin} {
            dict set totals $key under [expr {[dict get $totals $key under] + 1}]
        }
        if {$slack < 0} {
            dict set totals $key negative [expr {[dict get $totals $key negative] + 1}]
            dict set totals $key tns [expr {[dict get $totals $key tns] + $slack}]
        }
        dict set totals $key worst [expr {min([dict get $totals $key worst], $slack)}]
    }
}

puts "MODE $mode  database $::env(HOLD_DB)  corner FF  margin $margin ps"
puts [format "%-24s %-28s %8s %8s %11s %8s %9s" class branch "<0" "<margin" "TNS ps" "worst" "mean skew"]
set sum_negative 0
set sum_under 0
foreach key [lsort [dict keys $totals]] {
    dict with totals $key {
        puts [format "%-24s %-28s %8d %8d %11.1f %8.1f %9.1f" {*}$key $negative $under $tns $worst [expr {$skew / $count}]]
        incr sum_negative $negative
        incr sum_under $under
    }
}
puts [format "%-53s %8d %8d" "sum of classes" $sum_negative $sum_under]
puts [format "%-53s %8d %8d" "all endpoints" $violating $under_margin]

# Endpoint list, for the repair attribution
if {[info exists ::env(HOLD_ENDPOINTS)]} {
    set file [open $::env(HOLD_ENDPOINTS) w]
    dict for {name entry} $endpoints {
        puts $file [list $name [dict get $entry class] [dict get $entry branch] [format %.2f [dict get $entry slack]] [format %.2f [dict get $entry skew]]]
    }
    close $file
}

# Repair buffers by class
# Each hold buffer is followed through any hold buffers after it to the pins
# that it delays. Where such a pin is not itself an endpoint, the search goes
# on through logic for a few levels, and a buffer that reaches several
# classes is shared out evenly between them.
if {[info exists ::env(HOLD_REPAIRED_DB)]} {
    set repaired_db [odb::dbDatabase_create]
    odb::read_db $repaired_db $::env(HOLD_REPAIRED_DB)
    set repaired [[$repaired_db getChip] getBlock]
    set classes {}
    dict for {name entry} $endpoints {
        dict set classes $name [dict get $entry class]
    }
    set buffers {}
    set count 0
    foreach inst [$repaired getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        incr count
        set found {}
        set frontier [list [[$inst findITerm Y] getNet]]
        set seen {}
        for {set level 0} {$level < 12 && [dict size $found] == 0 && [llength $frontier] > 0} {incr level} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
                dict set seen [$net getId] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set pin_name [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
                    if {[dict exists $classes $pin_name]} {
                        dict set found [dict get $classes $pin_name] 1
                    } else {
                        set master [$load getMaster]
                        if {[$master isBlock] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]] || [string match ICG* [$master getName]]} continue
                        foreach output [$load getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
                foreach bterm [$net getBTerms] {
                    set pin_name [$bterm getName]
                    if {[dict exists $classes $pin_name]} {
                        dict set found [dict get $classes $pin_name] 1
                    }
                }
            }
            set frontier $next
        }
        if {[dict size $found] == 0} {
            dict set found "not under the margin at FF" 1
        }
        set share [expr {1.0 / [dict size $found]}]
        foreach class [dict keys $found] {
            if {![dict exists $buffers $class]} {
                dict set buffers $class 0.0
            }
            dict set buffers $class [expr {[dict get $buffers $class] + $share}]
        }
    }
    puts "REPAIR $::env(HOLD_REPAIRED_DB)  hold buffers $count"
    set total 0.0
    foreach class [lsort [dict keys $buffers]] {
        puts [format "  %-40s %8.1f" $class [dict get $buffers $class]]
        set total [expr {$total + [dict get $buffers $class]}]
    }
    puts [format "  %-40s %8.1f" "sum" $total]
}

# Counts must agree
if {$sum_negative != $violating || $sum_under != $under_margin} {
    puts "FAIL $mode: classes hold $sum_negative and $sum_under endpoints, the design $violating and $under_margin"
    exit 1
}
puts "PASS $mode: every endpoint under the margin is in one class"
