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
# The platform estimates clock wires at 51 ohm/um. The trees are routed on
# M5 and above, which have 19 ohm/um or less.
proc set_clock_wire_parasitics {} {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
}
