source flow/common/libraries.tcl
source flow/common/reports.tcl
open_stage

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps over the whole partition. The M6 straps
# are the supply pins that the top reaches through M7, whose straps stand 21.6 um apart.
# The small SRAMs draw about 4 mA each through the V5 and V4 cuts right above them, and the
# M6 straps carry it up to 14 um from the nearest M7 strap. With 0.12 and 0.288 um straps,
# a 32x46 macro had 16 V5 and 56 V4 cuts a rail and the static drop read 1.8%. The straps
# are now 0.408 um on M5 and 0.544 um on M6, the widest width in M6's table. At a pitch of
# 1.35 um the drop fell further, but the M6 pair then left no signal track, and global
# routing overflowed around the level 2 flops.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
# Each rail reaches M5 through a via stack, which pdngen would draw as wide as the strap on
# M3 and M4. Two columns of cuts keep those shapes under 0.07 um, where full width took
# more than half of M3 at the finer pitch.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAMs bring their supplies out as M4 bars, which the core M5 straps pick up over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# PINS
# Every signal pin sits on the east edge next to the south-east corner, where the spine meets
# the centre column. All of them are on M4, on every second track, and each bus keeps its bit
# order up the edge. One horizontal layer lets the top put mirrored copies (MX, R180) on its
# track grid, which no height allows with pins on both M4 and M6.
set pin_order {
    clk rst_n scan_en scan_mode scan_in[*] scan_out[*]
    op_slot op_valid op_code[*] op_tenant[*] op_index[*] op_gen[*] op_deadline[*]
    rel_valid rel_tenant[*] rel_index[*]
    res_valid res_code[*] res_tenant[*] res_index[*] res_gen[*] res_deadline[*]
    init_done purge_req root_live[*] root_held[*] root_deadline[*]
}
set pins {}
foreach pattern $pin_order {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary $names]
}
set block [ord::get_db_block]
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
if {[lsort $pins] ne [lsort -unique $signal_ports]} {
    error "pin order lists [llength $pins] pins for [llength $signal_ports] signal ports"
}

set edge [expr {[[$block getDieArea] xMax] / 1e3}]
set m4_track 0.048
set y [expr {0.012 + 42 * $m4_track}]
foreach pin $pins {
    place_pin -pin_name $pin -layer M4 -location [list $edge $y] -pin_size {0.2 0.024} -force_to_die_boundary
    set y [expr {$y + 2 * $m4_track}]
}
puts [format "pins: %d on the east edge on M4, up to %.3f um" [llength $pins] $y]

close_stage
