# Kit and design settings for the Yosys and OpenROAD stages

set design_name isonoe_rpf
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]

# Cell flavours
# LVT comes first, so flops, ties and buffers from the tools are LVT. SLVT is
# there for the mapper and for the clock cells.
set vt_tags {L SL}
set vt_names {LVT SLVT}
set lib_dir $platform_dir/lib/NLDM

proc corner_libs {corner} {
    global lib_dir vt_names
    set libs {}
    foreach vt $vt_names {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Macros
# The fakeram and fakeregfile views are typical only, so the same Liberty
# stands for every corner.
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform_dir/lef/$master.lef
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept from the mapper and the repair
# DFFHQx4 and DFFLQx4 have no scan twin. The scan swap expects DFFHQN.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Floorplan
# Starting utilization counts cells and macros over the core. The macro
# script stops the run if the macro bands do not fit the outline.
set core_utilization 0.53
set die_aspect 1.4
set core_margin 1.08
set keepout_size 30.0
set side_margin 15.0
set macro_channel 10.0

# Routing
# Signal layers, for the router and the floorplan check
set routing_layers {M1 M7}

# Scan
# Chain ports by domain. The clock mux's own flops stay out of every chain.
set scan_chains {clk_core {0 1 2 3 4} clk_host {5 6} clk_ring {7}}
set max_chain_length 2000

# OpenROAD session start
proc read_kit {} {
    global tech_lef cell_lefs macro_lefs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs SS] $macro_libs] {
        read_liberty $lib
    }
}

# Wire parasitics for placement-stage timing
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}
