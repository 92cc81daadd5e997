# Placed timing of one mode at SS, ideal clocks, from the placed database
source flow/config.tcl
read_kit
read_db $build_dir/place.odb
source flow/sdc_read.tcl
set_wire_parasitics
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
