read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$::env(DB) holds no design" }
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk"}]

# CHAINS OF HARDENED BLOCKS
# A chain that enters a hardened block at scan_in[k] leaves it at the scan_out of the
# block's chain k, with that chain's length and inversions, read from the block's own list.
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
    foreach {master file} $::env(BLOCK_CHAINS) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {![regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $line -> in out length inversions]} {
                error "$file: unparsed line '$line'"
            }
            dict set block_chains $master $in [list $out $length $inversions]
        }
        close $channel
    }
}

# STAGE SEARCH
# From a net, the next chain stage is found through buffers, inverters and lockup latches.
# Functional loads are passed over. Exactly one scan input, block scan input or scan_out port
# may be reached, else the chain is broken or forked.
proc next_stage {net} {
    set queue [list [list $net 0]]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
                lappend found [list port $bit $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $inverted}]]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend queue [list [[$inst findITerm Q] getNet] $inverted]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list block $inst $bit $inverted]
            }
        }
    }
    return $found
}

# CHAIN TRACE
set flop_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flop_total }
}

set list_file [open $out_dir/chains.txt w]
puts $list_file "# scan_in scan_out length inversions"
set members_file [open $out_dir/members.txt w]
set on_chain {}
set chain_count 0
set failures 0
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend scan_inputs [list $chain $bterm]
    }
}
foreach item [lsort -integer -index 0 $scan_inputs] {
    lassign $item chain bterm
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        puts "SCAN FAIL: scan_in\[$chain\] is not connected"
        incr failures
        continue
    }
    set length 0
    set inversions 0
    set end ""
    while {1} {
        set found [next_stage $net]
        if {[llength $found] != 1} {
            puts "SCAN FAIL: chain $chain forks or ends after $length stages: [llength $found] next stages"
            incr failures
            break
        }
        set stage [lindex $found 0]
        set kind [lindex $stage 0]
        set inversions [expr {$inversions + [lindex $stage end]}]
        if {$kind eq "port"} {
            set end [lindex $stage 1]
            break
        } elseif {$kind eq "flop"} {
            set inst [lindex $stage 1]
            if {[dict exists $on_chain [$inst getName]]} {
                puts "SCAN FAIL: [$inst getName] is on chains [dict get $on_chain [$inst getName]] and $chain"
                incr failures
                break
            }
            dict set on_chain [$inst getName] $chain
            puts $members_file "$chain [$inst getName]"
            incr length
            incr inversions
            set net [[$inst findITerm QN] getNet]
        } else {
            lassign $stage kind inst bit
            set master [[$inst getMaster] getName]
            if {![dict exists $block_chains $master $bit]} {
                puts "SCAN FAIL: no chain list for scan_in\[$bit\] of $master ([$inst getName])"
                incr failures
                break
            }
            lassign [dict get $block_chains $master $bit] out inner_length inner_inversions
            puts $members_file "$chain [$inst getName] chain $bit, $inner_length flops"
            incr length $inner_length
            incr inversions $inner_inversions
            set net [[$inst findITerm "scan_out\[$out\]"] getNet]
        }
        if {$net eq "NULL"} {
            puts "SCAN FAIL: chain $chain ends in an open pin after $length stages"
            incr failures
            break
        }
    }
    if {$end ne ""} {
        puts $list_file "$chain $end $length [expr {$inversions % 2}]"
        puts "scan chain $chain: scan_in\[$chain\] to scan_out\[$end\], $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
        incr chain_count
    }
}
close $list_file
close $members_file

set unchained [expr {$flop_total - [dict size $on_chain]}]
puts "scan flops: $flop_total, on chains: [dict size $on_chain], chains: $chain_count"
if {$unchained != 0} {
    puts "SCAN FAIL: $unchained scan flops are on no chain"
    incr failures
}
if {$chain_count == 0} {
    puts "SCAN FAIL: no chain found"
    incr failures
}

# NETLIST
# Taps, fill and decap have no function and no model, so they are left out.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend physical_only $master }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v

# BENCH PORTS
# Every input but the clocks is held at 0 unless the bench drives it.
set widths {}
set directions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
        dict set widths $name $bit
    }
    dict set directions $name [$bterm getIoType]
}
set ports [open $out_dir/ports.svh w]
puts $ports "localparam int SCAN_WIDTH = [expr {[dict get $widths scan_in] + 1}];"
dict for {name msb} $widths {
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    if {[dict get $directions $name] eq "INPUT"} {
        puts $ports "logic ${range}$name = '0;"
    } else {
        puts $ports "wire ${range}$name;"
    }
}
foreach clock $clocks {
    puts $ports "always #(CLOCK_HALF_NS) $clock = ~$clock;"
}
puts $ports "[$block getName] dut ("
puts $ports [join [lmap name [dict keys $widths] {format "  .%s(%s)" $name $name}] ",\n"]
puts $ports ");"
close $ports

if {$failures} {
    puts "SCAN FAIL: $failures faults in the chains of [$block getName]"
    exit 1
}
puts "SCAN TRACE PASS: $chain_count chains, $flop_total flops"
