# Floorplan: outline, macros, keep-out, taps, pins and power grid
source flow/config.tcl
read_kit
read_verilog $build_dir/synth.v
link_design $design_name
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline
# The core is sized from the synthesized cells and the macros, and the die,
# one margin larger all round, is a portrait rectangle.
set margin $core_margin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
# With the die height at aspect times the die width, the core width solves
# w (aspect w + 2 margin (aspect - 1)) = core area.
set linear [expr {2 * $margin * ($die_aspect - 1)}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {ceil($core_width / 0.054) * 0.054}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {ceil($die_aspect * $die_width / 0.27) * 0.27}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros, keep-out and pins
source flow/floorplan_macros.tcl
source flow/floorplan_pins.tcl

# Taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# Power grid
source flow/pdn.tcl

# Checks
# Cells are not placed yet, so the macros are checked here and everything by
# check_placement after placement.
source flow/check_macros.tcl
foreach net {VDD VSS} {
    check_power_grid -net $net
}
report_design_area

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
