# Holds a placed or routed database and the flow settings to the floorplan
# and scan targets of the specification. Run in OpenROAD with CHECK_DB set to
# the database; every failed check is listed and the script ends in an error.
source flow/config.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# Flow settings
result settings/utilization [expr {$core_utilization == 0.53}] "starting utilization $core_utilization"
result settings/aspect [expr {$die_aspect == 1.4}] "outline aspect $die_aspect"
result settings/keepout [expr {$keepout_size == 30.0}] "keep-out $keepout_size um"
result settings/routing [expr {$routing_layers eq {M1 M7}}] "signal layers [join $routing_layers { to }]"
set chain_counts [lmap {domain ports} $scan_chains {llength $ports}]
result settings/chains [expr {$chain_counts eq {5 2 1} && $max_chain_length == 2000}] \
    "chains $chain_counts, at most $max_chain_length flops"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_height / $die_width}]
result outline [expr {abs($ratio - 1.4) <= 0.005}] [format "%.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]

# Utilization
# Filler and decap cells (CORE_SPACER) of the routed database are left out
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
result utilization [expr {$utilization >= 0.525 && $utilization <= 0.65}] \
    [format "%.1f%% of the core, from a start of 53%%, at most 65%%" [expr {100 * $utilization}]]

# Routed wires
# This OpenROAD has no getShapes on dbWire, so every routed wire is read with
# the wire decoder. Its getRect takes references that Tcl cannot pass, so the
# four offsets of a RECT patch are read from the wire's data, where the last
# three sit under operand opcodes (11).
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set via_boxes {}

proc wire_width {layer rule} {
    if {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            return [$layer_rule getWidth]
        }
    }
    return [$layer getWidth]
}

proc segment {layer width from to} {
    lassign $from x1 y1 extension1
    lassign $to x2 y2 extension2
    set half [expr {$width / 2}]
    if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x1 $y1 $extension1 $x2 $y2 $extension2] x2 y2 extension2 x1 y1 extension1
    }
    if {$y1 == $y2} {
        return [list $layer [expr {$x1 - $extension1}] [expr {$y1 - $half}] [expr {$x2 + $extension2}] [expr {$y2 + $half}]]
    }
    if {$x1 == $x2} {
        return [list $layer [expr {$x1 - $half}] [expr {$y1 - $extension1}] [expr {$x2 + $half}] [expr {$y2 + $extension2}]]
    }
    error "diagonal wire from $x1 $y1 to $x2 $y2"
}

# Shapes of one wire as {layer x1 y1 x2 y2}, vias as their metal and cut boxes
proc wire_shapes {wire} {
    global decoder opcodes via_boxes
    set shapes {}
    $decoder begin $wire
    while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH - SHORT - VWIRE - JUNCTION {
                set layer [$decoder getLayer]
                set rule NULL
                set width [$layer getWidth]
                set point {}
                if {$opcode eq "JUNCTION"} {
                    set point [list {*}[$wire getCoord [$decoder getJunctionValue]] [expr {$width / 2}]]
                }
            }
            RULE {
                set rule [[$decoder getRule] getNonDefaultRule]
                set width [wire_width $layer $rule]
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    set next [list {*}[$decoder getPoint] [expr {$width / 2}]]
                } else {
                    set next [$decoder getPoint_ext]
                }
                if {[llength $point]} {
                    lappend shapes [segment $layer $width $point $next]
                }
                set point $next
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                if {![dict exists $via_boxes $via]} {
                    dict set via_boxes $via [lmap box [$via getBoxes] {
                        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }]
                }
                lassign $point x y
                foreach box [dict get $via_boxes $via] {
                    lassign $box box_layer x1 y1 x2 y2
                    lappend shapes [list $box_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
                set bottom [$via getBottomLayer]
                set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
                set width [wire_width $layer $rule]
                set point [list $x $y [expr {$width / 2}]]
            }
            RECT {
                set index [$decoder getJunctionId]
                foreach i {1 2 3} {
                    if {[$wire getOpcode [expr {$index + $i}]] != 11} {
                        error "RECT patch at opcode $index of [[$wire getNet] getName] without its three operands"
                    }
                }
                set offsets [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]
                lassign $point x y
                lassign $offsets x1 y1 x2 y2
                lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            ITERM - BTERM {}
        }
    }
    return $shapes
}

# Keep-out
set keepout_x1 [expr {round(($die_width - 30.0) / 2 * $dbu)}]
set keepout_x2 [expr {round(($die_width + 30.0) / 2 * $dbu)}]
set keepout_y2 [expr {round(30.0 * $dbu)}]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keepout_x1 && [$box xMax] >= $keepout_x2 && [$box yMin] <= 0 && [$box yMax] >= $keepout_y2} {
        set blocked 1
    }
}
result keepout/blockage $blocked "placement blockage over the 30 x 30 um at the south middle"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x1 && [$box xMax] >= $keepout_x2 && [$box yMin] <= 0 && [$box yMax] >= $keepout_y2} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing [lmap layer {M1 M2 M3 M4 M5} {expr {$layer in $obstructed ? [continue] : $layer}}]
result keepout/obstructions [expr {![llength $missing]}] "routing obstructions on M1 to M5[expr {[llength $missing] ? ", missing $missing" : ""}]"
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 0 $keepout_x2 $keepout_y2]} {
        lappend intruders [$inst getName]
    }
}
result keepout/cells [expr {![llength $intruders]}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
# The routed wires are decoded once, here, for the keep-out and for the
# routing layers below.
set low_layers {M1 M2 M3 M4 M5}
set shapes 0
set routed_shapes 0
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [[$wire getTechLayer] getName]
            }
            if {[llength [lmap layer $layers {expr {$layer in $low_layers ? $layer : [continue]}}]] \
                && [overlaps $wire $keepout_x1 0 $keepout_x2 $keepout_y2]} {
                incr shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    set above 0
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level >= 1 && $level <= 5 && $x1 < $keepout_x2 && $keepout_x1 < $x2 && $y1 < $keepout_y2 && 0 < $y2} {
            incr shapes
        }
        if {$level > 7} {
            set above 1
        }
        incr routed_shapes
    }
    if {$signal && $above} {
        lappend high [$net getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box $keepout_x1 0 $keepout_x2 $keepout_y2]} {
                incr shapes
            }
        }
    }
}
result keepout/shapes [expr {$shapes == 0}] "$shapes wire, via or pin shapes on M1 to M5 inside, of $routed_shapes routed shapes read"

# Pin edges
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    return none
}
set edges {host_* north get_* east fill_* east ret_* west ring_* south clk_* south rst_* south scan_* south test_mode south}
set wrong {}
set fill_top 0
set get_bottom [$die yMax]
set south_reach [expr {round(40.0 * $dbu)}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    set edge [pin_edge $bterm]
    set box [$bterm getBBox]
    if {$expected eq "" || $edge ne $expected} {
        lappend wrong "$name on $edge"
    } elseif {$edge eq "south" && ([$box xMax] < $keepout_x1 - $south_reach || [$box xMin] > $keepout_x2 + $south_reach)} {
        lappend wrong "$name far from the keep-out"
    }
    if {[string match fill_* $name]} {
        set fill_top [expr {max($fill_top, [$box yMax])}]
    }
    if {[string match get_* $name]} {
        set get_bottom [expr {min($get_bottom, [$box yMin])}]
    }
}
result pins/edges [expr {![llength $wrong]}] "[llength $wrong] signal pins off their edge [lrange $wrong 0 4]"
result pins/east [expr {$get_bottom > $fill_top}] [format "get pins from %.1f um, fill pins up to %.1f um" [um $get_bottom] [um $fill_top]]

# Macros
# Every macro has its pins on its west edge in R0, so it must be R0 or MY,
# and its pin edge must face a channel of at least 10 um inside the core that
# no other macro enters.
source flow/check_macros.tcl
set channel [expr {round(10.0 * $dbu)}]
set blocked {}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation eq "R0"} {
        set x1 [expr {[$box xMin] - $channel}]
        set x2 [$box xMin]
    } elseif {$orientation eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $channel}]
    } else {
        lappend blocked "[$inst getName] in $orientation"
        continue
    }
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
        lappend blocked "[$inst getName] faces the core edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $x1 [$box yMin] $x2 [$box yMax]]} {
            lappend blocked "[$inst getName] faces [$other getName]"
        }
    }
}
result macros/orientation [expr {![llength $blocked]}] "[llength $macros] macros, [llength $blocked] with a blocked pin edge [lrange $blocked 0 3]"

# Routing layers
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > 7} {
                lappend high [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                lappend high [$bterm getName]
            }
        }
    }
}
set high [lsort -unique $high]
result routing/layers [expr {![llength $high]}] "[llength $high] signal nets or pins above M7 [lrange $high 0 4]"

# Scan chains
# Each chain is followed from its scan_in pin through buffers to one SI pin,
# on from that flop's QN, and must end at its scan_out pin.
source flow/clock_domain.tcl

proc next_in_chain {net port} {
    set visited {}
    set queue [list $net]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$port\]"} {
                lappend found end
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chained {}
foreach {domain ports} $scan_chains {
    foreach port $ports {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        set flops {}
        set fault ""
        while {$fault eq ""} {
            set next [next_in_chain $net $port]
            if {$next eq "end"} break
            if {[llength $next] != 1} {
                set fault "[llength $next] successors after [llength $flops] flops"
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $chained [$flop getName]]} {
                set fault "[$flop getName] is in two chains"
                break
            }
            dict set chained [$flop getName] $port
            set flop_domain [clock_domain [[$flop findITerm CLK] getNet]]
            if {$flop_domain ne $domain} {
                set fault "[$flop getName] is on $flop_domain"
                break
            }
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        if {$fault eq "" && [regexp {sync_stage\[0\]|reset_stage\[0\]} [[lindex $flops end] getName]]} {
            set fault "ends on a synchronizer's first stage"
        }
        result scan/chain$port [expr {$fault eq "" && [llength $flops] <= 2000}] \
            "[llength $flops] flops on $domain[expr {$fault eq "" ? "" : ", $fault"}]"
    }
}
set loose {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![dict exists $chained [$inst getName]]} {
        lappend loose [$inst getName]
    }
    if {[string match DFF* $master] && ![string match clock_mux/* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result scan/complete [expr {![llength $loose] && ![llength $plain]}] \
    "[dict size $chained] flops in chains, [llength $loose] scan flops outside them, [llength $plain] flops without scan outside the clock mux"

if {$failures} {
    error "$failures floorplan checks failed"
}
