# SRAM CLOCK LEAVES
# An SRAM clock pin loads 25 fF, as much as about forty flops, so no leaf of the register tree
# can take one. The stage holds the SRAM clock pins apart while the tree builder runs, and then
# gives each macro a BUFx12 leaf of its own, fed from the net of the nearest leaf buffer of the
# ungated register tree. The macro is then clocked at the depth of the flops that feed it and
# read it.

# The leaf buffers of the ungated tree: every buffer that drives a scan flop, found by a walk
# from the clock net that passes only through buffers, never through a clock gate.
proc ungated_leaf_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        # Dummy loads that balance the tree drive nothing.
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        foreach load [$out getITerms] {
            if {![$load isOutputSignal] && [string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend found $inst
                break
            }
        }
        lappend found {*}[ungated_leaf_buffers $out]
    }
    return [lsort -unique $found]
}

# Feeds the held-apart SRAM clock pins. A macro's buffer stands halfway between the nearest
# leaf buffer and the macro's clock pin, so that the long wire is shared out.
proc clock_srams {clock_net sram_clocks} {
    set block [ord::get_db_block]
    set leaf_buffers [ungated_leaf_buffers $clock_net]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set macros [dict create]
    foreach iterm $sram_clocks {
        dict lappend macros [[$iterm getInst] getName] $iterm
    }
    set index 0
    dict for {macro pins} $macros {
        set box [[lindex $pins 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best_distance 1e12
        foreach leaf $leaf_buffers {
            lassign [$leaf getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set nearest $leaf
            }
        }
        if {$nearest eq ""} { error "no leaf buffer of the ungated tree to feed $macro" }
        set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        lassign [$nearest getLocation] x y
        $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
        $buffer setPlacementStatus PLACED
        puts [format "tree: %s clocked by %s, fed beside %s, %.1f um from its clock pin" $macro \
            [$buffer getName] [$nearest getName] [expr {$best_distance / 1e3}]]
        incr index
    }
}
