# Clock tree synthesis and timing repair
source flow/config.tcl
source flow/cts_kit.tcl
source flow/cts_trunk.tcl
source flow/cts_hang.tcl
source flow/cts_balance.tcl
read_kit_corners {slow SS fast FF}
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source flow/sdc_read.tcl
set_clock_wire_parasitics
set_dont_use [get_lib_cells $dont_use]
set start [clock seconds]

set trunk_buffer BUFx16f_ASAP7_75t_SL
set pin_buffer BUFx6f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Band edges (um)
# The macro bands end at 176 um and 266 um, so every sink below 176 um is in
# the staging band and every sink above 266 um in the crossing band.
set band_tops {south 176.0 middle 266.0 north 1000.0}
proc band_of {iterm} {
    global band_tops
    set y [lindex [location_um [$iterm getInst]] 1]
    dict for {band top} $band_tops {
        if {$y < $top} {
            return $band
        }
    }
}

# Macro clock pins
# They leave the tree while it is built and join it afterwards, early in the
# window, because the macros need 55 ps of hold at every input.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# Reset synchronizers
# Each one is placed among its domain's sinks, since a synchronizer left
# beside its reset pin needs a tree branch of its own.
foreach {pattern clock} {host_reset_sync.* clk_host ring_reset_sync.* clk_ring} {
    set sinks {}
    foreach iterm [[$block findNet $clock] getITerms] {
        if {[$iterm isInputSignal] && ![string match $pattern [[$iterm getInst] getName]]} {
            lappend sinks $iterm
        }
    }
    set moved [gather $pattern {*}[centroid $sinks]]
    puts "$pattern: $moved flops moved to the centre of $clock"
}

# Pin buffers
foreach port {clk_fast clk_slow clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$box xMin] / double([$block getDefUnits])}]
    set buffered [clock_buffer ${port}_pin $pin_buffer $x 2.0 $net]
    move_sinks $loads $buffered
}

# clk_core trunk
# The trunk leaves the mux beside the keep-out, rises through the hub to the
# gap between the staging and table bands and branches there to a tap in
# each band. The south tap is fed back down from the branch, so that the
# three taps see about the same trunk delay.
set core_root [[[$block findInst {clock_mux/clk_core$_OR_.gate}] findITerm Y] getNet]
set core_registers {south {} middle {} north {}}
set core_gates {south {} middle {} north {}}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        dict lappend core_gates [band_of $iterm] $iterm
    } else {
        dict lappend core_registers [band_of $iterm] $iterm
    }
}
lassign [location_um [$block findInst {clock_mux/clk_core$_OR_.gate}]] x y
set net [clock_buffer core_trunk_0 $trunk_buffer $x [expr {$y + 2.0}] $core_root]
set net [clock_buffer core_trunk_1 $trunk_buffer 103.0 85.0 $net]
set branch [clock_buffer core_branch BUFx24_ASAP7_75t_SL 105.0 160.0 $net]

# Taps
# Each band has one tap for its registers and one for its clock gates, so
# that the gated branches can be moved apart from the registers' tree.
set tap_nets {}
foreach band {south middle north} {
    foreach {kind sinks} [list registers [dict get $core_registers $band] gates [dict get $core_gates $band]] {
        if {![llength $sinks]} continue
        lassign [centroid $sinks] x y
        set tap [clock_buffer core_${band}_${kind} $trunk_buffer $x $y $branch]
        move_sinks $sinks $tap
        lappend tap_nets [$tap getName]
        puts "clk_core $band $kind: [llength $sinks] sinks, tap at [format {%.1f %.1f} $x $y]"
    }
}

# Gated nets
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# clk_host trunk
# Every clk_host sink is in the crossing band, so the trunk climbs the hub
# west of the table macros to a single tap there.
set host_net [[$block findBTerm clk_host] getNet]
set host_sinks [$host_net getITerms]
set net [clock_buffer host_pin $pin_buffer 92.0 2.0 $host_net]
set net [clock_buffer host_trunk_0 $trunk_buffer 96.0 64.0 $net]
set net [clock_buffer host_trunk_1 $trunk_buffer 104.0 134.0 $net]
set net [clock_buffer host_trunk_2 $trunk_buffer 104.0 204.0 $net]
lassign [centroid $host_sinks] x y
set host_tap [clock_buffer host_tap $trunk_buffer $x $y $net]
move_sinks $host_sinks $host_tap
puts "clk_host: [llength $host_sinks] sinks, tap at [format {%.1f %.1f} $x $y]"

# Tree builder
# Every tap and gated net is listed, since a net left out of the list gets
# no tree at all. The names go in as one plain string, because a Tcl list
# would strip the escapes of their brackets.
set clock_nets [join [concat $tap_nets $gated_nets host_tap clk_ring_pin] " "]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -branching_point_buffers_distance 100 -apply_ndr none
puts "Tree built in [expr {[clock seconds] - $start}] s"

puts "Clock buffers resized: [size_clock_buffers]"

# Macro clock pins, early
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_macro_clocks $macro_clocks {clk_core {core_south_registers core_middle_registers core_north_registers} clk_host {host_tap}}

# Leaf balance
# The tree builder balances each listed net on its own, so the gated trees
# and the three bands end at different times. Each is moved towards the
# median of the tree, three times, since every move is estimated.
foreach round {1 2 3} {
    foreach roots [list $tap_nets {host_tap}] {
        estimate_parasitics -placement
        balance_leaves $roots [median_leaf_latency $roots] 20e-12
    }
}

# The live select launches into the mux's first flop on the falling edge of
# its source, half a cycle after a rising edge that reaches the select only
# through the whole tree. Its flop is clocked from the branch instead, and
# hold repair covers the paths out of it.
foreach inst [$block getInsts] {
    if {[string match mode_ctrl.select_slow* [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $branch
        puts "[$inst getName] clocked from [$branch getName]"
    }
}
write_db $build_dir/cts_tree.odb

# Constraints again with the tree
# The port budgets now count from the mean arrival of each clock.
set ::clock_tree_built 1
source flow/sdc_read.tcl
set_propagated_clock [all_clocks]

# Timing repair at both corners
estimate_parasitics -placement
repair_design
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
