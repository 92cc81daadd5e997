# Placement: scan swap, timing-driven global placement, chain stitching,
# repair and detailed placement
source flow/config.tcl
read_kit
read_db $build_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops
# The swap makes new instances, so the SDC is read after it: exceptions
# read before would still point at the old flops.
source flow/scan_swap.tcl
global_connect
source flow/sdc_read.tcl
set_wire_parasitics
set_dont_use [get_lib_cells $dont_use]

# Global placement
# One timing-driven pass, at 30% overflow, because each pass rebuffers every
# net and takes minutes.
global_placement -timing_driven -density 0.60 -timing_driven_net_reweight_overflow 30
source flow/scan_stitch.tcl
write_db $build_dir/global_place.odb

# Port buffers, electrical repair and detailed placement
# scan_en and test_mode are constant in every mode's case analysis, and both
# buffer_ports and repair_design pass over constant nets, which would leave
# scan_en unbuffered on every SE pin. The case is lifted while they run.
set held {}
foreach port {scan_en test_mode} {
    lappend held $port [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
}
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

source flow/check_timing_setup.tcl

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
file mkdir $build_dir/reports
utl::redirectFileBegin $build_dir/reports/place_timing.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
source flow/report_cells.tcl
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
set file [open $build_dir/reports/place_timing.txt]
puts [join [lrange [split [read $file] \n] 0 9] \n]
close $file

write_db $build_dir/place.odb
write_def $build_dir/place.def
