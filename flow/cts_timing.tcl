# Timing of the clock tree database at one corner, in a session of its own
# so that no clock latency mixes two corners
source flow/config.tcl
source flow/cts_kit.tcl
set corner $::env(TIMING_CORNER)
read_kit_corners [list [string tolower $corner] $corner]
read_db $build_dir/cts.odb
set block [ord::get_db_block]
set_clock_wire_parasitics
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set mode [file rootname [lindex [split [file tail $::env(SDC_FILE)] _] end]]
utl::redirectFileBegin $build_dir/reports/cts_timing_${mode}_$corner.txt
puts "$mode $corner"
report_tns -max
report_wns -max
report_tns -min
report_wns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
utl::redirectFileEnd
