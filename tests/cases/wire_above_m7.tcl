# A routed database with the ring_in_data[1] net taken up through VIA78 to an
# M8 segment, which tests/check_floorplan.tcl must reject
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm {ring_in_data[1]}] getNet]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 124000 40000
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint 124000 44000
$encoder end
write_db $::env(BAD_DB)
