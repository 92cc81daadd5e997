# Pin placement by interface
# Every bus is laid out in bit order, from south to north on the east and
# west edges and from west to east on the north and south edges. This order is
# the one handed to the NIC top level.

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Places pins in order along an edge, from the given start, on the layer's
# tracks. Horizontal pins (east, west) sit on M4, vertical ones on M5.
proc place_pin_row {pins edge start pitch} {
    global die_width die_height
    set track_offset 0.012
    set track_pitch 0.048
    set position $start
    foreach pin $pins {
        set on_track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            north { place_pin -pin_name $pin -layer M5 -location [list $on_track $die_height] -pin_size {0.024 0.6} -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $on_track 0] -pin_size {0.024 0.6} -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer M4 -location [list $die_width $on_track] -pin_size {0.6 0.024} -force_to_die_boundary }
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $on_track] -pin_size {0.6 0.024} -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

set pin_pitch 0.288

# Host port, north
# The request and snoop pins sit over the hub, where the request path rises,
# and each half of the response data sits over its four read data macros.
set host_middle [concat host_req_valid host_req_ready [bus host_req_data 96] \
    host_snp_valid host_snp_ready [bus host_snp_data 67] \
    host_rsp_valid host_rsp_ready [bus host_rsp_tag 15] [bus host_rsp_status 3]]
set middle_start [expr {$die_width / 2 - [llength $host_middle] * $pin_pitch / 2}]
set middle_end [place_pin_row $host_middle north $middle_start $pin_pitch]
set response_data [bus host_rsp_data 512]
place_pin_row [lrange $response_data 0 255] north [expr {$middle_start - 1.0 - 256 * $pin_pitch}] $pin_pitch
place_pin_row [lrange $response_data 256 511] north [expr {$middle_end + 1.0}] $pin_pitch

# RDMA get, east upper, level with the page table and the sequencer
set get_pins [concat get_valid get_credit [bus get_data 128]]
set get_centre [expr {$margin + $table_y + $table_height / 2}]
place_pin_row $get_pins east [expr {$get_centre - [llength $get_pins] * $pin_pitch / 2}] $pin_pitch

# RDMA fill, east lower, beside the east staging column
set fill_pins [concat [bus fill_data 512] [bus fill_tag 15] fill_valid fill_ready]
place_pin_row $fill_pins east [expr {$margin + 6.0}] $pin_pitch

# Retire, west, beside the west staging column
set retire_pins [concat [bus ret_data 512] [bus ret_addr 46] ret_last ret_valid ret_ready]
place_pin_row $retire_pins west [expr {$margin + 4.0}] $pin_pitch

# Clocks, resets and test, south, west of the keep-out
# Listed from the keep-out outwards, so the mux inputs are nearest the hub.
set south_pitch 0.864
set control_pins [concat clk_fast clk_slow scan_clk test_mode clk_host rst_core_n rst_host_n scan_en \
    [bus scan_in 8] [bus scan_out 8]]
set control_start [expr {[lindex $keepout 0] - 2.0 - [llength $control_pins] * $south_pitch}]
place_pin_row [lreverse $control_pins] south $control_start $south_pitch

# Ring, south, east of the keep-out
set ring_pins [concat clk_ring rst_ring_n ring_in_valid [bus ring_in_data 16] ring_out_valid [bus ring_out_data 16]]
place_pin_row $ring_pins south [expr {[lindex $keepout 2] + 2.0}] $south_pitch

# Every pin must have a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pin [$bterm getName] has no place"
    }
}
