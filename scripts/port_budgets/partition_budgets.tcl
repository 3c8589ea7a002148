set out $::env(OUT)
set mode $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
file mkdir [file dirname $out]

source scripts/port_budgets/inputs.tcl
check_inputs {PART_NETLIST PART_SPEF SDC}

# PARTITION ALONE
# The partition is timed on its own netlist and parasitics with its own constraints, as its
# sign-off reads them, so the mean arrival that its port delays count from is the one its
# sign-off saw.
source flow/common/libraries.tcl
source scripts/port_budgets/ungated.tcl
suppress_msg 1212
read_level tmr_part $::env(PART_NETLIST) $::env(PART_SPEF) [macro_libraries]
if {[catch {read_sdc $::env(SDC)} message]} { stop "$::env(SDC) not read: $message" }

# MEAN ARRIVAL
# The registers' mean latency, as the SDC's reference pins are chosen, less the arrival at the
# clock port, so that it counts from the partition's clock pin. The SRAMs are left out as in
# sign-off.
set latencies [::clock_arrival::latencies $::env(MACROS)]
if {![dict exists $latencies clk]} { stop "no register of clk found" }
set total 0.0
set count 0
dict for {pin corners} [dict get $latencies clk] {
    dict for {name time} $corners {
        set total [expr {$total + $time}]
        incr count
    }
}
set mean [expr {[sta::time_sta_ui [expr {$total / $count}]] + 0.0}]
# The driving cell's delay at the clock port stands for the top's own driver, which the top's
# timing counts up to the pin, so the latency is taken from the port net's loads.
set loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[get_property $pin direction] ne "input"} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { stop "no clock arrival at [get_full_name $pin]" }
    lappend loads [expr {($early + $late) / 2.0}]
}
if {![llength $loads]} { stop "the clk port drives no pin" }
set port_arrival [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]

# BUDGETS
# The SDC as read, written back, gives every port's delays whatever variables it used.
set resolved [file rootname $out]_resolved.sdc
write_sdc -no_timestamp $resolved
set handle [open $resolved]
set period ""
set setup_uncertainty ""
set hold_uncertainty ""
set budgets [dict create]
set held {}
foreach line [split [read $handle] \n] {
    if {[regexp {^create_clock -name clk -period ([0-9.]+)} $line -> value]} { set period $value }
    if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (?:clk|\[get_clocks \{clk\}\])$} $line -> value]} { set setup_uncertainty $value }
    if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (?:clk|\[get_clocks \{clk\}\])$} $line -> value]} { set hold_uncertainty $value }
    if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^ \}]+)\}\]$} $line -> value port]} { lappend held $port }
    if {![regexp {^set_(input|output)_delay} $line]} continue
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{clk\}\] .*-(min|max) .*\[get_ports \{([^ \}]+)\}\]$} \
            $line -> direction delay side port]} {
        stop "unparsed port delay in $resolved: $line"
    }
    dict set budgets $port direction $direction
    dict set budgets $port $side $delay
}
close $handle
foreach {name value} [list period $period setup_uncertainty $setup_uncertainty hold_uncertainty $hold_uncertainty] {
    if {$value eq ""} { stop "no $name for clk in $resolved" }
}
if {![dict size $budgets]} { stop "no port delay in $resolved" }

set handle [open $out w]
puts $handle "# mode $mode corner $corner sdc $::env(SDC)"
puts $handle "period\t$period"
puts $handle "setup_uncertainty\t$setup_uncertainty"
puts $handle "hold_uncertainty\t$hold_uncertainty"
puts $handle "mean_arrival\t[format %.2f [expr {$mean - $port_arrival}]]"
puts $handle "clock_port_loads\t[llength $loads]"
puts $handle "registers\t$count"
foreach port $held { puts $handle "held\t$port" }
foreach port [lsort -dictionary [dict keys $budgets]] {
    if {![dict exists $budgets $port min] || ![dict exists $budgets $port max]} { stop "port $port lacks a min or max delay" }
    puts $handle "port\t$port\t[dict get $budgets $port direction]\t[dict get $budgets $port min]\t[dict get $budgets $port max]"
}
close $handle
puts "BUDGET PARTITION $mode $corner: mean register arrival [format %.1f [expr {$mean - $port_arrival}]] ps after the clock pin over $count registers, [dict size $budgets] ports"
exit 0
