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
