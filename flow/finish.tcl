# Final database, DEF, netlists and parasitics
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl
read_kit_corners {slow SS fast FF}
read_db $build_dir/eco_clock.odb
set block [ord::get_db_block]

global_connect
check_placement
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Netlists
# The plain netlist leaves out taps and fill, which have no logic. The one
# with supply pins keeps every cell, as the layout has them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_supply.v

# Parasitics
# The kit's extraction rules have a single process corner, so every
# corner's SPEF is the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF TT} {
    write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_SS.spef
}

# Constraints
# They are read after the parasitics, so that the port budgets count from
# the registers nearest the mean clock arrival of the extracted trees.
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]

# Report
file mkdir $build_dir/reports
utl::redirectFileBegin $build_dir/reports/final.txt
puts [join [slack_lines] \n]
report_tns -max
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
utl::redirectFileEnd
