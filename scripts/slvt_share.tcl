source scripts/cell_kinds.tcl
set block [open_checked_db]
set limit_pct 28.0

# CELL COUNT
# Taps, end caps, fill and the kit's SRAM macros are not cells here. Hardened blocks are
# counted apart.
set cells 0
set slvt 0
set flavors {L 0 R 0 SL 0}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [cell_kind $master]
    if {$kind eq "block"} {
        if {![regexp {^fake(ram|regfile)} $name]} { dict incr blocks $name }
        continue
    }
    if {$kind ne "cell"} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        error "cell [$inst getName] of $name has no threshold flavour"
    }
    dict incr flavors $flavor
    incr cells
}
if {$cells == 0} { error "no standard cells in [$block getName]" }
set slvt [dict get $flavors SL]

set figures [open $::env(OUT) w]
puts $figures "cells $cells"
puts $figures "slvt $slvt"
close $figures

set failures 0
proc verdict {what cells slvt} {
    global limit_pct failures
    set share [expr {100.0 * $slvt / $cells}]
    set ok [expr {$share <= $limit_pct}]
    if {!$ok} { incr failures }
    puts [format "%s slvt_share %s: %.1f%% (%d of %d cells), limit %.0f%%" \
        [expr {$ok ? "PASS" : "FAIL"}] $what $share $slvt $cells $limit_pct]
}

puts [format "flavours of %s: LVT %d, RVT %d, SLVT %d" [$block getName] \
    [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL]]
verdict [$block getName] $cells $slvt

# WHOLE BLOCK
# Each hardened block instance adds the counts that its own run of this script wrote.
if {[dict size $blocks]} {
    set known {}
    if {[info exists ::env(BLOCK_FIGURES)]} { set known $::env(BLOCK_FIGURES) }
    set total_cells $cells
    set total_slvt $slvt
    dict for {master count} $blocks {
        if {![dict exists $known $master]} {
            error "no cell figures for hardened block $master"
        }
        set channel [open [dict get $known $master]]
        set text [read $channel]
        close $channel
        if {![regexp {cells (\d+)} $text -> block_cells] || ![regexp {slvt (\d+)} $text -> block_slvt]} {
            error "[dict get $known $master]: no cell figures"
        }
        puts "$count instances of $master, $block_cells cells each"
        incr total_cells [expr {$count * $block_cells}]
        incr total_slvt [expr {$count * $block_slvt}]
    }
    verdict "whole block" $total_cells $total_slvt
}

if {$failures} { exit 1 }
