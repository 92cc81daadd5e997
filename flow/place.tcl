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
with_constant_inputs_free {
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
}
detailed_placement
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
