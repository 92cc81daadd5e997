# Scan flop swap, before placement
# OpenROAD's scan_replace fails on this kit, so each DFFHQN is replaced in the
# database by the SDFH of the same drive, on the same nets, with SE on scan_en.
# The clock mux's own flops stay out of the chains, as they must: their clocks
# are the mux inputs, not a domain clock.

source flow/clock_domain.tcl

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach domain [dict keys $scan_chains] {
    dict set scan_flops $domain {}
}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
    set name [$inst getName]
    if {[string match clock_mux/* $name]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_flops $domain]} {
        error "$name is clocked from $domain, which has no scan chain"
    }
    set location [$inst getLocation]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    dict lappend scan_flops $domain $name
}
dict for {domain names} $scan_flops {
    puts "Scan flops on $domain: [llength $names]"
}
