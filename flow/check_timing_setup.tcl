# Timing setup check: every endpoint constrained, every register on exactly
# one clock, no combinational loop. Anything else is reported only.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp {unconstrained endpoint|multiple clocks|no clock|combinational loop} $setup_report]} {
    error "check_setup found unconstrained or unclocked timing"
}
