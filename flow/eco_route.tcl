# Detailed route and fill of the ECO
# A pin beside the new cells can lose its access point (DRT-1231) on a net
# that the repair did not touch, and the router stops there. make then lists
# the pin in eco_pins.txt and runs this again, and the wires of every net on
# each listed pin's cell are destroyed first.
source flow/config.tcl
source flow/route_kit.tcl
read_kit
read_db $build_dir/eco_placed.odb
set block [ord::get_db_block]
set_thread_count $::env(NUM_THREADS)
set start [clock seconds]

set pins_file $build_dir/eco_pins.txt
if {[file exists $pins_file]} {
    set file [open $pins_file]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: the cell of $pin is not in the database"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts "Wires of [$net getName] destroyed for $pin"
            }
        }
    }
}

set violations [route_and_fill eco]

set report [open $build_dir/reports/eco.txt a]
puts $report "detailed route violations: $violations"
close $report

# Parasitics for the next round
# Extracted after the database is written, as in the route stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
puts "ECO route in [expr {[clock seconds] - $start}] s"
