# SCAN SWAP
# Each DFFHQNxN becomes the SDFHxN of the same threshold flavour. Both have only QN, so D,
# CLK and QN keep their nets, and SE joins the scan enable. SI stays open until stitching.
# The kit's scan flop has two pins more, which dbInst swapMaster refuses, so each flop is
# created anew under its own name.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        error "scan enable port $enable_port has no net"
    }
    set swapped 0
    set unswapped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
            set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
            set name [$inst getName]
            set nets {}
            foreach pin {D CLK QN} {
                dict set nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set flop [odb::dbInst_create $block $scan_master $name]
            dict for {pin net} $nets {
                if {$net ne "NULL"} {
                    [$flop findITerm $pin] connect $net
                }
            }
            [$flop findITerm SE] connect $enable
            incr swapped
        } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            lappend unswapped "[$inst getName] ($master_name)"
        }
    }
    puts "scan swap: $swapped flops on $enable_port"
    foreach entry $unswapped {
        puts "scan swap: left out $entry"
    }
    return $swapped
}

# CHAIN LINKS
# Shared by both levels' stitching. The net on the chain's scan_in pin, made if the pin has
# none.
proc chain_head {port} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$port\]"] eq "NULL"} {
        error "scan ports of chain $port are missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $net
    }
    return $net
}

# The flop's scan input joins the previous net, and its QN net, made if it has none, is the
# next link.
proc link_scan_flop {inst previous} {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
        $qn connect $net
    }
    return $net
}

# The tie that held scan_out low in the netlist is cut loose and removed, and the pin takes
# the chain's last net.
proc close_chain {port last} {
    set scan_out [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        remove_dangling_drivers $tied
    }
    $scan_out connect $last
}


# SCAN STITCHING
# The flops are ordered along a serpentine of horizontal strips from the south-east corner,
# where the scan pins are, and the order is cut into equal chains. SDFH has only QN, so every
# stage inverts: a chain of odd length delivers scan_in inverted at scan_out.
proc stitch_scan_chains {chain_count strip_height report_file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set strip [expr {round($strip_height * 1000)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "[$inst getName] is already stitched"
        }
        lassign [$inst getLocation] x y
        set band [expr {($y - [$core yMin]) / $strip}]
        set key [expr {$band % 2 == 0 ? -$x : $x}]
        lappend flops [list $band $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "only $total scan flops for $chain_count chains"
    }

    set out [open $report_file w]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [lrange $flops $first $last]
        set first [expr {$last + 1}]

        set previous [chain_head $chain]
        foreach member $members {
            set inst [lindex $member 3]
            set previous [link_scan_flop $inst $previous]
            puts $out "$chain [$inst getName]"
        }
        close_chain $chain $previous
        puts "scan chain $chain: [llength $members] flops"
    }
    close $out
}

# Removes tie cells and buffers whose outputs no longer reach anything, back along the net.
proc remove_dangling_drivers {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    foreach inst $drivers {
        set name [[$inst getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF|HB)} $name]} {
            error "[$inst getName] ($name) drives the tied scan_out net"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling_drivers $input
        }
    }
    odb::dbNet_destroy $net
}
