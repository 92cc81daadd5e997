# A placed database with host_req_valid moved to the west edge, which
# tests/check_floorplan.tcl must reject
read_db $::env(GOOD_DB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name host_req_valid -layer M4 -location [list 0 [expr {[$die dy] / 2000.0}]] \
    -pin_size {0.6 0.024} -force_to_die_boundary
write_db $::env(BAD_DB)
