# Clock tree insertion and skew, one mode a session
source flow/config.tcl
source flow/cts_kit.tcl
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow SS fast FF typical TT}}]
read_kit_corners $corners
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set_clock_wire_parasitics
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    source flow/shift_gates.tcl
}

# Parasitics
# A routed layout is read with its extracted parasitics, one SPEF a corner
# (CHECK_SPEF is the path up to _CORNER.spef). Otherwise they are estimated
# from placement.
if {[info exists ::env(CHECK_SPEF)]} {
    dict for {name corner} $corners {
        read_spef -corner $name $::env(CHECK_SPEF)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set insertion_limit 350.0
set skew_limit 80.0

# Sinks
# Register and macro clock pins. The clock mux's own flops run on its input
# clocks ahead of the mux, so they belong to no tree, and clock gates are
# internal nodes of the tree.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    if {[string match clock_mux/* $name]} continue
    if {[string match ICG* [[[$pin instance] cell] name]]} continue
    dict set sinks $name $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set sinks $name [get_pins $name]
    }
}

# Late latency of the rising edge at each sink, by clock and corner
sta::worst_slack_cmd max
set latency {}
dict for {name pin} $sinks {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$edge ne "rise"} continue
        dict set latency $clock $corner $name [expr {$time * 1e12}]
    }
}

# Insertion and skew
# Skew is the spread of the late latencies over the tree's sinks at one corner.
set trees [list $core_clock clk_host clk_ring]
set failures 0
set lines {}
foreach clock $trees {
    if {![dict exists $latency $clock]} {
        puts "FAIL $mode $clock reaches no sink"
        incr failures
        continue
    }
    foreach corner [dict keys $corners] {
        if {![dict exists $latency $clock $corner]} {
            puts "FAIL $mode $clock has no latency at $corner"
            incr failures
            continue
        }
        set times [dict get $latency $clock $corner]
        set earliest {}
        set latest {}
        dict for {name time} $times {
            if {$earliest eq "" || $time < [dict get $times $earliest]} {
                set earliest $name
            }
            if {$latest eq "" || $time > [dict get $times $latest]} {
                set latest $name
            }
        }
        set insertion [dict get $times $latest]
        set skew [expr {$insertion - [dict get $times $earliest]}]
        set macro_times {}
        dict for {name time} $times {
            if {[regexp {/(clk|wclk|rclk)$} $name]} {
                lappend macro_times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
        set status [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$status eq "FAIL"} {
            incr failures
        }
        set macro_range [expr {[llength $macro_times] ? [format "%.0f to %.0f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]] : "none"}]
        puts [format "%s %-5s %-9s %-8s sinks %5d  insertion %5.0f ps  skew %4.0f ps  mean %5.0f ps  macros %s" \
            $status $mode $clock $corner [dict size $times] $insertion $skew $mean $macro_range]
        puts "     earliest $earliest, latest $latest"
    }
}

# Clock pin slew
# Only where the SDC limits the slew of a clock. Every slew violator that
# sits on a clock net of the tree counts as a miss.
set sdc_text ""
foreach file [list $::env(SDC_FILE) constraints/isonoe_rpf_common.sdc] {
    set channel [open $file]
    append sdc_text [read $channel]
    close $channel
}
if {[regexp {set_max_transition[^\n]*(-clock_path|get_clocks|all_clocks)} $sdc_text]} {
    set clock_pins {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} continue
        foreach iterm [$net getITerms] {
            dict set clock_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators -verbose
    set slew_report [sta::redirect_string_end]
    set misses 0
    foreach line [split $slew_report \n] {
        set pin [lindex $line 0]
        if {[dict exists $clock_pins $pin]} {
            puts "FAIL $mode clock pin slew: $line"
            incr misses
        }
    }
    if {$misses} {
        incr failures
    } else {
        puts "PASS $mode clock pin slew within the SDC's limit at [dict size $clock_pins] pins"
    }
} else {
    puts "NOTE $mode: the SDC sets no clock slew limit, so clock pin slew is not checked"
}

if {$failures} {
    puts "FAIL $mode: $failures misses"
    exit 1
}
puts "PASS $mode"
