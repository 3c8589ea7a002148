source flow/tmr_top/common.tcl
open_stage -clock_tree_built -dont_use
set reports $::env(LEVEL_BUILD)/reports
set block [ord::get_db_block]
set placed_views [hold_into_placed_partitions]

# TIMING ON EXTRACTED PARASITICS
# The ECO runs twice, each time on the parasitics extracted after the stage before it: the fill
# stage's, then the first round's. A repair reads the new and changed nets with no parasitics,
# and in one round the sizing that the repair counted +5.1 ps for read -1.3 ps once routed and
# extracted, and slew repair left eight pins over, so the second round judges the first.
set spef $::env(ECO_SPEF)
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps, over both corners" $setup $hold]

# THRESHOLD SWAPS
# Endpoints within 5 ps of a miss are mended at both corners, since sign-off's extraction reads
# a few ps worse. On the placed partition views the top's misses are the model's, so the
# database is then kept as it is.
set margin 5.0
if {$placed_views} {
    puts "eco: placed partition views, no swaps"
} else {
    # Each pass swaps at most four cells a path. Three passes took the routed top from -36.7 ps
    # to -19.8, -15.6 and -11.9 ps. After a batch of swaps the incremental update read
    # -1480.5 ps where the same swaps one at a time gave -19.8 ps, so the parasitics are read
    # again before the slack is trusted.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set swaps [swap_thresholds $margin]
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        puts [format "eco: pass %d, %d threshold swaps, worst setup %.1f ps, worst hold %.1f ps" $pass \
            $swaps [sta::worst_slack -max] [sta::worst_slack -min]]
        if {!$swaps || [sta::worst_slack -max] >= 0} break
    }
    report_checks -path_delay max -format end -group_path_count 5
}

# SLEW AND HOLD REPAIR
# The last slew and hold misses are repaired with buffers, and only the new and resized cells
# move: every other cell is locked around legalization. The fillers leave first and return
# once the new cells stand.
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
# at the group's centre.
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
        insert_buffer $master eco_slew_$index [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            $source $iterms
        puts "eco: eco_slew_$index takes $count loads of $name"
        incr index
    }
}

set slow_pins [expr {$placed_views ? {} : [slew_violators]}]
puts "eco: [llength $slow_pins] pins over the slew limit on the extracted nets"

# Setup counts too: after the swaps the routed top still missed by 19.8 ps on min-tree paths
# whose buffers drive 29 and 44 loads, which only resizing mends.
set misses [expr {!$placed_views && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
    || [sta::max_slew_violation_count] > 0)}]
set touched {}
if {$misses} {
    remove_fillers
    set before [instance_state]
    set_routing_layers -signal M2-M7 -clock M5-M7
    global_route -start_incremental
    repair_design -slew_margin 10
    # Setup is mended by sizing alone. A clone that repair added as a NAND2x1 with ten loads, and
    # the detours of rerouted neighbours, left the routed result 43 ps worse than its estimate.
    repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering
    repair_timing -hold -hold_margin 5 -max_buffer_percent 2
    buffer_slow_pins $slow_pins
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Wires of every net on a new, resized or moved cell are destroyed. A neighbour's pin that
    # this leaves without an access point (DRT-1231) ends the attempt, as described below.
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { lappend changed $inst }
    }
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set touched [dict keys $nets]
    puts "eco: [llength $changed] new or changed cells, wires of [llength $touched] nets destroyed"
    global_route -end_incremental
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

# PINS WITHOUT ACCESS FROM EARLIER ATTEMPTS
# A detailed route that stops on a pin without an access point (DRT-1231) leaves the session's
# wires unusable: on the top, the next call in the same session routed every net again from
# its guides and stopped on 114 markers for 64 iterations. Such a stop therefore ends the
# attempt. Its nets are added to the access list and the stage starts again from its input
# (flow/tmr_top/eco_attempts.sh), repeating the same edits and destroying these nets' wires too.
set access_list $::env(ECO_ACCESS)
set earlier {}
if {[file exists $access_list]} {
    set in [open $access_list]
    set earlier [lsort -unique [split [string trim [read $in]]]]
    close $in
}

set_routing_layers -signal M2-M7 -clock M5-M7
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set pending [lsort -unique [concat [marked_nets $::env(ECO_DRC)] $earlier]]
if {[llength $earlier]} { puts "eco: nets whose pins had no access point in earlier attempts: $earlier" }
if {[llength $pending]} { release_nets $pending }
# A round whose repair changed no cell and that finds no marker routes nothing: the router's
# set-up alone takes about 20 minutes on the top.
set routed [expr {![llength $touched] && ![llength $pending]}]
for {set round 1} {!$routed && $round <= 4} {incr round} {
    file delete $reports/${stage}_drc.rpt
    # The router names a pin without an access point only in its messages, and the log file
    # is written late, so the messages are captured as they are printed.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]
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
        set out [open $access_list a]
        puts $out [join $names "\n"]
        close $out
        exit 75
    }
    set pending [marked_nets $reports/${stage}_drc.rpt]
    puts "eco: round $round, [llength $pending] nets with routing markers"
    if {![llength $pending]} {
        set routed 1
    } else {
        release_nets $pending
    }
}
if {!$routed} { error "eco: routing markers left after four rounds" }

if {$misses} {
    fill_rows
}
close_stage

# EXTRACTION
# As in the fill stage, once the database is written, since extraction drops the router's
# patches from the session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_BUILD)/$stage.spef
