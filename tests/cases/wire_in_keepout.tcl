# A routed database with an M3 stub of the ring_in_data[0] net inside the
# keep-out, which tests/check_floorplan.tcl must reject
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {ring_in_data[0]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint 117000 2000
$encoder addPoint 117000 6000
$encoder end
write_db $::env(BAD_DB)
