# BUFFER TREES
# Shared by the levels' global route stages, which rebuild a reset net that placement buffered
# as a chain into a tree of tiles.

# A standard cell's pin counts at the cell's centre, a macro's or a partition's at the pin.
proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The buffers below a net, through buffers only, and the other pins that they feed.
proc buffered_loads {net} {
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [buffered_loads [[$inst findITerm Y] getNet]] more_buffers more_loads
            lappend buffers {*}$more_buffers
            lappend loads {*}$more_loads
        } else {
            lappend loads $iterm
        }
    }
    return [list $buffers $loads]
}

# Each tile of the given size gets one buffer on the load nearest its centre. The buffers'
# input pins are returned as the loads of the next level.
proc feed_tiles {loads tile master prefix} {
    set block [ord::get_db_block]
    set size [ord::microns_to_dbu $tile]
    set tiles [dict create]
    foreach iterm $loads {
        lassign [iterm_centre $iterm] x y
        dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
    }
    set inputs {}
    set index 0
    dict for {key members} $tiles {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set best 1e18
        foreach member $members {
            set distance [expr {abs([lindex $member 1] - $centre_x) + abs([lindex $member 2] - $centre_y)}]
            if {$distance < $best} {
                set best $distance
                set site [lrange $member 1 2]
            }
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation {*}$site
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
    }
    return $inputs
}

# A reset input that placement buffered as a chain: the port's input buffer keeps driving,
# the chain's buffers go, and the gates are fed again through a tree of BUFx4f leaves on 20 um
# tiles, BUFx12f trunks on 80 um tiles and one BUFx12f root.
proc rebuild_input_tree {port} {
    set block [ord::get_db_block]
    set driver ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set driver [$inst findITerm Y]
        }
    }
    if {$driver eq ""} { error "input tree: $port drives no input buffer" }
    lassign [buffered_loads [$driver getNet]] buffers loads
    set names [lmap buffer $buffers {$buffer getName}]
    if {[llength $names]} { remove_buffers {*}$names }
    set db [ord::get_db]
    set level1 [feed_tiles $loads 20.0 [$db findMaster BUFx4f_ASAP7_75t_L] ${port}_leaf]
    set level2 [feed_tiles $level1 80.0 [$db findMaster BUFx12f_ASAP7_75t_L] ${port}_trunk]
    set level3 [feed_tiles $level2 1000.0 [$db findMaster BUFx12f_ASAP7_75t_L] ${port}_root]
    foreach iterm $level3 { $iterm connect [$driver getNet] }
    puts "input tree: $port, [llength $names] chain buffers removed, [llength $loads] loads on [llength $level1] leaf,\
        [llength $level2] trunk and [llength $level3] root buffers"
}
