source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is wrapped, so that each empty match is listed with the
# pattern that found nothing. The SDC is then read as the flow reads it.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        # OpenSTA stops on a bus pattern that matches no port, so an error counts as no match.
        if {[catch {::checked_QUERY {*}$args} found]} {
            set found {}
        }
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
set unmatched {}
if {[catch {read_sdc $::env(SDC)} message]} {
    lappend failures "SDC stops: $message"
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
set_wire_estimates
set endpoint_report $::env(LEVEL_BUILD)/reports/unconstrained_endpoints.txt
file mkdir [file dirname $endpoint_report]
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set report_file [open $endpoint_report]
set report [read $report_file]
close $report_file
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} {
    lappend failures "$count unconstrained endpoints, listed in $endpoint_report"
}

# MACROS
# Each macro must be placed and fixed, inside the core, on the manufacturing grid, in an
# orientation that keeps its M4 pins horizontal, and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
# Every supply pin of every instance is on the supply net of its kind, and both nets reach
# their M6 pins through the grid. Cells are not on their rows before legalization, so the
# grid itself is checked in its floorplanning form.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    error "[llength $failures] placement checks failed"
}
puts "CHECK PASS: constraints, endpoints, macros and supplies"
