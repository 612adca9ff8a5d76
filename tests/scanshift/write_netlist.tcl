set chains 8
set out $::env(SCANSHIFT_OUT)
read_db $::env(SCANSHIFT_DB)
set block [ord::get_db_block]

# BROKEN CHAIN
# The middle flop of the chain loses its scan input, which then floats.
if {[info exists ::env(SCANSHIFT_BREAK)] && $::env(SCANSHIFT_BREAK) ne ""} {
    set broken $::env(SCANSHIFT_BREAK)
    set members {}
    set net [[$block findBTerm "scan_in\[$broken\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend members $iterm
                set next [[[$iterm getInst] findITerm QN] getNet]
            }
        }
        set net $next
        if {[llength $members] > 100000} break
    }
    set victim [lindex $members [expr {[llength $members] / 2}]]
    puts "scanshift: chain $broken cut at [[$victim getInst] getName], flop [expr {[llength $members] / 2 + 1}]"
    $victim disconnect
}

# CHAIN TRACE
# Buffers and inverters that repair puts on a scan net are followed, and every
# inverter counts towards the chain's polarity.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list $inst 0]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set inverting [string match INV* $master]
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [scan_loads [$output getNet]] {
                    lassign $load flop inversions
                    lappend found [list $flop [expr {$inversions + $inverting}]]
                }
                foreach bterm [[$output getNet] getBTerms] {
                    lappend found [list $bterm [expr {$inverting}]]
                }
            }
        }
    }
    return $found
}

set flop_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_total }
}

set table [open $out/chains.txt w]
set failures 0
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "scanshift: chain $chain has no scan_in net"
        incr failures
        continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set ending ""
    while {1} {
        set exits {}
        set flops {}
        foreach other [$net getBTerms] {
            if {[string match scan_out* [$other getName]]} { lappend exits [$other getName] }
        }
        foreach load [scan_loads $net] {
            lassign $load object extra
            if {![string match *dbBTerm* $object]} {
                lappend flops $load
            } elseif {[string match scan_out* [$object getName]]} {
                lappend exits [$object getName]
                incr inversions $extra
            }
        }
        if {[llength $exits] > 0} {
            set ending [join $exits]
            break
        }
        if {[llength $flops] != 1} {
            puts "scanshift: chain $chain stops after $length flops, net [$net getName] has [llength $flops] scan loads"
            break
        }
        lassign [lindex $flops 0] flop extra
        incr length
        incr inversions [expr {$extra + 1}]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $length > $flop_total} {
            puts "scanshift: chain $chain stops at [$flop getName], QN is open or the chain loops"
            break
        }
    }
    if {$ending ne "scan_out\[$chain\]"} {
        if {$ending ne ""} { puts "scanshift: chain $chain ends at $ending" }
        incr failures
        continue
    }
    incr chained $length
    puts $table "$chain $length [expr {$inversions % 2}]"
}
close $table
puts "scanshift: $flop_total scan flops, $chained in the traced chains"
if {$chained != $flop_total} {
    puts "scanshift: [expr {$flop_total - $chained}] scan flops are in no chain"
    incr failures
}

# SHIFT CONE
# Only the flops, the clock gates and the fan-in of their SI, SE and CLK pins
# and of scan_out are kept. With scan_en at 1 the models ignore D and ENA, and
# Icarus took 25 minutes to shift through the whole netlist of 116,000 cells.
set kept [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        dict set kept $inst 1
        foreach pin {SI SE CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
}
set seen [dict create]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[dict exists $kept $driver] || [[$driver getMaster] isSequential]} continue
        dict set kept $driver 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $kept $inst]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "scanshift: [dict size $kept] cells kept in the shift cone, $removed removed"

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/afs_top_scan.v

if {$failures > 0} {
    puts "scanshift: $failures chain faults in the netlist"
    exit 1
}
