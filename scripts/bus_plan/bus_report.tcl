set out $::env(OUT)
set failures 0
file mkdir [file dirname $out]

proc fail {message} {
    global failures
    puts "BUS FAIL: $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "BUS RESULT: $failures failures"
        exit 1
    }
    puts "BUS REPORT PASS"
    exit 0
}

# INPUTS
foreach name {DB NETLIST BUSES} {
    if {![file readable $::env($name)] || ![file size $::env($name)]} {
        fail "missing $name: $::env($name)"
        finish
    }
}
source $::env(BUSES)
if {[catch {read_db $::env(DB)} message]} {
    fail "database not read: $message"
    finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(DB) holds no design"
    finish
}
puts "BUS INPUT database $::env(DB) [clock format [file mtime $::env(DB)] -format {%Y-%m-%d %H:%M}]"
puts "BUS INPUT netlist $::env(NETLIST) [clock format [file mtime $::env(NETLIST)] -format {%Y-%m-%d %H:%M}]"

proc name {object} { return [string map {\\ {}} [$object getName]] }
proc um {dbu} { return [format %.1f [expr {$dbu / 1000.0}]] }

# PARTITIONS AND REGIONS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tmr_part"} { dict set partitions [name $inst] $inst }
}
set partitions [dict create {*}[lsort -stride 2 -index 0 [dict get $partitions]]]
if {[dict keys $partitions] ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "partition instances are {[dict keys $partitions]}, not u_part0 to u_part3"
    finish
}
set outlines {}
dict for {part inst} $partitions {
    set box [$inst getBBox]
    dict set outlines $part [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "BUS PARTITION $part [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set die [$block getDieArea]
lassign [dict get $outlines u_part0] west_edge - centre_west
lassign [dict get $outlines u_part1] centre_east - east_edge

proc region {x y} {
    global outlines west_edge centre_west centre_east east_edge
    dict for {part box} $outlines {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return $part }
    }
    if {$x <= $west_edge} { return "west strip" }
    if {$x >= $east_edge} { return "east strip" }
    if {$x >= $centre_west && $x <= $centre_east} { return "centre column" }
    return spine
}

proc inst_region {inst} {
    set box [$inst getBBox]
    return [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return "west edge" }
    if {[$box xMax] >= [$die xMax]} { return "east edge" }
    if {[$box yMax] >= [$die yMax]} { return "north edge" }
    if {[$box yMin] <= [$die yMin]} { return "south edge" }
    return "no edge"
}

# CELLS
# Registers are the kit's flops and latches, clock gates included. Macros and the partitions
# end a leg like a register.
proc kind {inst} {
    set master [$inst getMaster]
    if {[$master getName] eq "tmr_part"} { return partition }
    if {[$master isBlock]} { return macro }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} { return register }
    return logic
}

proc signal {iterm} {
    return [expr {[$iterm getSigType] ni {POWER GROUND CLOCK} && [$iterm getNet] ne "NULL"}]
}

# A register is entered at D and left at Q or QN. Its scan, enable, reset and clock pins
# belong to no bus.
proc data_in {iterm} { return [expr {[[$iterm getMTerm] getName] eq "D"}] }

# ENDS
# An end is a list {kind object}: port and a block term, pin and a partition's instance term,
# register and an instance.
proc find_ends {kind patterns} {
    global block partitions
    set found {}
    switch $kind {
        ports {
            foreach bterm [$block getBTerms] {
                foreach pattern $patterns {
                    if {[regexp $pattern [name $bterm]]} { lappend found [list port $bterm]; break }
                }
            }
        }
        pins -
        all_pins {
            dict for {part inst} $partitions {
                foreach iterm [$inst getITerms] {
                    if {$kind eq "pins" && ![signal $iterm]} continue
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
                    foreach pattern $patterns {
                        if {[regexp $pattern [[$iterm getMTerm] getName]]} { lappend found [list pin $iterm]; break }
                    }
                }
            }
        }
        regs {
            foreach inst [$block getInsts] {
                if {[kind $inst] ne "register"} continue
                foreach pattern $patterns {
                    if {[regexp $pattern [name $inst]]} { lappend found [list register $inst]; break }
                }
            }
        }
    }
    return $found
}

# GRAPH
# Nets one register stage on from a set of ends, with the registers, pins, ports and macros
# met there. Going forward, an end is left at its outputs; going back, at its data inputs.
proc end_nets {end direction} {
    lassign $end kind object
    set nets {}
    switch $kind {
        port { lappend nets [$object getNet] }
        pin { lappend nets [$object getNet] }
        macro -
        register {
            foreach iterm [$object getITerms] {
                if {![signal $iterm]} continue
                if {$direction eq "forward" && [$iterm isOutputSignal]} { lappend nets [$iterm getNet] }
                if {$direction eq "back" && [$iterm isInputSignal] && ($kind eq "macro" || [data_in $iterm])} { lappend nets [$iterm getNet] }
            }
        }
    }
    return $nets
}

# Returns {nets ends}: the nets of one stage and the ends that close it.
proc stage {starts direction} {
    set queue {}
    foreach end $starts { lappend queue {*}[end_nets $end $direction] }
    set seen [dict create]
    set ends [dict create]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$direction eq "forward"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {OUTPUT INOUT}} { dict set ends [list port $bterm] 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![signal $iterm]} continue
                set inst [$iterm getInst]
                switch [kind $inst] {
                    logic {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [signal $out]} { lappend queue [$out getNet] }
                        }
                    }
                    register { if {[data_in $iterm]} { dict set ends [list register $inst] 1 } }
                    partition { dict set ends [list pin $iterm] 1 }
                    macro { dict set ends [list macro $inst] 1 }
                }
            }
        } else {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} { dict set ends [list port $bterm] 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] || ![signal $iterm]} continue
                set inst [$iterm getInst]
                switch [kind $inst] {
                    logic {
                        foreach in [$inst getITerms] {
                            if {[$in isInputSignal] && [signal $in]} { lappend queue [$in getNet] }
                        }
                    }
                    register { dict set ends [list register $inst] 1 }
                    partition { dict set ends [list pin $iterm] 1 }
                    macro { dict set ends [list macro $inst] 1 }
                }
            }
        }
    }
    return [list [dict keys $seen] [dict keys $ends]]
}

# Stages from the start ends until every far end that can be reached is, at most four. Returns
# {stages nets starts ends}: the register stages the leg passes, counting a partition pin as
# a register and a port as none, the nets on the way, and the ends at either side that the
# leg joins.
proc leg {starts targets} {
    set target_set [dict create]
    foreach end $targets { dict set target_set $end 1 }
    set front $starts
    set levels {}
    for {set depth 1} {$depth <= 4} {incr depth} {
        lassign [stage $front forward] nets ends
        lappend levels $nets
        set reached [lmap end $ends { expr {[dict exists $target_set $end] ? $end : [continue]} }]
        if {[llength $reached]} break
        set front [lmap end $ends { expr {[lindex $end 0] eq "register" ? $end : [continue]} }]
        if {![llength $front]} break
    }
    if {![llength $reached]} { return {} }

    # Back from the far ends reached, to keep only the nets and starts on the way
    set back_front $reached
    set on_way {}
    set joined_starts {}
    set start_set [dict create]
    foreach end $starts { dict set start_set $end 1 }
    for {set level [expr {[llength $levels] - 1}]} {$level >= 0} {incr level -1} {
        lassign [stage $back_front back] nets ends
        set forward [dict create]
        foreach net [lindex $levels $level] { dict set forward $net 1 }
        foreach net $nets { if {[dict exists $forward $net]} { lappend on_way $net } }
        if {$level == 0} {
            set joined_starts [lmap end $ends { expr {[dict exists $start_set $end] ? $end : [continue]} }]
        } else {
            set back_front [lmap end $ends { expr {[lindex $end 0] eq "register" ? $end : [continue]} }]
        }
    }
    set stages [expr {[llength $levels] - 1}]
    set first [lindex $starts 0 0]
    set last [lindex $targets 0 0]
    if {$first in {register pin} && $last in {register pin}} { incr stages }
    return [list $stages [lsort -unique $on_way] $joined_starts $reached]
}

# A traced end: the ends met first from the other side, registers, pins and macros alike. A
# register with an enable holds its value through its own D, so the other side's own
# registers are left out.
proc trace_from {ends direction} {
    lassign [stage $ends $direction] nets found
    return [lmap end $found { expr {[lindex $end 0] ne "port" && $end ni $ends ? $end : [continue]} }]
}

# WIRES
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set segments {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $segments
}

# A segment lies over a partition where it overlaps the outline shrunk by the pin depth, so
# that the stubs onto the partition's own pins don't count.
set pin_depth 0
dict for {part inst} $partitions {
    foreach iterm [$inst getITerms] {
        if {![signal $iterm]} continue
        set box [$iterm getBBox]
        set pin_depth [expr {max($pin_depth, [$box dx], [$box dy])}]
    }
    break
}
set inset [expr {$pin_depth + 500}]
puts "BUS FIGURE partition_inset_um [um $inset]"

proc over_partition {segment} {
    global outlines inset
    lassign $segment layer x1 y1 x2 y2
    dict for {part box} $outlines {
        lassign $box px1 py1 px2 py2
        set across [expr {min($x2, $px2 - $inset) - max($x1, $px1 + $inset)}]
        set along [expr {min($y2, $py2 - $inset) - max($y1, $py1 + $inset)}]
        if {$across > 0 && $along > 0} { return [expr {max($across, $along)}] }
    }
    return 0
}

# CLOCKS
# A register's clock is the port its clock pin is reached from, through buffers, inverters
# and clock gates.
proc clock_of {inst} {
    global clock_roots
    set net ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { set net [$iterm getNet] }
    }
    for {set depth 0} {$depth < 64 && $net ne "" && $net ne "NULL"} {incr depth} {
        if {[info exists clock_roots($net)]} { return $clock_roots($net) }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [set clock_roots($net) [name [lindex $bterms 0]]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return unknown
}

# NETLIST
# The netlist must be the database's, so every register of a bus is looked up in it.
set handle [open $::env(NETLIST)]
set netlist_cells [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> cell]} { dict set netlist_cells $cell 1 }
}
close $handle
puts "BUS FIGURE netlist_instances [dict size $netlist_cells]"
if {![dict size $netlist_cells]} {
    fail "no instance read from $::env(NETLIST)"
    finish
}
proc in_netlist {inst} {
    global netlist_cells
    return [dict exists $netlist_cells [name $inst]]
}

# FLAT TIMING
# The bus table of each session of the flat run, the worst over all partitions.
proc flat_slack {mode corner check bus} {
    set file $::env(FLAT_RUN)/${mode}_$corner/buses.csv
    if {![file readable $file] || ![file readable [file dirname $file]/summary.txt]} { return [list missing $file] }
    set handle [open [file dirname $file]/summary.txt]
    set summary [read $handle]
    close $handle
    if {![regexp -line {^FLAT (PASS|RESULT: .*)$} $summary]} { return [list unfinished [file dirname $file]] }
    set handle [open $file]
    set header [gets $handle]
    set found {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name place kind slack
        if {$name eq $bus && $place eq "all" && $kind eq $check} { set found $slack }
    }
    close $handle
    if {$header ne "bus,partition,check,slack_ps,startpoint,endpoint"} { return [list unparsed $file] }
    if {$found eq ""} { return [list absent $file] }
    return [list ok $found]
}

# Places by count, the count left out where there is one place. The four pin edges read as
# one.
proc places {counts} {
    set merged [dict create]
    dict for {place count} $counts {
        if {[regexp {^u_part\d pins$} $place]} { set place "partition pins" }
        dict incr merged $place $count
    }
    if {[dict size $merged] == 1} { return [lindex [dict keys $merged] 0] }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [dict get $merged]]
    return [join [lmap {place count} $ranked { string cat $place " " $count }] {, }]
}

# Every signal wire over a partition, whatever bus it belongs to
set all_over [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach segment [wire_segments $net] {
        set crossing [over_partition $segment]
        if {$crossing > 0} { dict incr all_over [lindex $segment 0] $crossing }
    }
}
puts "BUS FIGURE signal_wire_over_partitions_um [expr {[dict size $all_over] ? [join [lmap {layer length} $all_over { string cat $layer " " [um $length] }] {, }] : 0}]"

# BUSES
set report [open $out w]
puts $report [join {bus bits start end layers over_partition spine_nets stages setup_ss_ps hold_ff_ps} \t]
foreach {bus definition} $buses {
    set legs [dict get $definition legs]
    set stage_counts {}
    set all_nets {}
    set start_regions {}
    set end_regions {}
    set first_starts {}
    set first_ends {}
    set first_nets {}
    set ports 0
    set pins 0
    set clocks {}
    set broken 0
    set count [llength $legs]
    for {set index 0} {$index < $count} {incr index} {
        set spec [lindex $legs $index]
        lassign $spec from_kind from_patterns to_kind to_patterns
        # A leg that starts where the one before ends continues it, so the bus starts at the
        # first of them and ends at the last.
        set continues [expr {$index > 0 && $from_kind ne "trace" && [lrange [lindex $legs $index-1] 2 3] eq [lrange $spec 0 1]}]
        set continued [expr {$index < $count - 1 && $to_kind ne "trace" && [lrange [lindex $legs $index+1] 0 1] eq [lrange $spec 2 3]}]
        set starts [expr {$from_kind eq "trace" ? {} : [find_ends $from_kind $from_patterns]}]
        set targets [expr {$to_kind eq "trace" ? {} : [find_ends $to_kind $to_patterns]}]
        foreach {kind patterns} [list $from_kind $from_patterns $to_kind $to_patterns] {
            if {$kind eq "ports"} { incr ports [llength [find_ends ports $patterns]] }
            if {$kind eq "pins"} { incr pins [llength [find_ends all_pins $patterns]] }
        }
        if {$from_kind ne "trace" && ![llength $starts]} { fail "$bus: nothing matches $from_kind {$from_patterns}"; set broken 1; break }
        if {$to_kind ne "trace" && ![llength $targets]} { fail "$bus: nothing matches $to_kind {$to_patterns}"; set broken 1; break }
        if {$from_kind eq "trace"} { set starts [trace_from $targets back] }
        if {$to_kind eq "trace"} { set targets [trace_from $starts forward] }
        if {![llength $starts] || ![llength $targets]} { fail "$bus: no register found beside $from_kind {$from_patterns} $to_kind {$to_patterns}"; set broken 1; break }
        set result [leg $starts $targets]
        if {![llength $result]} { fail "$bus: {$to_patterns} not reached from {$from_patterns} within four stages"; set broken 1; break }
        lassign $result stages nets joined reached
        lappend stage_counts $stages
        lappend all_nets {*}$nets
        if {![llength $first_nets]} {
            set first_nets $nets
            set first_starts $joined
            set first_ends $reached
        }
        foreach {ends side} [list $joined start $reached end] {
            foreach end $ends {
                lassign $end kind object
                switch $kind {
                    port { set place [port_edge $object] }
                    pin { set place "[name [$object getInst]] pins" }
                    default { set place [inst_region $object] }
                }
                if {$side eq "start" && !$continues} { dict incr start_regions $place }
                if {$side eq "end" && !$continued} { dict incr end_regions $place }
                if {$kind eq "register"} {
                    dict set clocks $side [clock_of $object] 1
                    if {![in_netlist $object]} { fail "$bus: register [name $object] is not in the netlist"; set broken 1 }
                }
            }
        }
    }
    if {$broken} continue

    # Bits
    lassign [dict get $definition bits] count side
    switch $count {
        ports { set bits $ports }
        pins { set bits [expr {$pins / 4}] }
        start { set bits [llength $first_starts] }
        end { set bits [llength $first_ends] }
    }

    # Layers, wires over a partition and nets across the strip edges
    # A layer counts where it carries a tenth of the bus's length in segments of 10 um or
    # more, so that pin access and short jogs don't list every layer.
    set lengths [dict create]
    set long [dict create]
    set over [dict create]
    set total 0
    set total_long 0
    set across {west 0 east 0}
    foreach net [lsort -unique $all_nets] {
        set sides {}
        foreach segment [wire_segments $net] {
            lassign $segment layer x1 y1 x2 y2
            set length [expr {max($x2 - $x1, $y2 - $y1)}]
            dict incr lengths $layer $length
            incr total $length
            if {$length >= 10000} {
                dict incr long $layer $length
                incr total_long $length
            }
            set crossing [over_partition $segment]
            if {$crossing > 0} { dict incr over $layer $crossing }
            if {$x1 < $west_edge && $x2 > $west_edge} { dict set sides west 1 }
            if {$x1 < $east_edge && $x2 > $east_edge} { dict set sides east 1 }
        }
        foreach side [dict keys $sides] { dict incr across $side }
    }
    if {!$total} { fail "$bus: no routed wire on [llength $all_nets] nets"; continue }
    set layers {}
    foreach layer [lsort [dict keys $long]] {
        if {[dict get $long $layer] >= 0.1 * $total_long} { lappend layers $layer }
    }
    if {![llength $layers]} { set layers {short only} }
    set crossings [lmap {layer length} $over { string cat $layer " " [um $length] " um" }]
    set crossings [expr {[llength $crossings] ? [join $crossings {, }] : "none"}]
    set detail [lmap layer [lsort [dict keys $lengths]] { string cat $layer " " [um [dict get $lengths $layer]] }]
    set detail_long [lmap layer [lsort [dict keys $long]] { string cat $layer " " [um [dict get $long $layer]] }]
    puts "BUS WIRES $bus: [llength [lsort -unique $all_nets]] nets, [um $total] um ([join $detail {, }]), in segments of 10 um or more [um $total_long] um ([join $detail_long {, }]), nets across a strip's edge [dict get $across west] west, [dict get $across east] east"

    # Stages, with the clocks where a leg crosses between them
    set stages [join $stage_counts {, }]
    if {[dict exists $clocks start] && [dict exists $clocks end]} {
        set from_clocks [lsort [dict keys [dict get $clocks start]]]
        set to_clocks [lsort [dict keys [dict get $clocks end]]]
        if {$from_clocks ne $to_clocks} { append stages ", [join $from_clocks /] to [join $to_clocks /]" }
    }

    # Flat slack
    set flat [dict get $definition flat]
    if {[llength $flat]} {
        lassign $flat mode flat_name
        set slack {}
        foreach {corner check} {SS setup FF hold} {
            lassign [flat_slack $mode $corner $check $flat_name] status value
            if {$status ne "ok"} {
                fail "$bus: flat $check slack at $corner $status in $value"
                set value ?
            }
            lappend slack $value
        }
    } else {
        set slack {- -}
    }
    set spine [lmap side {west east} {
        expr {[dict get $across $side] ? "$side [dict get $across $side]" : [continue]}
    }]
    set spine [expr {[llength $spine] ? [join $spine {, }] : "none"}]
    set row [list $bus $bits [places $start_regions] [places $end_regions] \
        [join $layers {, }] $crossings $spine $stages {*}$slack]
    puts $report [join $row \t]
    puts "BUS $bus: [join [lrange $row 1 end] { | }]"
    if {$crossings ne "none"} {
        dict for {layer length} $over {
            if {$layer ne "M7"} { fail "$bus: [um $length] um of $layer over a partition" }
        }
    }
}
close $report
finish
