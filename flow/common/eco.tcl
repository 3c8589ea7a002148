# ECO STEPS
# The cells' masters, places and orientations, to find what an ECO changed.
proc instance_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# SLEW ON EXTRACTED PARASITICS
# repair_design judges slew on its own wire estimate, and on one routed top it changed nothing
# where the extracted nets read 19 pins over the limit at FF: loads of u_credit/net3010, 75 in
# all, driven by a BUFx16f from 35 um away, up to 343 ps. The pins over the limit are listed
# here, on the extracted parasitics, and each net's group is moved behind a buffer of its own
# at the group's centre. The top's and the partition's ECOs share these procs.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set report [sta::redirect_string_end]
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc find_iterm {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "eco: no instance for pin $pin" }
    return [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
}

proc buffer_slow_pins {pins} {
    set groups [dict create]
    foreach pin $pins {
        set iterm [find_iterm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict lappend groups [$net getName] $iterm }
    }
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set index 0
    dict for {name iterms} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [iterm_centre $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $iterms]
        set source [[ord::get_db_block] findNet $name]
        set buffer [odb::dbInst_create [ord::get_db_block] $master eco_slew_$index]
        set net [odb::dbNet_create [ord::get_db_block] eco_slew_${index}_net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        puts "eco: eco_slew_$index takes $count loads of $name"
        incr index
    }
}

# NETS WITH ROUTING MARKERS
# The router's markers of the last pass are ripped up and routed again, until none is left.
proc marked_nets {report} {
    set names {}
    if {![file exists $report]} { return $names }
    set in [open $report]
    foreach line [split [read $in] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names [string map {\\ {}} $name]
        }
    }
    close $in
    return [lsort -unique $names]
}

proc release_nets {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# PINS WITHOUT ACCESS
# A detailed route that stops on a pin without an access point (DRT-1231) leaves the session's
# wires unusable: on the top, the next call in the same session routed every net again from
# its guides and stopped on 114 markers for 64 iterations. Such a stop therefore ends the
# attempt. Its nets are added to the access list and the stage starts again from its input
# (flow/common/eco_attempts.sh), repeating the same edits and destroying these nets' wires too.
proc access_list_nets {} {
    set earlier {}
    if {[file exists $::env(ECO_ACCESS)]} {
        set in [open $::env(ECO_ACCESS)]
        set earlier [lsort -unique [split [string trim [read $in]]]]
        close $in
    }
    if {[llength $earlier]} { puts "eco: nets whose pins had no access point in earlier attempts: $earlier" }
    return $earlier
}

# Routes in detail until no marker is left, at most four rounds.
proc route_eco_rounds {drc_report} {
    for {set round 1} {$round <= 4} {incr round} {
        file delete $drc_report
        # The router names a pin without an access point only in its messages, and the log file
        # is written late, so the messages are captured as they are printed.
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        set output [utl::teeStringEnd]
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
            if {![llength $pins]} { error "eco: detailed_route: $message" }
            set names {}
            foreach {match pin} $pins {
                set net [[find_iterm $pin] getNet]
                if {$net ne "NULL"} { lappend names [$net getName] }
            }
            puts "eco: round $round, pins without access: $names; the attempt ends"
            set out [open $::env(ECO_ACCESS) a]
            puts $out [join $names "\n"]
            close $out
            exit 75
        }
        set pending [marked_nets $drc_report]
        puts "eco: round $round, [llength $pending] nets with routing markers"
        if {![llength $pending]} { return }
        release_nets $pending
    }
    error "eco: routing markers left after four rounds"
}
