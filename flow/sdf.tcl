# SDF of the routed layout at one corner, for the gate-level simulations
source flow/config.tcl
source flow/cts_kit.tcl

set corner $::env(SDF_CORNER)
read_kit_corners [dict create $corner $corner]
read_db $::env(SDF_DB)
read_spef -corner $corner $::env(SDF_SPEF)
source flow/sdc_read.tcl

# Mux select
# The mode SDC fixes the mux's enable flops and cuts the slow gate, and the
# delay calculation skips arcs behind a constant or a disabled cell. The
# simulation switches modes, so both gates need their delays.
foreach side {fast_on slow_on} {
    foreach pin [get_pins -of_objects [get_cells clock_mux/${side}*] -filter "direction == output"] {
        unset_case_analysis $pin
    }
}
unset_disable_timing [get_cells clock_mux/clk_slow_gate]

write_sdf -corner $corner -digits 4 -no_timestamp $::env(SDF_FILE)
puts "SDF $corner: $::env(SDF_FILE)"
