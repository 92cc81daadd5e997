# Timing repair after the clock trees
source flow/config.tcl
source flow/cts_kit.tcl
read_kit_corners {slow SS fast FF}
read_db $build_dir/cts_tree.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_clock_wire_parasitics
set_dont_use [get_lib_cells $dont_use]
set start [clock seconds]

# Constraints again with the tree
# The port budgets now count from the mean arrival of each clock.
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
with_constant_inputs_free {
    repair_design
}
repair_timing -setup -setup_margin 0
# Hold repair may stop at its buffer limit with endpoints left. That is
# reported, not fatal, so that the tree and its timing can be judged.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 30} message]} {
    puts "Hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
source flow/check_timing_setup.tcl
write_db $build_dir/cts.odb

# Report
estimate_parasitics -placement
file mkdir $build_dir/reports
utl::redirectFileBegin $build_dir/reports/cts_timing.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
source flow/report_cells.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd
puts "Clock trees and repair in [expr {[clock seconds] - $start}] s"
