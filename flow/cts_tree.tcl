# Clock trees: trunks, the tree builder below them, macro clock pins and leaf balance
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
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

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
foreach {pattern clock} {host_reset_sync.* clk_host core_reset_sync.host_sync.* clk_host ring_reset_sync.* clk_ring} {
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
# scan_clk is no clock in the constraints that placement reads, so it got a
# small LVT port buffer there, 6 ps slower than the others' pin buffers. That
# buffer is taken out and scan_clk gets the same pin buffer as clk_fast.
set scan_net [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan_clk: [$inst getName] is not a port buffer"
    }
    set buffered [[$inst findITerm Y] getNet]
    move_sinks [lsearch -all -inline -not [$buffered getITerms] [$inst findITerm Y]] $scan_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $buffered
}
foreach port {clk_fast clk_slow scan_clk clk_ring} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {[$box xMin] / double([$block getDefUnits])}]
    set buffered [clock_buffer ${port}_pin $pin_buffer $x 2.0 $net]
    move_sinks $loads $buffered
}

# Clock gates at their registers
# The tree builder moves every clock gate to the centre of the registers that
# it drives, up to 60 um and across the middle of the core, after the gate
# H-trees below have been built on the placed positions. A gate then hangs on
# a tap of the wrong half, at the end of a long wire. Each gate is moved
# there first, so that its tap is chosen where it will stay.
set gates_moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    if {![llength $gated]} continue
    lassign [free_point {*}[centroid $gated]] x y
    $inst setLocation [um $x] [um $y]
    incr gates_moved
}
puts "Clock gates moved to their registers: $gates_moved"

# clk_core trunk and H-tree
# The trunk leaves the mux beside the keep-out and feeds the H-tree of the
# south half, and through a second buffer at the middle of the core the
# H-tree of the north half. Each H-tree spreads the clock in two levels of
# four to sixteen taps, every buffer at the centre of the sinks below it.
# The clock gates of each half have an H-tree of their own from the same
# trunk buffer, which pays for the gate's delay ahead of its gated tree.
# Its buffers stand at the point of their gates' box nearest to the buffer
# above, since the gated branches are the latest of the tree and a detour
# through the centre of a half costs them 20 to 40 ps.
set core_root [[[$block findInst {clock_mux/clk_core_combine}] findITerm Y] getNet]
set core_registers {}
set core_gates {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend core_gates $iterm
    } else {
        lappend core_registers $iterm
    }
}
set core_box [$block getCoreArea]
set core_box [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
    [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
lassign $core_box x0 y0 x1 y1
lassign [location_um [$block findInst {clock_mux/clk_core_combine}]] x y
set trunk [clock_buffer core_trunk_0 BUFx24_ASAP7_75t_SL $x [expr {$y + 2.0}] $core_root]
set y_middle [expr {($y0 + $y1) / 2.0}]
set x_middle [expr {($x0 + $x1) / 2.0}]
set north_trunk [clock_buffer core_trunk_1 BUFx24_ASAP7_75t_SL $x_middle $y_middle $trunk]
set south {}
set north {}
foreach iterm $core_registers {
    if {[lindex [location_um [$iterm getInst]] 1] < $y_middle} {
        lappend south $iterm
    } else {
        lappend north $iterm
    }
}
set ::tree_levels {}
set register_taps [concat \
    [split_tree core_tree_0 $south [list $x0 $y0 $x1 $y_middle] 2 $trunk BUFx24_ASAP7_75t_SL 1 sinks] \
    [split_tree core_tree_1 $north [list $x0 $y_middle $x1 $y1] 2 $north_trunk BUFx24_ASAP7_75t_SL 1 sinks]]
set south {}
set north {}
foreach iterm $core_gates {
    if {[lindex [location_um [$iterm getInst]] 1] < $y_middle} {
        lappend south $iterm
    } else {
        lappend north $iterm
    }
}
set gate_taps [concat \
    [split_tree core_gates_0 $south [list $x0 $y0 $x1 $y_middle] 2 $trunk BUFx16f_ASAP7_75t_SL 1 near 15.0] \
    [split_tree core_gates_1 $north [list $x0 $y_middle $x1 $y1] 2 $north_trunk BUFx16f_ASAP7_75t_SL 1 near 15.0]]
set tap_nets [concat $register_taps $gate_taps]
puts "clk_core: [llength $core_registers] registers on [llength $register_taps] taps, [llength $core_gates] clock gates on [llength $gate_taps] taps"

# Gated nets
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

# clk_host trunk and H-tree
# Every clk_host sink is in the crossing band, so the trunk climbs the hub
# west of the table macros to the band, where an H-tree over the band's
# sinks spreads the clock to its taps.
set host_net [[$block findBTerm clk_host] getNet]
set host_sinks [$host_net getITerms]
set net [clock_buffer host_pin $pin_buffer 92.0 2.0 $host_net]
set net [clock_buffer host_trunk_0 $trunk_buffer 96.0 64.0 $net]
set net [clock_buffer host_trunk_1 $trunk_buffer 104.0 134.0 $net]
set host_box [sink_box $host_sinks]
set host_taps [split_tree host_tree $host_sinks $host_box 3 $net BUFx24_ASAP7_75t_SL]
puts "clk_host: [llength $host_sinks] sinks on [llength $host_taps] taps over [format {%.1f %.1f %.1f %.1f} {*}$host_box]"

# Tree builder
# Every register tap and gated net is listed, since a net left out of the
# list gets no tree at all. The gate taps are left out on purpose: each
# drives the few clock gates of its box directly, which takes two buffered
# levels off every gated register, the latest sinks of clk_core. The names
# go in as one plain string, because a Tcl list would strip the escapes of
# their brackets.
set clock_nets [join [concat $register_taps $gated_nets $host_taps clk_ring_pin] " "]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 30 \
    -distance_between_buffers 100 -branching_point_buffers_distance 100 -apply_ndr none
puts "Tree built in [expr {[clock seconds] - $start}] s"

# Root buffers of the register taps
# The tree builder puts its root buffer right behind each tap buffer, so two
# buffers stand in series at one point. The root buffer is taken out and the
# tap drives the first level of its tree, one stage less on every register.
set removed 0
foreach name $register_taps {
    set net [$block findNet $name]
    set loads [lsearch -all -inline -not [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} continue
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm Y] getNet]
    set root_loads [lsearch -all -inline -not [$root_net getITerms] [$root findITerm Y]]
    [lindex $loads 0] disconnect
    move_sinks $root_loads $net
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr removed
}
puts "Tap root buffers taken out: $removed of [llength $register_taps]"

puts "Clock buffers resized: [size_clock_buffers]"
puts "Leaf buffers moved to their sinks: [center_leaf_buffers 10.0]"
puts "Wide leaves split: [split_wide_leaves 40.0]"

# Spaced trunk and H-tree wires
# From the mux to the taps a clock net runs up to 160 um between buffers, so
# a large part of its delay is wire. At twice the spacing it loses much of
# its coupling capacitance. A wider wire would also cut the resistance, but
# the kit allows no even multiple of the minimum width on M4 to M7, and a via
# must be as wide as the wire it lands on.
create_ndr -name clock_spaced -spacing {M4:M7 *2}
set spaced_rule [$block findNonDefaultRule clock_spaced]
set spaced_nets [list $trunk $north_trunk]
foreach name {host_pin host_trunk_0 host_trunk_1} {
    lappend spaced_nets [$block findNet $name]
}
# The register taps drive the first level of their trees across their box.
# Spaced, they crowded M6 over the west staging column, where the global
# router needed 100 extra passes and the detours cost 600 ps of setup, so
# they keep the default rule.
dict for {depth nets} $::tree_levels {
    foreach net $nets {
        if {[$net getName] ni $register_taps} {
            lappend spaced_nets $net
        }
    }
}
foreach net $spaced_nets {
    $net setNonDefaultRule $spaced_rule
}
puts "Trunk and H-tree nets at double spacing: [llength $spaced_nets]"

# The trunk and tap buffers went in at free points, not on rows, so they are
# legalized before their delays are measured.
detailed_placement

# Macro clock pins, early
# Hung at a 30 ps lead, the macros of run route-12-4 came out 17 to 80 ps
# ahead of the register mean once routed, which set the skew. They now aim
# 15 ps ahead, and the leaf balance below holds the clk_core macros 20 ps
# ahead of its target.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
hang_macro_clocks $macro_clocks [list clk_core [lsearch -all -inline $tap_nets core_tree*] clk_host $host_taps] 15e-12

# Subtree delays
# The north half's sinks sit behind the 140 um trunk to the core's middle and
# end about 50 ps after the south half's, so every H-tree node of clk_core is
# first delayed towards the latest register leaf, from the roots down. A
# BUFx4 in front of a node buffer takes about 23 ps at SS.
estimate_parasitics -placement
set latest [latest_leaf_latency $tap_nets]
dict for {depth nets} $::tree_levels {
    estimate_parasitics -placement
    delay_subtrees $nets core_* $latest 10e-12 23e-12
}
detailed_placement

# Leaf balance
# The tree builder balances each listed net on its own, so the gated trees
# and the register tree end at different times. Each leaf group is moved
# towards a target 25 ps ahead of the latest leaf, three times, since every
# move is estimated and the delay buffers are legalized after each round.
# clk_host keeps the median as its target.
# The H-tree nodes are balanced as roots too, because a macro buffer raised
# above its tap is no longer below any tap and would not be seen again.
set balance_roots $tap_nets
dict for {depth nets} $::tree_levels {
    foreach net $nets {
        if {[string match core_* [$net getName]]} {
            lappend balance_roots [$net getName]
        }
    }
}
foreach round {1 2 3} {
    estimate_parasitics -placement
    balance_leaves $balance_roots [expr {[latest_leaf_latency $tap_nets] - 25e-12}] 10e-12 20e-12
    estimate_parasitics -placement
    balance_leaves $host_taps [median_leaf_latency $host_taps] 20e-12
    detailed_placement
}

estimate_parasitics -placement
report_tree_loads $spaced_nets

# Scan chains by tap and leaf
source flow/scan_restitch.tcl
check_placement
write_db $build_dir/cts_tree.odb

puts "Clock trees in [expr {[clock seconds] - $start}] s"
