# SCAN FLOPS
# The flow's scan_replace fails on this kit, so every plain flop is replaced
# here by the scan flop of the same drive and threshold, under the same name.
# SDFH has QN only, like the DFFHQN that synthesis leaves, so D and QN keep
# their nets. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing, so the scan flops have no enable"
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "not scannable: [$inst getName] ($master)"
        incr plain
    }
}
puts "scan: $swapped flops replaced by SDFH"
if {$plain > 0} {
    error "$plain flops or latches have no scan twin"
}
