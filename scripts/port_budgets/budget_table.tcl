# Arguments: work folder, table file, then the sessions (MODE_CORNER).
lassign $argv folder table
set sessions [lrange $argv 2 end]
set failures 0

proc fail {message} {
    global failures
    puts "BUDGET FAIL: $message"
    incr failures
}

proc lines {file} {
    if {![file readable $file]} {
        fail "missing $file"
        return {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return [split [string trimright $text \n] \n]
}

# GROUPS
# As the partition's constraints group its ports, with the mode each is timed in.
set groups {
    operation     {func input {op_*}}
    release       {func input {rel_*}}
    {core reset}  {func input {rst_n}}
    root          {func output {root_* purge_req init_done}}
    result        {func output {res_*}}
    {scan in}     {shift input {scan_in*}}
    {scan out}    {shift output {scan_out*}}
}
proc group_of {port} {
    global groups
    dict for {group definition} $groups {
        foreach pattern [lindex $definition 2] {
            if {[string match $pattern $port]} { return $group }
        }
    }
    return ""
}

# PLACEMENTS
set placements [dict create]
foreach line [lines $folder/placements.tsv] {
    lassign [split $line \t] copy orient x y
    dict set placements $copy [list $orient $x $y]
}
if {[lsort [dict keys $placements]] ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "placements of {[dict keys $placements]}, not u_part0 to u_part3"
}

# SESSIONS
# shares: copy group check -> {share budget slack port start end}, the worst pin.
set shares [dict create]
set counts [dict create]
set context [dict create]
foreach session $sessions {
    lassign [split $session _] mode corner
    set check [dict get {SS setup FF hold} $corner]

    set budgets [dict create]
    set facts [dict create]
    foreach line [lines $folder/partition_$session.tsv] {
        set fields [split $line \t]
        switch -glob -- [lindex $fields 0] {
            "#*" {}
            port { dict set budgets [lindex $fields 1] [lrange $fields 2 4] }
            held { dict set facts held [lindex $fields 1] 1 }
            default { dict set facts [lindex $fields 0] [lindex $fields 1] }
        }
    }
    foreach name {period setup_uncertainty hold_uncertainty mean_arrival} {
        if {![dict exists $facts $name]} {
            fail "$session: no $name in partition_$session.tsv"
            set facts {}
            break
        }
    }
    if {![dict size $facts]} continue
    dict set context $session $facts

    set pins [lines $folder/pins_$session.tsv]
    if {[lindex $pins 0] ne [join {copy port direction clock_pin_ps arrival_ps required_ps startpoint endpoint} \t]} {
        fail "$session: pins_$session.tsv has an unexpected header"
        continue
    }
    set timed 0
    foreach line [lrange $pins 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            fail "$session: unparsed line: $line"
            continue
        }
        lassign $fields copy port direction clock arrival required start end
        set group [group_of $port]
        if {$group eq "" || [lindex [dict get $groups $group] 0] ne $mode} {
            fail "$session: $copy/$port belongs to no group of this mode"
            continue
        }
        if {![dict exists $budgets $port]} {
            fail "$session: $port has no budget in the partition's constraints"
            continue
        }
        lassign [dict get $budgets $port] budget_direction low high
        if {$budget_direction ne $direction} {
            fail "$session: $port is an $direction here and an $budget_direction in the budgets"
            continue
        }

        # The partition's registers see the clock at the copy's clock pin plus its own mean
        # latency.
        set reference [expr {$clock + [dict get $facts mean_arrival]}]
        set period [dict get $facts period]
        if {$direction eq "input"} {
            if {$arrival eq ""} {
                fail "$session: no arrival at $copy/$port"
                continue
            }
            set share [expr {$arrival - $reference}]
        } else {
            if {$required eq ""} {
                dict incr counts [list $copy $group unread $check]
                continue
            }
            if {$check eq "setup"} {
                set share [expr {$reference + $period - [dict get $facts setup_uncertainty] - $required}]
            } else {
                set share [expr {$reference + [dict get $facts hold_uncertainty] - $required}]
            }
        }
        # Setup: the share may not exceed the max delay. Hold: it may not fall below the min.
        if {$check eq "setup"} {
            set budget $high
            set slack [expr {$high - $share}]
        } else {
            set budget $low
            set slack [expr {$share - $low}]
        }
        incr timed
        dict incr counts [list $copy $group $check]
        set key [list $copy $group $check]
        if {![dict exists $shares $key] || $slack < [lindex [dict get $shares $key] 2]} {
            dict set shares $key [list $share $budget $slack $port $start $end]
        }
    }
    if {!$timed} { fail "$session: no pin timed" }
    puts "BUDGET SESSION $session: $timed pins, partition registers at [format %.1f [dict get $facts mean_arrival]] ps after the clock pin"
}

# JUDGEMENT
proc ps {value} { return [format %.1f $value] }
foreach key [lsort [dict keys $shares]] {
    lassign $key copy group check
    lassign [dict get $shares $key] share budget slack port start end
    set relation [expr {$check eq "setup" ? "of" : "against a least"}]
    puts "BUDGET $copy $group $check: share [ps $share] ps $relation [ps $budget] ps, slack [ps $slack] ps at $port ($start to $end)"
    if {$slack < 0} {
        set over [expr {$check eq "setup" ? "over" : "under"}]
        fail "$copy $group: $check share [ps $share] ps $over the budget of [format %g $budget] ps at $port"
    }
}
foreach copy [dict keys $placements] {
    dict for {group definition} $groups {
        set mode [lindex $definition 0]
        foreach session $sessions {
            lassign [split $session _] session_mode corner
            if {$session_mode ne $mode} continue
            set check [dict get {SS setup FF hold} $corner]
            if {![dict exists $shares [list $copy $group $check]]} { fail "$copy $group: no pin timed for $check in $session" }
        }
    }
}

# TABLES
# One table a copy, in the placement read from the top's database.
set columns {group pins {setup share / budget, ps} {setup slack, ps} {hold share / least, ps} {hold slack, ps} {worst setup path}}
# Paragraphs wrap at 96 columns.
proc wrap {paragraph} {
    set lines {}
    set line ""
    foreach word [split $paragraph " "] {
        if {$line ne "" && [string length "$line $word"] > 96} {
            lappend lines $line
            set line $word
        } else {
            set line [expr {$line eq "" ? $word : "$line $word"}]
        }
    }
    lappend lines $line
    return $lines
}

set text {}
lappend text ".. Generated by make checks-port-budgets (scripts/port_budgets/budget_table.tcl). Do not edit."
lappend text ""
lappend text "The tables below give the top's share of the paths to and from the pins of each copy of the"
lappend text "partition, against the budgets of the partition's own constraints (\`\`make checks-port-budgets\`\`)."
lappend text "A share counts from the mean clock arrival at the copy's registers: for an input pin, the"
lappend text "arrival at the pin, and for an output pin, the time from the pin to the capturing register,"
lappend text "clock skew and setup included. The budget caps the setup share, and the hold share must not"
lappend text "fall below the least budget. The shares come from the top's own timing with the partition's"
lappend text "timing models, on the top's extracted parasitics up to each pin, setup at SS and hold at FF,"
lappend text "the functional ports in the functional mode and the scan ports in the shift mode. The mean"
lappend text "arrival is the copy's clock pin in that timing plus the partition's own mean register latency,"
lappend text "measured on its netlist and parasitics as its constraints measure it. Output pins that the"
lappend text "top leaves unread have no required time and are counted apart."
set inputs [dict create]
foreach session $sessions {
    set corner [lindex [split $session _] 1]
    foreach log [list $folder/partition_$session.log $folder/pins_$session.log] {
        foreach line [lines $log] {
            if {[regexp {^BUDGET INPUT (\w+) (\S+) (.+)$} $line -> name file time] && $name ni {SDC BUDGETS}} {
                if {$name eq "PART_LIB"} { append name _$corner }
                dict set inputs $name "``$file`` of $time"
            }
        }
    }
}
set models [lmap name {PART_LIB_SS PART_LIB_FF} { expr {[dict exists $inputs $name] ? [dict get $inputs $name] : [continue]} }]
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
    if {![dict exists $inputs $name]} {
        fail "no input $name named in the session logs"
        dict set inputs $name unknown
    }
}
if {![llength $models]} { fail "no partition model named in the session logs" }
lappend text ""
lappend text {*}[wrap "The figures come from the top's netlist [dict get $inputs TOP_NETLIST] and parasitics\
    [dict get $inputs TOP_SPEF], the partition's timing models [join $models { and }], and its netlist\
    [dict get $inputs PART_NETLIST] and parasitics [dict get $inputs PART_SPEF]."]
lappend text ""
foreach session $sessions {
    if {![dict exists $context $session]} continue
    set line [wrap "* $session: partition registers at [ps [dict get $context $session mean_arrival]] ps after the clock pin, over [dict get $context $session registers] registers."]
    lappend text [lindex $line 0] {*}[lmap continued [lrange $line 1 end] { string cat "  " $continued }]
}
foreach copy [lsort [dict keys $placements]] {
    lassign [dict get $placements $copy] orient x y
    set title "``$copy`` ($orient at $x, $y um)"
    lappend text "" $title [string repeat - [string length $title]] ""
    lappend text ".. list-table::" "   :header-rows: 1" "   :widths: 12 6 16 10 16 10 30" ""
    set rows [list $columns]
    dict for {group definition} $groups {
        set row [list $group]
        set count 0
        foreach check {hold setup} {
            if {[dict exists $counts [list $copy $group $check]]} { set count [dict get $counts [list $copy $group $check]] }
        }
        foreach check {hold setup} {
            if {[dict exists $counts [list $copy $group unread $check]]} { set unread [dict get $counts [list $copy $group unread $check]] }
        }
        if {[info exists unread]} {
            append count " ($unread unread)"
            unset unread
        }
        lappend row $count
        set path ""
        foreach check {setup hold} {
            set key [list $copy $group $check]
            if {![dict exists $shares $key]} {
                lappend row "not timed" ""
                continue
            }
            lassign [dict get $shares $key] share budget slack port start end
            lappend row "[ps $share] / [format %g $budget]" [format %+.1f $slack]
            if {$check eq "setup"} { set path "``$start`` to ``$end``" }
        }
        lappend row $path
        lappend rows $row
    }
    foreach row $rows {
        set first 1
        foreach value $row {
            lappend text "[expr {$first ? {   * - } : {     - }}]$value"
            set first 0
        }
    }
}
set handle [open $table w]
puts $handle [join $text \n]
close $handle

if {$failures} {
    puts "BUDGET RESULT: $failures failures"
    exit 1
}
puts "BUDGET PASS"
