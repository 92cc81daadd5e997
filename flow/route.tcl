# Global route, antennas, detailed route and fill
source flow/config.tcl
source flow/cts_kit.tcl
source flow/route_kit.tcl
read_kit_corners {slow SS fast FF}

# The first route starts from the clock tree stage, and the final route from
# the clock trim, which reads the first route's parasitics.
set pass [expr {[info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : "final"}]
set source [expr {$pass eq "first" ? "cts" : "clock_trim"}]
set target [expr {$pass eq "first" ? "route_first" : "route"}]
read_db $build_dir/$source.odb
set block [ord::get_db_block]
set_clock_wire_parasitics
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_THREADS)
file mkdir $build_dir/reports
set start [clock seconds]

# Net names
# The clock tree names each of its buffers' output nets after the buffer.
# In a SPEF the inner nodes of such a net read as pins of the cell, which
# OpenSTA cannot find, so it drops them. Those nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "Nets renamed: $renamed"

# Layers
# M1 holds the cells' pins and rails, so signals start on M2. Clock nets
# keep to the clock layers, as the tree's wire estimate assumed. The
# keep-out's obstructions on M1 to M5 block both routers, and the GDS stage
# counts any shape that lies inside it.
set top_layer [lindex $routing_layers 1]
set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]

# Layer adjustments
# Over the staging columns M1 to M4 are macro obstruction and M5 and M7 run
# vertically, so M6 alone carries the outer macros' data, the retire bus and
# the fill bus across them, about 9 wires a micron against 13 free tracks.
# With the stock 0.25 on every layer M6 overflowed by 2,700 over the
# columns, and with 0.05 on M6 nothing overflows. M2 keeps a little more
# room, because the cells' pin access crowds it and it had most of the
# detailed router's first-pass violations. M7 is a few percent used.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.1

# Global route
pin_access
global_route -congestion_report_file $build_dir/reports/${target}_congestion.rpt -verbose
puts "Global route in [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
utl::redirectFileBegin $build_dir/reports/${target}_global_timing.txt
report_tns -max
report_wns -max
report_tns -min
report_wns -min
utl::redirectFileEnd

# Antennas
# The kit's LEF has no antenna rules, so nothing is found here. The step
# stays so that a LEF with rules gets its diodes.
set antenna_nets [check_antennas]
puts "Nets over the antenna ratio after global route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement
}

# Detailed route
detailed_route -output_drc $build_dir/reports/${target}_drc.rpt -verbose 1
puts "Detailed route in [expr {[clock seconds] - $start}] s"
set antenna_nets [check_antennas -report_file $build_dir/reports/${target}_antennas.txt]
puts "Nets over the antenna ratio after detailed route: $antenna_nets"

# Fill
# Every row is filled, since the n-wells must reach a tap through it.
filler_placement [fill_cells]
check_placement
global_connect
write_db $build_dir/$target.odb

# Parasitics for the ECO
# They are extracted after the database is written, because extraction drops
# the router's patches from the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$target.spef
}

# Report
utl::redirectFileBegin $build_dir/reports/$target.txt
puts "detailed route violations [route_violations $build_dir/reports/${target}_drc.rpt]"
puts "antenna nets $antenna_nets"
puts [join [slack_lines] \n]
report_tns -max
report_tns -min
report_design_area
utl::redirectFileEnd
puts "Route stage in [expr {[clock seconds] - $start}] s"
