# Reads the mode's SDC. A name in it that matches nothing stops the flow,
# because OpenSTA only warns and drops the constraint.
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        error "SDC: $message"
    }
    ::sta::sta_warn_only $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_only ::sta::sta_warn

# Electrical repair of the test inputs
# buffer_ports and repair_design pass over every net that case analysis holds
# constant, and every mode holds scan_en and test_mode constant. Left so, the
# nets behind them are never rebuffered after the tree stage moves their
# loads (three scan enable pins of the host reset synchronizer, 347 ps against
# 320 at sign-off). The case of every constant input is lifted while the body
# runs, and set again after it.
proc with_constant_inputs_free {body} {
    set held {}
    foreach port [all_inputs] {
        set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        if {$value eq "0" || $value eq "1"} {
            lappend held $port $value
        }
    }
    foreach {port value} $held {
        unset_case_analysis $port
    }
    uplevel 1 $body
    foreach {port value} $held {
        set_case_analysis $value $port
    }
    return [llength $held]
}
