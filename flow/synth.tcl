# Synthesis of isonoe_rpf at the slow corner
yosys -import
source flow/config.tcl

set rtl_files $::env(RTL_FILES)
set period_ps 1111
file mkdir $build_dir/reports

# Libraries
# Macros come in as black boxes from their Liberty.
set slow_libs [corner_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
# The clock gate wrapper is read as a black box and mapped onto the kit's
# integrated clock gate, since its latch model has no place in the netlist.
read_slang --top $design_name -G SLOTS=$::env(SLOTS) --keep-hierarchy --ignore-assertions \
    --blackboxed-module rpf_clock_gate {*}$rtl_files
hierarchy -check -top $design_name
techmap -map flow/clock_gate_map.v

# The clock mux is kept whole, so the mapper can't merge its gating into the
# logic around it. The synchronizers stay separate modules until the end,
# because flat synthesis merges two synchronizers of one signal, and the
# constraints name each of them.
setattr -mod -set keep_hierarchy 1 rpf_clock_mux* rpf_sync* rpf_reset_sync*
hierarchy -top $design_name

# Flops take the names of the registers they drive.
synth -top $design_name -flatten -noabc
yosys rename -wire
opt -purge

# Flops
# DFFHQx4 is left out, so every rising-edge flop becomes DFFHQN and the
# scan swap can replace it in place.
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# Logic
# No adder map: the ripple full adders of the kit are too slow at 900 MHz.
setundef -zero
set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args \
    $design_name rpf_sync* rpf_reset_sync*

# The clock mux is mapped gate for gate, so its gating stays as written and
# the case analysis on its enables stops the idle sources at an AND gate.
# Its two OR gates become one OR3, the single combining cell of the plan.
extract_reduce {rpf_clock_mux*/t:$_OR_}
opt_clean rpf_clock_mux*
techmap -map flow/clock_mux_map.v rpf_clock_mux*
check -assert -mapped rpf_clock_mux*

# Each source's gating cell is named after its clock, so the constraints can
# find it.
foreach source {clk_fast clk_slow scan_clk} {
    set gate [string trim [tee -q -s result.string select -list rpf_clock_mux*/w:$source %co1 rpf_clock_mux*/t:AND2* %i]]
    if {[llength $gate] != 1} {
        error "clock mux: expected one gating cell on $source, found [llength $gate]"
    }
    set module [lindex [split $gate /] 0]
    yosys cd $module
    yosys rename [lindex [split $gate /] 1] ${source}_gate
    yosys cd ..
}
set gate [string trim [tee -q -s result.string select -list rpf_clock_mux*/w:clk_core %ci1 rpf_clock_mux*/t:OR3* %i]]
if {[llength $gate] != 1} {
    error "clock mux: expected one combining cell on clk_core, found [llength $gate]"
}
yosys cd [lindex [split $gate /] 0]
yosys rename [lindex [split $gate /] 1] clk_core_combine
yosys cd ..

# Inverting gates on the clock path
# The OR3 passes a falling edge about 19 ps later than a rising one at SS,
# which takes as much off every low phase of clk_core. The gates become NAND2
# and the combining cell a NAND3, which is the same function as long as each
# gate feeds the combining cell alone. Both edges then pass within about
# 2 ps of each other, and a rising edge about 10 ps sooner.
set module [lindex [split $gate /] 0]
foreach source {clk_fast clk_slow scan_clk} {
    set loads [string trim [tee -q -s result.string select -list $module/${source}_gate %co2 $module/t:* %i $module/${source}_gate %d]]
    if {$loads ne "$module/clk_core_combine"} {
        error "clock mux: ${source}_gate drives $loads, not the combining cell alone"
    }
}
yosys cd $module
chtype -set NAND2x2_ASAP7_75t_SL clk_fast_gate clk_slow_gate scan_clk_gate
chtype -set NAND3x2_ASAP7_75t_SL clk_core_combine
yosys cd ..

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
setattr -mod -unset keep_hierarchy rpf_sync* rpf_reset_sync*
flatten
opt_clean -purge

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
