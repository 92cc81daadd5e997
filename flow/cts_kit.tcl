# Kit views at several corners, for the stages after placement

# Corner names and their Liberty corners, slow first
proc read_kit_corners {corners} {
    global tech_lef cell_lefs macro_lefs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners {*}[dict keys $corners]
    dict for {name corner} $corners {
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            read_liberty -corner $name $lib
        }
    }
}

# Clock wires
# Clock nets route on M6 and M7 only, whose resistance is about 12 ohm/um
# against 19 on M4 and M5, and the tree stage estimates them with those two
# layers. The platform's own estimate is 51 ohm/um.
set clock_layers {M6 M7}

proc set_clock_wire_parasitics {} {
    global clock_layers
    set_wire_parasitics
    set_wire_rc -clock -layers $clock_layers
}
