# Cell counts by kind and threshold voltage, taps and fill left out
set counts [dict create cells 0 slvt 0 flops 0 buffers 0 area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    dict incr counts cells
    if {[string match *_SL $name]} {
        dict incr counts slvt
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        dict incr counts flops
    }
    if {[string match BUF* $name]} {
        dict incr counts buffers
    }
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cells %d (flops %d, buffers %d), %.0f um2, SLVT %.1f%%" [dict get $counts cells] \
    [dict get $counts flops] [dict get $counts buffers] [dict get $counts area] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
